# Hand-off constraints of one mode

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_db $results/6_1_finish.odb

# Read the level's constraints in the mode asked for, and write them out
# resolved, with the clocks propagated through the built tree
set ::mode $::env(SDC_MODE)
read_sdc $flow_dir/constraints/$level.sdc
write_sdc -no_timestamp $::env(FINAL_DIR)/${level}_$::mode.sdc
