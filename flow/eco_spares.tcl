# Functional change on spare cells, in metal alone

source $::env(FLOW_DIR)/common.tcl
load_tree_stage 5_5_release
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lost {}
set gained {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Move one pin to a net, noting both nets
proc move_pin {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} return
    dict set ::lost [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
  dict set ::gained $net_name 1
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

# Give the global router no room on M5, so that new branches stay below it
set_global_routing_layer_adjustment M5 1.0
global_route -start_incremental

# Connect the spare gates
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: spare $name is not a $master"
  }
  $inst setDoNotTouch 0
  foreach connection $connections {
    lassign [split $connection =] pin net
    move_pin $name $pin $net
  }
}

# Connect each spare flop and splice it into the nearest scan chain
# The flop takes the scan input of the nearest chain flop whose scan input
# is a net of its own, and that flop takes the spare's output, so the chain
# grows by one. The enable comes from the same flop.
set spliced {}
foreach entry $eco_flops {
  lassign $entry name register d_net qn_net
  set spare [$block findInst $name]
  move_pin $name D $d_net
  move_pin $name QN $qn_net
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq "NULL" || [llength [$scan_in getITerms]] != 2} continue
    set far [distance $inst $spare]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain flop to splice $name into"
  }
  set next [lindex $best 1]
  set next_name [$next getName]
  set chain_net [[[$next findITerm SI] getNet] getName]
  set enable_net [[[$next findITerm SE] getNet] getName]
  move_pin $name SE $enable_net
  move_pin $name SI $chain_net
  move_pin $next_name SI $qn_net
  lappend spliced [list $name $next_name $chain_net]
  puts [format "eco: %s stands for %s, spliced ahead of %s (%.1f um away) on %s" \
    $name $register $next_name [expr {[lindex $best 0] / double($dbu)}] $chain_net]
}

# Move the changed data pins to the patch
foreach entry $eco_points {
  lassign $entry inst_name pin net
  move_pin $inst_name $pin $net
}

# Take up the wires of the touched nets and route them again below M5, but
# for nets that only gained a pin and have wire on M5: these keep their
# wires, and the router adds the branch to the new pin.
set touched [lsort -unique [concat [dict keys $lost] [dict keys $gained]]]
set rerouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[dict exists $lost $name] || [lsearch -exact $eco_kept_wires $name] < 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
hold_net_layers $rerouted {M2 M4}
puts "eco: [llength $touched] nets touched, [llength $rerouted] of them routed anew below M5"
set out [open $reports/5_5_eco_nets.txt w]
foreach name $touched {
  puts $out $name
}
close $out
global_route -end_incremental

# Route the touched nets
detailed_route -output_drc $reports/5_5_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
set left [drc_count $reports/5_5_eco_drc.rpt]
if {$left} {
  puts "eco: $left violations left, routing again"
  detailed_route -output_drc $reports/5_5_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -verbose 1
  set left [drc_count $reports/5_5_eco_drc.rpt]
}
if {$left} {
  error "eco: $left routing violations left"
}
check_antennas -report_file $reports/5_5_eco_antennas.rpt
check_placement -verbose
save_stage 5_5_eco

extract_corners $results/5_5_eco
report_stage 5_5_eco
