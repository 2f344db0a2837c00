# Floorplan

source $::env(FLOW_DIR)/common.tcl

# Read the technology, the cells and the netlist
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_constraints

source $flow_dir/outline_$outline.tcl

check_macros
save_stage 2_1_floorplan
