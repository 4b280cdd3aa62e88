# denc_shard.lef: clear_busy renamed to clear_done, as if the abstract came from another netlist
s/^\(  \(PIN\|END\) \)clear_busy$/\1clear_done/
