# Partition port budgets

# Every bus between partitions leaves a register in one partition and enters a
# register in the other, so a cycle holds the sender's share, the top's wire and
# the receiver's share. The longest hop (scheduler to slice 0) is at most 450 um
# on M6 with repeaters at about 0.5 ps/um, 225 ps, taken as 250 ps for the via
# stacks at both ends. The two partitions share the rest equally, so each port
# gets (period - 250) / 2 inside the partition and its SDC gives the outside the
# remainder. The ring uses the same split of its own period.
set top_wire 250
set core_outside [expr {$core_period - ($core_period - $top_wire) / 2.0}]
set ring_outside [expr {$ring_period - ($ring_period - $top_wire) / 2.0}]
