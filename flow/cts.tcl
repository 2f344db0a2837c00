# Clock tree

source $::env(FLOW_DIR)/common.tcl
load_stage 3_5_detail_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The port net at the head of a clock net, or an empty string where a clock
# gate or any cell other than a buffer stands between them
proc clock_port_net {net} {
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  $net getName
}

# Price clock wires as M5, where the tree is routed
# The platform's clock value is about 51 ohm/um against 19 on M5, which would
# make the tree far deeper than it needs to be.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a tree of their own, clocked well ahead
# of the registers that they talk to, so they join the register tree after it
# is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    set root [clock_port_net [$iterm getNet]]
    if {$root eq ""} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is clocked through a gate"
    }
    lappend sram_clock_pins $iterm $root
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off the tree"

# Build the trees of both clocks
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Give each SRAM a leaf buffer of its own beside the nearest ungated leaf
# An SRAM clock pin loads as much as fifty flops, so it takes a buffer of its
# own on the net that feeds the nearest leaf buffer behind no clock gate, which
# clocks it with the registers around it.
set sram_pins {}
foreach {iterm root} $sram_clock_pins {
  dict lappend sram_pins [list [$iterm getInst] $root] $iterm
}
dict for {key pins} $sram_pins {
  lassign $key inst root
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver NULL
    set sinks 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      } elseif {[$load isClocked]} {
        incr sinks
      }
    }
    if {$driver eq "NULL" || !$sinks || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
    if {[clock_port_net $net] ne $root} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf of the $root tree near [$inst getName]"
  }
  set feed [[[$best getInst] findITerm A] getNet]
  set names {}
  foreach iterm $pins {
    $iterm connect $feed
    lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  set location [list [expr {double($x) / $dbu - $sram_clock_buffer_offset}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $names] -location $location \
    -buffer_name sram_clkbuf -net_name sram_clknet]
  puts "cts: [$inst getName] clocked from [$feed getName] by [get_full_name $buffer]"
}

# Pad each tree at its root up to the insertion-delay target
# Both partitions and the top's balance share one target for each clock, so
# the registers at both ends of a bus see the same clock arrival. Each
# buffer goes right in front of the root buffer, where it drives one pin.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach {clock target} $clock_insertion_targets {
  set arrival [mean_clock_arrival $clock slow]
  puts [format "cts: %s mean arrival %.1f ps against the target of %.1f ps" $clock $arrival $target]
  while {$arrival < $target - $clock_insertion_tolerance} {
    set port_net [[$block findBTerm $clock] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
      error "cts: $clock drives [llength $loads] pins, not one root buffer"
    }
    lassign [[[lindex $loads 0] getInst] getLocation] root_x root_y
    insert_buffer -buffer_cell $clock_pad_buffer -net [$port_net getName] \
      -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
      -buffer_name clkpad_$clock -net_name clkpadnet_$clock
    estimate_parasitics -placement
    set arrival [mean_clock_arrival $clock slow]
    puts [format "cts: %s padded to %.1f ps" $clock $arrival]
  }
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Report the trees
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}

save_stage 4_1_cts
