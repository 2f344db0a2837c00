# Netlist for the equivalence check

# Read the stage with its timing views
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(EQUIV_STAGE).odb
set block [ord::get_db_block]
set out $::env(EQUIV_DIR)

# Leave out the cells without a timing view (taps, fill)
set has_view {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $has_view $master]} {
    dict set has_view $master [llength [get_lib_cells -quiet */$master]]
  }
}
set physical [dict keys [dict filter $has_view value 0]]

# Write the netlist as the stage left it
write_verilog -remove_cells $physical $out/$::env(EQUIV_STAGE).v

# Write the copy to compare, without the scan outputs
# The RTL ties the scan outputs low, while here each one shows the last flop
# of its chain even with scan enable low, so eqcheck takes them off both sides.
set removed {}
foreach bterm [$block getBTerms] {
  foreach pattern $::env(EQUIV_REMOVED_PORTS) {
    if {[string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
      lappend removed [$bterm getName]
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}
if {![llength $removed]} {
  error "equiv: no port matches $::env(EQUIV_REMOVED_PORTS)"
}
write_verilog -remove_cells $physical $out/in/netlist.v
puts "equiv: wrote the netlist of $::env(EQUIV_STAGE) and a copy without $removed"
