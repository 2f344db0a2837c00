# Timing repair on the routed database

source $::env(FLOW_DIR)/common.tcl
load_tree_stage 5_4_route_fill

# Time on the extracted wires of each corner
foreach corner $corners {
  read_spef -corner $corner $results/5_4_route_fill_$corner.spef
}
report_stage 5_5_eco_before

# Note each cell's master and place, and each net's pins, before the repair
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set names [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
# Signal nets named by the router's violations in a report, and the signal
# nets of every cell within a halo (um) of a violation
proc nets_around_violations {file halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set boxes {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> srcs]} {
      foreach src $srcs {
        if {[regexp {^net:(.*)$} $src -> name]} {
          dict set nets $name 1
        }
      }
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round(($x0 - $halo) * $dbu)}] [expr {round(($y0 - $halo) * $dbu)}] \
        [expr {round(($x1 + $halo) * $dbu)}] [expr {round(($y1 + $halo) * $dbu)}]]
    }
  }
  close $in
  if {![llength $boxes]} {
    error "eco: no violation box read from $file"
  }
  foreach inst [$block getInsts] {
    set bb [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bb xMax] < $x0 || [$bb xMin] > $x1 || [$bb yMax] < $y0 || [$bb yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  set names {}
  foreach name [dict keys $nets] {
    if {[$block findNet $name] ne "NULL"} {
      lappend names $name
    }
  }
  return $names
}

set before [cell_states]
set pins_before [net_pins]

# Repair limits, setup and hold to the stage's own margins
# Fill comes out first so that new and resized cells find room, and the
# routes of what changes are updated when the session ends.
remove_fillers
global_route -start_incremental
repair_design
hold_port_buffers
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
release_port_buffers
detailed_placement
set after [cell_states]

# Sort the cells into added, removed, resized and moved
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    lappend resized $name
  } elseif {[lrange [dict get $before $name] 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}

# Take up the wires of every net whose pins changed or sit on a changed cell,
# for the router to lay again
set block [ord::get_db_block]
set touched {}
dict for {name names} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set touched $name 1
  }
}

# Add the nets that the settings name for a new route, each for a fault that
# sign-off found at its wires and the router's own rules do not cover
if {[info exists eco_reroute_nets]} {
  foreach {name reason} $eco_reroute_nets {
    if {[$block findNet $name] eq "NULL"} {
      error "eco: no net $name to route again"
    }
    puts "eco: routing $name again: $reason"
    dict set touched $name 1
  }
}
foreach name [concat $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations 50

# Route what changed, then fill again and count the router's findings
set changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved] + [dict size $touched]}]
if {$changes} {
  detailed_route -output_drc $reports/5_5_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -verbose 1
}

# Route once more where violations are left
# A new buffer wedged between the grid's rails and a neighbour can leave a
# knot on M1 that a second call, starting afresh around it, unties.
if {$changes && [drc_count $reports/5_5_route_drc.rpt]} {
  puts "eco: [drc_count $reports/5_5_route_drc.rpt] violations left, routing again"
  detailed_route -output_drc $reports/5_5_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -verbose 1
}
# Where the router still leaves violations, take up the wires of every net
# on a cell beside each one as well, and route them all again
# An incremental route keeps the wires that it did not take up, so a changed
# net can find the tracks at a pin held by its neighbours and stay open.
set rounds 0
while {$changes && [drc_count $reports/5_5_route_drc.rpt] && $rounds < 3} {
  incr rounds
  set around [nets_around_violations $reports/5_5_route_drc.rpt 1.5]
  puts "eco: [drc_count $reports/5_5_route_drc.rpt] violations left, routing [llength $around] nets around them again"
  global_route -start_incremental
  foreach name $around {
    dict set touched $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_iterations 50
  detailed_route -output_drc $reports/5_5_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $reports/5_5_antennas.rpt
detailed_route -check_only -output_drc $reports/5_5_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end]

# Write what the repair changed
set out [open $reports/5_5_eco_changes.txt w]
if {$changes} {
  puts $out [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [dict size $touched]]
  foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name [lsort -dictionary $names] {
      puts $out "$kind $name"
    }
  }
} else {
  puts $out "eco: no change, every limit and margin is met on the routed wires"
}
close $out
puts [exec head -1 $reports/5_5_eco_changes.txt]
save_stage 5_5_eco

# Report timing on the wires extracted anew
extract_corners $results/5_5_eco
report_stage 5_5_eco
