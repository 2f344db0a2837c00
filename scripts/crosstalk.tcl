# Bus timing with and without coupling

# Let the router's own checks end the run, and take its coupling settings
source $::env(STAGE_HOOK)

set_thread_count $::env(THREADS)
set scope $::env(XTALK_SCOPE)
set corner $::env(XTALK_CORNER)
set setting $::env(XTALK_SETTING)
set build $::env(XTALK_BUILD)
set top $::env(XTALK_TOP)
set partitions $::env(XTALK_PARTITIONS)
set top_final $build/$top/final

# Read one corner, with the partitions' timing views where they stay blocks
foreach lib $::env(XTALK_LIBS) {
  read_liberty $lib
}

# Read the design
# The top alone comes from its final netlist or from its final database,
# which also holds the layout. The flat design links the partitions as
# modules and reads each one's wires at every instance of it.
switch -- $scope {
  top {
    read_verilog $top_final/$top.v
    link_design $top
  }
  layout {
    read_db $build/$top/6_1_finish.odb
  }
  flat {
    foreach level [concat $partitions $top] {
      read_verilog $build/$level/final/$level.v
    }
    if {![link_design -no_black_boxes $top]} {
      error "crosstalk: $top does not link from the netlists and Liberty read"
    }
    foreach partition $partitions {
      foreach copy [get_cells -filter "ref_name == $partition" *] {
        read_spef -path [get_full_name $copy] $build/$partition/final/${partition}_$corner.spef
      }
    }
  }
  default {
    error "crosstalk: unknown scope $scope"
  }
}
read_spef -keep_capacitive_coupling $top_final/${top}_$corner.spef
puts "crosstalk: read $top as $scope at the $corner corner"

# Read the top's constraints in the mode that SIGNOFF_MODE names
# The port budgets count from the mean clock arrival at the registers, as in
# sign-off.
set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]

# Set the coupling
set setting_text [coupling_setting $setting]
puts "crosstalk: $setting coupling, $setting_text"

# Name the partition instances
set partition_cells {}
foreach partition $partitions {
  foreach copy [get_cells -filter "ref_name == $partition" *] {
    dict set partition_cells [get_full_name $copy] $partition
  }
}

proc is_partition {cell} {
  dict exists $::partition_cells [get_full_name $cell]
}

proc is_repeater {cell} {
  set master [get_lib_cells -quiet -of_objects $cell]
  expr {[llength $master] && ([get_property $master is_buffer] || [get_property $master is_inverter])}
}

proc net_driver {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  error "crosstalk: net [get_full_name $net] has no driver"
}

# Leaf pins of a net of the top, inside the partitions for the flat design
proc leaf_pins {net} {
  set pins {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      set pins [concat $pins [get_pins -of_objects [get_nets [get_full_name $pin]]]]
    } else {
      lappend pins $pin
    }
  }
  return $pins
}

