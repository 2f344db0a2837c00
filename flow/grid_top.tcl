# Top grid

# Rails and straps of the top's own cells
# The spine and the west column get the partitions' rails on M1 and M2, with
# M5 straps every 21.6 um and M6 straps every 10.8 um, four and two times the
# partitions' pitch. The top's own cells draw about 1.4 mW (the top's power
# less its partitions' in run R013), so the wider pitch costs little drop.
# Each M5 strap joins every rail by a stack of vias that blocks part of M3 and
# M4 beside it, and each M6 pair takes about a dozen M6 tracks. At the
# partitions' pitch of 5.4 um the last global route of the spine ended 11 to
# 20 tracks over the adjusted capacity, most of it on edges beside these
# columns and rows, where the buses, their repeaters and the ingress queues
# cross them (run R014).
# M7 runs over the whole die, joins the partitions' M6 straps and meets the M8
# and M9 mesh above. Cuts from M6 to M7 stand 78 nm apart and from M8 to M9
# 114 nm, since the stock arrays there break the kit's via spacing.
define_pdn_grid -name core -voltage_domains Core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 21.6 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition supplies
# Each partition offers VDD and VSS as its M6 straps; the M7 straps that pass
# over it drop onto them.
define_pdn_grid -name partitions -voltage_domains Core -macro -cells {ccu_slice ccu_sched} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
