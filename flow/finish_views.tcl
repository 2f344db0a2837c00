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

# Leave the layers above the signal layers to the supply pins
# The abstract blocks every layer in use over the whole die. Above its last
# signal layer a level carries only supply straps, which the abstract gives
# as pins, so the level above can join them and route between them: M6 over
# a partition, which carries the top's bus runs, and M8 and M9 over the top.
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set supply_only {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_signal} {
    lappend supply_only [$layer getName]
  }
}
if {$corners eq "slow"} {
  set in [open $final/$level.lef]
  set lines [split [read $in] \n]
  close $in
  set out [open $final/$level.lef w]
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer in $supply_only}]
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    }
    if {!$skip} {
      puts $out $line
    }
  }
  close $out
}

# Give the typical corner its own copy of the slow corner's wires
if {$corners eq "typical"} {
  file copy -force $final/${level}_slow.spef $final/${level}_typical.spef
}
