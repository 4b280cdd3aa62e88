# core grid, its M8 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M8

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps every 5.4 um: at 2.7 um their stacks from M2 took the M3 and M4
# tracks, and routed wire moved to M3 (route-3); the drop read 0.52% there
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2

# M6 and M8 both run east-west, so each M8 strap lies in a gap between M6
# pairs and is joined by stacks from the M5 straps; M7 keeps only the stack
# pads, on its tracks. A stack's M6 pad is as tall as the M8 strap is wide,
# and M6 may be at most 640 nm tall, so the straps are 600 nm wide.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.0 -pitch 5.4 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V5 needs 0.308 um between cut rows, V6 and V7 need 0.078
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.308} -ongrid M7

# M5 straps across the macros' M4 supply pins
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.308} -ongrid M7
