# Bus spacing on the routed top

source $::env(FLOW_DIR)/common.tcl
load_tree_stage 5_6_base
set block [ord::get_db_block]
set spacing $::env(BUS_SPACING)

# Collect the bus nets
# As in global routing: every net from a bus pin of the scheduler through the
# top's repeaters to the slices.
set bus_nets {}
set todo {}
foreach iterm [[$block findInst u_sched] getITerms] {
  set pin [[$iterm getMTerm] getName]
  foreach pattern $bus_pins {
    if {[string match $pattern $pin] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
      break
    }
  }
}
while {[llength $todo]} {
  set todo [lassign $todo net]
  if {[$net getName] in $bus_nets} continue
  lappend bus_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
        lappend todo [$other getNet]
      }
    }
  }
}
puts "bus spacing: [llength $bus_nets] bus nets"

# Count the cells and their places before the change
proc placement_list {} {
  set places {}
  foreach inst [$::block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $places]
}
set places_before [placement_list]

# Give the long bus nets wider spacing on M6 and M7
# The rule names every routing layer, because one that it leaves out has no
# width and the router stops on it. Nets that span less than 20 um stay on
# the default rule: on all 1,125 nets the rule left 919 violations, most of
# them in the spine under the partitions' pins, where the short nets between
# repeaters and pins lie.
set dbu [$block getDbUnitsPerMicron]
set spaced {}
foreach name $bus_nets {
  set box [[$block findNet $name] getTermBBox]
  if {max([$box dx], [$box dy]) >= 20 * $dbu} {
    lappend spaced $name
  }
}
create_ndr -name bus_spacing_$spacing -width *1 -spacing [list M1:M5 *1 M6:M7 *$spacing M8:M9 *1]
foreach name $spaced {
  assign_ndr -ndr bus_spacing_$spacing -net $name
}
hold_net_layers $bus_nets $bus_layers
puts "bus spacing: [llength $spaced] nets at $spacing times the layers' own spacing on [join $bus_layers -]"

# Take up the bus wires and route them again
global_route -start_incremental
foreach name $bus_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/bus_spacing_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
set left [drc_count $reports/bus_spacing_drc.rpt]

# Route again from the wires laid, with new seeds while violations are left
# The router rests after a call that leaves the same violations, until its
# seed changes.
foreach seed {1 2} {
  if {!$left} break
  puts "bus spacing: $left violations left, routing again with seed $seed"
  detailed_route -output_drc $reports/bus_spacing_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -or_seed $seed -verbose 1
  set left [drc_count $reports/bus_spacing_drc.rpt]
}
puts "bus spacing: $left routing violations left"

# Stop on any cell that moved or changed
if {[placement_list] ne $places_before} {
  error "bus spacing: the cells or their places changed"
}
puts "bus spacing: [llength $places_before] cells kept in place"

# Check the antennas and the placement, and write the final views
check_antennas -report_file $reports/bus_spacing_antennas.rpt
check_placement -verbose
set final $::env(FINAL_DIR)
file mkdir $final
save_stage 6_1_finish
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $physical_cells $final/$level.v

# Time both corners on the extracted wires
if {$left} {
  error "bus spacing: $left routing violations left"
}
extract_corners $final/$level
report_stage 6_1_finish
