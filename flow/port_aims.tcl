# Port aims of a level's layout

# A level's constraints give each port the plan's share of the cycle, and the
# sign-off of the level, its hand-off constraints and its timing views take
# that share alone. On the buses between the scheduler and the slices the
# top's wires and repeaters lose far more than the plan's 250 ps once their
# neighbours' coupling is counted, and part of that loss lies in the sending
# and receiving stages inside the partitions. A level's settings may
# therefore name ports in port_aims, as pairs of port patterns and a dict,
# whose layout the stages that place and repair aim further than the
# constraints ask:
#   margin       ps taken off the level's share of the cycle, for setup
#   load         fF on an output, for the top's first wire with its coupling
#   hold_credit  ps of input delay counted for hold during repair: the top's
#                wires and repeaters take at least that much, and the ECO on
#                the routed database still mends every hold path against the
#                constraints' input delay of 0
#   buffer       the cell that buffer_ports' buffer on each of the ports takes
# Ports without an aim keep the constraints as they are.

# Set the aims' budgets, loads and hold credits over the constraints
proc aim_port_budgets {} {
  if {![info exists ::port_aims]} {
    return
  }
  set arrival [at_mean_arrival core_clk]
  foreach {patterns aim} $::port_aims {
    set margin [dict get $aim margin]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    if {![llength $outputs] && ![llength $inputs]} {
      error "port aims: no port matches $patterns"
    }
    if {[llength $outputs]} {
      set_output_delay {*}$arrival -max [expr {$::core_outside + $margin}] $outputs
      if {[dict exists $aim load]} {
        set_load [dict get $aim load] $outputs
      }
    }
    if {[llength $inputs]} {
      set_input_delay {*}$arrival -max [expr {$::core_outside + $margin}] $inputs
      if {[dict exists $aim hold_credit]} {
        set_input_delay {*}$arrival -min [dict get $aim hold_credit] $inputs
      }
    }
    puts "port aims: [llength $outputs] outputs and [llength $inputs] inputs of $patterns: $aim"
  }
}

# Give the port buffers of the aims that name a cell that cell
# An input's buffer drives the wire from the level's edge to its registers,
# which the coupling of its neighbours slows the more, the weaker the driver.
proc size_port_buffers {} {
  if {![info exists ::port_aims]} {
    return
  }
  set block [ord::get_db_block]
  foreach {patterns aim} $::port_aims {
    if {![dict exists $aim buffer]} continue
    set cell [dict get $aim buffer]
    set sized 0
    foreach port [get_ports $patterns] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          error "port aims: [get_full_name $port] meets [$inst getName], no port buffer"
        }
        if {![replace_cell [$inst getName] $cell]} {
          error "port aims: [$inst getName] could not take $cell"
        }
        incr sized
      }
    }
    if {!$sized} {
      error "port aims: no port buffer found on $patterns"
    }
    puts "port aims: $sized port buffers of $patterns made $cell"
  }
}
