# denc_shard_ss.lib: clk no longer marked as a clock pin
/^ *clock : true;$/d
