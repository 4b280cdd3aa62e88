# grid of the top's own rows in the spine, channels and margins
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2

# M8 where no partition lies, M9 over the whole die; M8 is 600 nm wide
# since a stack's M6 pad is as tall as it, and M6 may be at most 640 nm tall
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.0 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# as in the partition, M8 is joined from M5 beside the M6 pairs
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.308} -ongrid M7

# default V8 arrays break the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the partitions' M8 supply pins meet the M9 straps
define_pdn_grid -name partitions -macro -cells denc_shard -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}