proc leaf_driver {net} {
  foreach pin [leaf_pins $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  error "crosstalk: net [get_full_name $net] has no leaf driver"
}

# Walk back from a receiving pin through the top's repeaters to the sending
# partition pin, and return that pin with the nets on the way, sender first
proc chain_to {receiver} {
  set nets {}
  set pin $receiver
  while 1 {
    set net [get_nets -of_objects $pin]
    set nets [linsert $nets 0 $net]
    set driver [net_driver $net]
    set cell [get_cells -of_objects $driver]
    if {[is_partition $cell]} {
      return [list $driver $nets]
    }
    if {![is_repeater $cell]} {
      error "crosstalk: [get_full_name $driver] on the way to [get_full_name $receiver] is no buffer or inverter"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Partition pins that a sending pin reaches through the top's repeaters
proc receivers_of {sender} {
  set found {}
  set todo [list [get_nets -of_objects $sender]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[is_partition $cell]} {
        lappend found $pin
      } elseif {[is_repeater $cell]} {
        lappend todo [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $found
}

# Pin name without its instance and bit
proc pin_base {pin} {
  regsub {\[[0-9]+\]$} [lindex [split [get_full_name $pin] /] end] {} base
  return $base
}

# Name a group of pins as the bus plan does: one name, or a shared prefix
# ending in a star
proc names_label {names} {
  set names [lsort -unique $names]
  if {[llength $names] == 1} {
    return [lindex $names 0]
  }
  set prefix [lindex $names 0]
  foreach name $names {
    while {![string match $prefix* $name]} {
      set prefix [string range $prefix 0 end-1]
    }
  }
  return [string range $prefix 0 [string last _ $prefix]]*
}

# Read the scheduler's bus pins from the top's settings
set settings_file [file join [file dirname [info script]] .. flow settings $top.tcl]
set in [open $settings_file]
set settings_text [read $in]
close $in
if {![regexp {\nset bus_pins \{([^\}]*)\}} $settings_text -> bus_patterns]} {
  error "crosstalk: no bus_pins in $settings_file"
}

# Find every bit of each bus, from sending to receiving partition pin
# A bit of a bus from the scheduler to all slices, such as the slot count,
# gives one link for each slice. Links are grouped by the scheduler's
# pattern and direction, and named by their pins at both ends.
set links {}
set scheduler [lindex [dict keys [dict filter $partition_cells value ccu_sched]] 0]
foreach pin [get_pins $scheduler/*] {
  set base [pin_base $pin]
  set pattern ""
  foreach candidate $bus_patterns {
    if {[string match $candidate $base]} {
      set pattern $candidate
      break
    }
  }
  if {$pattern eq ""} continue
  set direction [get_property $pin direction]
  if {$direction eq "output"} {
    set pairs [lmap receiver [receivers_of $pin] { list $pin $receiver }]
  } else {
    set pairs [list [list [lindex [chain_to $pin] 0] $pin]]
  }
  foreach pair $pairs {
    lassign $pair sender receiver
    set slice [expr {$direction eq "output" ? [get_full_name [get_cells -of_objects $receiver]] : [get_full_name [get_cells -of_objects $sender]]}]
    dict lappend group_senders "$pattern $direction" [pin_base $sender]
    dict lappend group_receivers "$pattern $direction" [pin_base $receiver]
    lappend links [list "$pattern $direction" $slice $sender $receiver]
  }
}
if {![llength $links]} {
  error "crosstalk: no bus pin of $scheduler matches $bus_patterns"
}
set labels {}
dict for {group names} $group_senders {
  dict set labels $group "[names_label $names] to [names_label [dict get $group_receivers $group]]"
}
puts "crosstalk: [llength $links] links on [dict size $labels] buses"

# Check the parasitics of the bus nets
# A net across a partition boundary must be joined from both files, so no
# driver may be annotated in part, and no bus net may be bare.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial} {
  error "crosstalk: parasitics of nets across the boundaries are incomplete\n$annotation"
}
set bare {}
foreach line [split $annotation \n] {
  if {[string match " *" $line]} {
    lappend bare [string trim $line]
  }
}

# Time the launch edge at the clock pin of a partition that drives a bus pin
# from its timing view, where the path has no point before the bus pin
proc launch_arrival {pin end delay} {
  set clock [get_name [get_property $end startpoint_clock]]
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
    if {$clock in [lmap item [get_property $clock_pin clocks] { get_name $item }]} {
      return [get_property $clock_pin arrival_${delay}_rise]
    }
  }
  error "crosstalk: no clock pin of $clock beside [get_full_name $pin]"
}

# Delay of each stage of a path whose driver is one of the given pins, from
# the driver's input to the next pin on the path
proc stage_delays {end drivers delay} {
  set points [get_property $end points]
  set names [lmap point $points { get_full_name [get_property $point pin] }]
  set stages {}
  foreach driver $drivers {
    set name [get_full_name $driver]
    set at [lsearch -exact $names $name]
    if {$at < 0 || $at + 1 >= [llength $points]} continue
    if {$at == 0} {
      set start [launch_arrival $driver $end $delay]
    } else {
      set start [get_property [lindex $points [expr {$at - 1}]] arrival]
    }
    lappend stages $name [expr {[get_property [lindex $points [expr {$at + 1}]] arrival] - $start}]
  }
  return $stages
}

# Time each link: worst setup and hold through both its pins, the stage
# delays on those paths, and the slew and couplings of its nets
# The flat design joins a net across a partition boundary from two files and
# loses its couplings by pairs, so only the top alone reports couplings.
puts "crosstalk: timing each link"
set bit_lines {}
set stage_lines {}
set net_lines {}
set repeater_cells {}
set worst_setup {}
set worst_hold {}
foreach link $links {
  lassign $link group slice sender receiver
  set label [dict get $labels $group]
  set nets [lindex [chain_to $receiver] 1]
  set drivers [lmap net $nets { leaf_driver $net }]
  foreach driver $drivers {
    if {[get_full_name $driver] in $bare} {
      error "crosstalk: bus net of [get_full_name $driver] has no parasitics"
    }
    set cell [get_cells -of_objects $driver]
    if {[is_repeater $cell]} {
      lappend repeater_cells [get_name [get_lib_cells -of_objects $cell]]
    }
  }

  set figures {}
  foreach delay {max min} kind {late early} {
    set ends [find_timing_paths -path_delay $delay -through $sender -through $receiver]
    if {![llength $ends]} {
      lappend figures none
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    lappend figures [format %.1f $slack]
    foreach {driver stage} [stage_delays $end $drivers $delay] {
      lappend stage_lines [format "stage|%s|%s|%s|%s|%s|%.1f" $label $slice [get_full_name $receiver] $kind $driver $stage]
    }
    set worst [expr {$delay eq "max" ? "worst_setup" : "worst_hold"}]
    if {![llength [set $worst]] || $slack < [lindex [set $worst] 0]} {
      set $worst [list $slack $sender $receiver]
    }
  }
  lappend bit_lines "bit|$label|$slice|[get_full_name $sender]|[get_full_name $receiver]|[join $figures |]"

  foreach net $nets {
    set slew 0.0
    foreach pin [leaf_pins $net] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set capacitance "-|-"
    if {$scope ne "flat"} {
      set capacitance [format "%.3f|%.3f" {*}[net_coupling $net]]
    }
    lappend net_lines [format "net|%s|%s|%s|%.1f|%s" $label $slice [get_full_name $net] $slew $capacitance]
  }
}

# Write the report
set report [open $::env(XTALK_REPORT) w]
puts $report "crosstalk: scope $scope, mode $::env(SIGNOFF_MODE), corner $corner, coupling $setting"
puts $report "Coupling: $setting_text"
puts $report "Design: $top from $build, libraries [join $::env(XTALK_LIBS) {, }]"
puts $report "Times in ps, capacitances in fF"
puts $report [format "summary|setup WNS %.1f TNS %.1f|hold WNS %.1f TNS %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $report ""
puts $report "== Bits: bus, slice, sender, receiver, setup slack, hold slack"
puts $report [join $bit_lines \n]
puts $report ""
puts $report "== Stages on each bit's worst paths: bus, slice, receiver, late or early, driver, delay from the driver's input"
puts $report [join $stage_lines \n]
puts $report ""
puts $report "== Nets: bus, slice, net, worst slew, wire and coupled capacitance of the top's wire (top alone only)"
puts $report [join $net_lines \n]
puts $report ""
puts $report "== Noise"
puts $report [join [interference_lines $repeater_cells] \n]
puts $report ""
foreach {delay worst} [list max $worst_setup min $worst_hold] {
  lassign $worst slack sender receiver
  if {![llength $worst]} continue
  with_output_to_variable path { report_checks -path_delay $delay -through $sender -through $receiver -fields {slew capacitance} -digits 1 }
  puts $report "== Worst [expr {$delay eq "max" ? "setup" : "hold"}] path of the buses"
  puts $report $path
}
close $report
puts "crosstalk: wrote $::env(XTALK_REPORT)"
