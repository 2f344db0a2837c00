# Scan flop swap

source $::env(FLOW_DIR)/common.tcl
load_stage 2_4_pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by its scan twin under the same name
# The twin has two pins more, so the instance is made anew and its clock, data
# and output nets are joined again. The scan input stays open until the chains
# are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
    error "scan: [$inst getName] ($master) has no scan twin"
  }
}

global_connect
save_stage 2_5_scan_swap
