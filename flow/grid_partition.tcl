# Partition grid

# Rails and straps
# The M6 pair (two 0.288 um straps 0.096 um apart) blocks 12 tracks of 0.064 um
# once the spacing on both sides is counted, which is 14% of the 84 tracks in
# each 5.4 um pitch. The top keeps the other 86% of M6 for its own wires.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supplies
# The SRAM offers its supplies as M4 bars across its whole width, so the M5
# straps that pass over it take them.
define_pdn_grid -name sram -voltage_domains Core -macro -cells fakeregfile_128x64 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
