# bad input: the partition's constraints plus one that names no port
source constraints/denc_shard_func.sdc
set_input_delay -clock clk -max 600 [get_ports key_valid_late]
