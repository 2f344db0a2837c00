# Partition views for the top

source $::env(FLOW_DIR)/common.tcl

# Read the functional constraints without port drivers, because the top's own
# cells drive the pins there
set ::partition_view 1
set ::clock_tree_built 1
load_stage 6_1_finish
set final $::env(FINAL_DIR)
read_spef $final/${level}_$corners.spef

# Write this corner's timing model, and the abstract once
write_timing_model -library_name ${level}_$corners $final/${level}_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $final/$level.lef
}
