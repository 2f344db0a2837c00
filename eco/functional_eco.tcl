# Functional ECO on a routed database

source $::env(FLOW_DIR)/common.tcl
load_tree_stage 6_0_release
set block [ord::get_db_block]
set db [ord::get_db]
set final $::env(FINAL_DIR)

# Note each cell's master, place and status, and each net's pins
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
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $pins
}
set before [cell_states]
set pins_before [net_pins]

# Read the plan: cells to add, their pins, and each changed endpoint's source
source $::env(ECO_PLAN)
puts "eco: plan of [llength $eco_cells] cells for [llength $eco_endpoints] endpoints"

# Find the net that a source of the plan names
# An input port is read behind its buffer, so that the port keeps one load.
proc source_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    driver {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
      }
    }
    default {
      error "eco: source $source is not supported"
    }
  }
  if {$net eq "NULL"} {
    error "eco: source $source has no net"
  }
  return $net
}

# Fill comes out so that the new cells find free sites
# Each filler is noted, to be put back in its place unless a new cell sits
# there.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# Add the cells and nets of the changed cones
foreach cell $eco_cells {
  lassign $cell name master synthesized
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot add $name ($master)"
  }
}
foreach connection $eco_pins {
  lassign $connection name pin source
  if {[lindex $source 0] eq "net" && [$block findNet [lindex $source 1]] eq "NULL"} {
    odb::dbNet_create $block [lindex $source 1]
  }
}
foreach connection $eco_pins {
  lassign $connection name pin source
  [[$block findInst $name] findITerm $pin] connect [source_net $source]
}

# Move each changed endpoint to its new source
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin source
  set iterm [[$block findInst $name] findITerm $pin]
  set net [source_net $source]
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
    puts "eco: $name/$pin moved to [$net getName]"
  }
}

# Remove the gates that drive nothing any more, and their nets
# Registers, clock gates, SRAMs, taps and cells without outputs stay.
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP|TIE)} [$master getName]]} continue
    set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
    if {![llength $outputs]} continue
    set live 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        set live 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set live 1
        }
      }
    }
    if {$live} continue
    foreach iterm $outputs {
      set net [$iterm getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      break
    }
    set swept 1
  }
}

# Place each new cell near the cells it connects to, then legalize it with
# every other cell held where it is
proc neighbours_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set unplaced [lmap cell $eco_cells { $block findInst [lindex $cell 0] }]
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set centre [neighbours_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    } else {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco: [llength $left] new cells connect to no placed cell"
  }
  set unplaced $left
}
# Legalize the cells that are not yet part of the release's placement, with
# every other cell held where it is
proc place_new_cells {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ni {PLACED FIRM}} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $held {
    $inst setPlacementStatus $status
  }
  puts "eco: new cells placed, [dict size $held] cells held"
}

# Take up the wires of every net whose pins differ from a record, and route
# them again
proc route_changes {pins_before touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set changed {}
  dict for {name names} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
      dict set touched $name 1
      dict set changed $name 1
    }
  }
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_iterations 50
  set report $::reports/6_0_eco_route_drc.rpt
  set layers [list -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end]]
  detailed_route -output_drc $report {*}$layers -verbose 1
  if {[drc_count $report]} {
    puts "eco: [drc_count $report] violations left, routing again"
    detailed_route -output_drc $report {*}$layers -verbose 1
  }
  if {[drc_count $report]} {
    error "eco: [drc_count $report] violations left after the second route"
  }
  puts "eco: [dict size $changed] nets routed"
}

place_new_cells $before
set touched {}
route_changes $pins_before touched

# Repair only what the change needs
# The whole block is timed on wires extracted from the routed database, and
# only the new cells and the nets routed again may be sized or buffered.
# The release met every margin, so a miss here lies on the change.
extract_corners $results/6_0_eco
set setup [worst_slack -max -corner slow]
set hold [tcl::mathfunc::min {*}[lmap corner $corners { worst_slack -min -corner $corner }]]
puts [format "eco: after the change, setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
  puts "eco: repairing the change against margins of $eco_setup_margin ps (setup) and $eco_hold_margin ps (hold)"
  set pins_repair [net_pins]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]]} {
      lappend held $net
    }
  }
  global_route -start_incremental
  foreach object $held {
    $object setDoNotTouch 1
  }
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
  foreach object $held {
    $object setDoNotTouch 0
  }
  place_new_cells $before
  route_changes $pins_repair touched
  extract_corners $results/6_0_eco
  set setup [worst_slack -max -corner slow]
  set hold [tcl::mathfunc::min {*}[lmap corner $corners { worst_slack -min -corner $corner }]]
  puts [format "eco: after the repair, setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
} else {
  puts "eco: no repair needed"
}

# Sort the cells into added, removed, resized and moved
set after [cell_states]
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
if {[llength $moved]} {
  error "eco: [llength $moved] cells of the release moved: [lrange $moved 0 9]"
}

# Put back every filler that no new cell covers, then fill the sites that
# removed gates left
set boxes [lmap name $added { [$block findInst $name] getBBox }]
set fill_removed {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set height [[$db findMaster $master] getHeight]
  set covered 0
  foreach box $boxes {
    if {$x < [$box xMax] && [$box xMin] < $x + $width && $y < [$box yMax] && [$box yMin] < $y + $height} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco: [expr {[llength $fillers] - [llength $fill_removed]}] fillers put back, [llength $fill_removed] under new cells"
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $reports/6_0_eco_antennas.rpt
detailed_route -check_only -output_drc $reports/6_0_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end]

# Write what the ECO changed
set out [open $reports/6_0_eco_changes.txt w]
puts $out [format "eco: %d cells added, %d removed, %d resized, %d moved, %d nets routed again, %d fillers under new cells" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [dict size $touched] [llength $fill_removed]]
foreach {kind names} [list added $added removed $removed resized $resized] {
  foreach name [lsort -dictionary $names] {
    puts $out "$kind $name"
  }
}
foreach name [lsort -dictionary [dict keys $touched]] {
  puts $out "routed $name"
}
foreach name [lsort -dictionary $fill_removed] {
  puts $out "filler_removed $name"
}
close $out
puts [exec head -1 $reports/6_0_eco_changes.txt]

# Write the final database, netlist and wires
file mkdir $final
save_stage 6_1_finish
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $physical_cells $final/$level.v
extract_corners $final/$level
report_stage 6_1_finish
