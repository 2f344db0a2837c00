# Partition views for the top

source $::env(FLOW_DIR)/common.tcl

# Read the functional constraints without port drivers, because the top's own
# cells drive the pins there
set ::partition_view 1
set ::clock_tree_built 1
load_stage 6_1_finish
set final $::env(FINAL_DIR)

# Read the routed wires
# The kit has one set of extraction rules, so every corner's file holds the
# same extraction and the typical corner reads the slow corner's.
set wires [dict get {slow slow typical slow fast fast} $corners]
read_spef $final/${level}_$wires.spef

# Write this corner's timing model, and the abstract once
write_timing_model -library_name ${level}_$corners $final/${level}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final/$level.lef
}

# Give the typical corner its own copy of the slow corner's wires
if {$corners eq "typical"} {
  file copy -force $final/${level}_slow.spef $final/${level}_typical.spef
}
