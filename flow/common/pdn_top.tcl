# TOP GRID
# Rails on M1 and M2 with M5 and M6 straps as in the tile. M7 straps every
# 10.8 um run over the whole die and join the tiles' M6 pins. M8 and M9 carry
# the bump current in 2 um straps, the widest these layers take, with VDD and
# VSS in pairs every 6.25 um, so that every bump row and column of the 50 um
# bump pitch has a pair under it. The M9 straps are the supply pins, where the
# bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset $::env(ABE_BUMP_OFFSET_Y)
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset $::env(ABE_BUMP_OFFSET_X)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# MEMORY GRID
# The fakeram supply pins run across each macro on M4. M5 straps over the
# macro pick them up and meet the M6 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x256 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# TILE GRID
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells abe_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
