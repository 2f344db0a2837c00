# Flat timing across the levels

set flat_dir $::env(FLAT_DIR)

# Export one level's netlist and wires
if {$::env(FLAT_STEP) eq "export"} {
  source $::env(FLOW_DIR)/common.tcl
  read_db $results/$::env(FLAT_STAGE).odb
  source $platform/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

  # Estimate every net from the placement
  # The constraints stay unread, because under their case analysis the
  # estimate leaves out the scan enable and test mode trees.
  puts "flat: estimating the wires of $level at $::env(FLAT_STAGE)"
  estimate_parasitics -placement -spef_file $flat_dir/$level.spef

  # Write the netlist without the cells that have no timing view
  set has_view {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $has_view $master]} {
      dict set has_view $master [llength [get_lib_cells -quiet */$master]]
    }
  }
  set physical [dict keys [dict filter $has_view value 0]]
  write_verilog -remove_cells $physical $flat_dir/$level.v
  puts "flat: wrote $level.v and $level.spef, leaving out $physical"
  exit
}

# Let the router's own checks end the run
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
}

# Read one corner
set_thread_count $::env(THREADS)
set corner $::env(FLAT_CORNER)
set source $::env(FLAT_SOURCE)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with the partitions as modules, not as their timing views
set top $::env(FLAT_TOP)
set partitions $::env(FLAT_PARTITIONS)
# Placed levels come from the export above, routed ones from their final
# netlists and the extracted wires of this corner.
proc level_file {level kind} {
  if {$::source eq "placed"} {
    return $::flat_dir/$level.$kind
  }
  set final $::env(FLAT_BUILD)/$level/final
  if {$kind eq "v"} {
    return $final/$level.v
  }
  return $final/${level}_$::corner.spef
}
foreach level [concat $partitions $top] {
  read_verilog [level_file $level v]
}
if {![link_design -no_black_boxes $top]} {
  error "flat: $top does not link from the netlists and Liberty read"
}
puts "flat: linked $top with [llength [get_cells -hierarchical *]] instances"

# Read each partition's wires at every instance of it, then the top's
set instances {}
foreach partition $partitions {
  set copies [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $copies]} {
    error "flat: $top holds no instance of $partition"
  }
  foreach copy $copies {
    set name [get_full_name $copy]
    read_spef -path $name [level_file $partition spef]
    dict set instances $name $partition
  }
}
read_spef [level_file $top spef]
puts "flat: parasitics read for [dict keys $instances] and the top"

# Read the top's constraints in the mode that SIGNOFF_MODE names
# On the routed levels the port budgets then count from the mean clock
# arrival at every register of the flat design, as they do from the top's own
# registers in sign-off.
if {$source eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# Check the parasitics
# A net that crosses a partition boundary must be joined from both files, so
# no driver may be annotated in part. The estimate skips constant nets, so the
# nets of tie cells arrive bare, as do nets that nothing reads; neither carries
# a timed path. Any other bare net stops the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial} {
  error "flat: parasitics of nets across the boundaries are incomplete\n$annotation"
}
set tied 0
set unread 0
set bare {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -of_objects $pin]
    set inputs [llength [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]
  } else {
    set net [get_nets -of_objects [get_ports $name]]
    set inputs 1
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$inputs == 0} {
    incr tied
  } elseif {$loads == 0} {
    incr unread
  } else {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "flat: [llength $bare] loaded nets have no parasitics, first [lrange $bare 0 9]"
}
puts "flat: parasitics on every loaded net but $tied nets of tie cells, and $unread nets without loads"

# Propagate the clocks only once a tree is built
# Before clock tree synthesis every clock pin hangs on the net of its port.
# Partition pins on that net have no library cell and are passed over.
set tree 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach load [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
      set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $load]]
      if {![llength $cell]} continue
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set tree 1
        break
      }
    }
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
set clocking [expr {$tree ? "propagated" : "ideal"}]
puts "flat: clocks $clocking"

# Name the level that holds a pin: a partition instance, the top or a port
proc block_of {name} {
  set head [lindex [split $name /] 0]
  if {[dict exists $::instances $head]} {
    return $head
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

# Tabulate path ends as slack, levels, startpoint and endpoint
proc path_table {ends} {
  set lines [list [format "%9s  %-22s  %s" "slack" "from -> to" "startpoint -> endpoint"]]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set crossing "[block_of $start] -> [block_of $finish]"
    lappend lines [format "%9.1f  %-22s  %s -> %s" [get_property $end slack] $crossing $start $finish]
  }
  join $lines \n
}

# Time the clock arrivals at the registers on port and partition paths
# Registers inside a partition count when a data pin of the partition
# reaches them or they reach one, so the table shows how the top's tree
# balances the partitions against the top's own registers.
source [file dirname [info script]]/clock_arrivals.tcl
set partition_pins {}
foreach pin [get_pins [lmap name [dict keys $instances] { string cat $name /* }]] {
  if {[lindex [split [get_full_name $pin] /] end] in {core_clk ring_clk scan_en test_mode}} continue
  lappend partition_pins $pin
}
set arrival_pins [port_path_clock_pins [concat [data_ports input] $partition_pins] [concat [data_ports output] $partition_pins]]
set arrival_lines [clock_arrival_table $arrival_pins block_of]
puts "flat: clock arrivals at [llength $arrival_pins] registers on port and partition paths"

# Sum up setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "flat setup WNS %.1f TNS %.1f" $setup_wns $setup_tns]
puts "flat: $summary"

# Find the 20 worst setup paths
puts "flat: finding the worst paths"
set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]

# Find the worst path to each endpoint behind a partition pin
set boundary [get_pins [lmap name [dict keys $instances] { string cat $name /* }]]
set crossing_ends [find_timing_paths -path_delay max -through $boundary -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
puts "flat: [llength $crossing_ends] endpoints behind [llength $boundary] partition pins"

# Group the boundary paths by the levels they join
# The ends come sorted, so the first of each group is its worst.
set crossing_worst {}
set crossing_count {}
foreach end $crossing_ends {
  set key "[block_of [get_full_name [get_property $end startpoint]]] -> [block_of [get_full_name [get_property $end endpoint]]]"
  if {![dict exists $crossing_worst $key]} {
    dict set crossing_worst $key $end
  }
  dict incr crossing_count $key
}
set crossing_lines [list [format "%9s  %9s  %s" "slack" "endpoints" "from -> to"]]
dict for {key end} $crossing_worst {
  lappend crossing_lines [format "%9.1f  %9d  %s" [get_property $end slack] [dict get $crossing_count $key] $key]
}

# Find the worst path through each bus of each partition
puts "flat: timing each partition bus"
set bus_rows {}
dict for {name partition} $instances {
  set buses {}
  foreach pin [get_pins $name/*] {
    regsub {\[[0-9]+\]$} [lindex [split [get_full_name $pin] /] end] {} bus
    dict lappend buses $bus $pin
  }
  dict for {bus pins} $buses {
    set ends [find_timing_paths -path_delay max -through $pins -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    lappend bus_rows [list [get_property $end slack] [llength $ends] $name/$bus "[block_of $start] -> [block_of $finish]" $start $finish]
  }
}
set bus_lines [list [format "%9s  %9s  %-32s  %-20s  %s" "slack" "endpoints" "partition bus" "from -> to" "worst startpoint -> endpoint"]]
foreach row [lsort -real -index 0 $bus_rows] {
  lassign $row slack count bus crossing start finish
  lappend bus_lines [format "%9.1f  %9d  %-32s  %-20s  %s -> %s" $slack $count $bus $crossing $start $finish]
}

# Read the buses and other connections of the bus plan
# Each row gives its sender's and receiver's pin names, and the row's label
# names them the way the plan does, a shared prefix ending in a star.
proc names_label {names} {
  if {![llength $names]} {
    return top
  }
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
set bus_plan_file [file join [file dirname [info script]] .. doc bus_plan.rst]
set in [open $bus_plan_file]
set plan_rows {}
set table ""
set cell ""
foreach line [split [read $in] \n] {
  if {[string match ".. list-table::*" $line]} {
    set table new
  } elseif {$table ne "" && [regexp {^\S} $line]} {
    set table ""
  } elseif {[regexp {^\s+\* - (.*)$} $line -> cell]} {
    if {$table eq "new"} {
      switch -- $cell {
        "Bus (sender ports to receiver ports)" { set table bus }
        Connection { set table other }
        default { set table skip }
      }
    } elseif {$table in {bus other}} {
      lappend plan_rows [list $table $cell]
    }
  }
}
close $in
if {![llength $plan_rows]} {
  error "flat: no bus rows in $bus_plan_file"
}

# Find each row's pins on the partitions
# A receiver given as a star takes the senders' names after their shared
# prefix, so sched_in_* stands for sched_in_valid and the rest, and not for
# sched_in_credit, which is a bus of its own.
set plan_buses {}
foreach row $plan_rows {
  lassign $row table text
  regsub {,\s+on\s+``.*$} $text {} text
  set at [string first " to " $text]
  if {$table eq "bus"} {
    set senders [regexp -all -inline {``([^`]+)``} [string range $text 0 $at]]
    set receivers [regexp -all -inline {``([^`]+)``} [string range $text $at end]]
    set senders [lmap {match name} $senders { set name }]
    set receivers [lmap {match name} $receivers { set name }]
    set label "[names_label $senders] to [names_label $receivers]"
    if {[llength $receivers] == 1 && [string index [lindex $receivers 0] end] eq "*" && [llength $senders]} {
      set prefix [string trimright [names_label $senders] *]
      set receivers [lmap name $senders { string cat [string trimright [lindex $receivers 0] *] [string range $name [string length $prefix] end] }]
    }
  } else {
    set names [lmap {match name} [regexp -all -inline {``([^`]+)``} $text] { set name }]
    set senders $names
    set receivers $names
    set label [names_label $names]
  }
  set sender_pins {}
  set receiver_pins {}
  foreach name [dict keys $instances] {
    foreach pin [get_pins $name/*] {
      regsub {\[[0-9]+\]$} [lindex [split [get_full_name $pin] /] end] {} base
      set direction [get_property $pin direction]
      if {$base in $senders && $direction eq "output"} {
        lappend sender_pins $pin
      } elseif {$base in $receivers && $direction eq "input"} {
        lappend receiver_pins $pin
      }
    }
  }
  if {![llength $sender_pins] && ![llength $receiver_pins]} {
    error "flat: '$text' of the bus plan names no partition pin"
  }
  lappend plan_buses [list $label $sender_pins $receiver_pins]
}

# Find the worst setup and hold path through each bus of the plan
puts "flat: timing each bus of the bus plan"
set plan_lines {}
foreach bus $plan_buses {
  lassign $bus label sender_pins receiver_pins
  set figures {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -through [concat $sender_pins $receiver_pins] -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    lappend figures $slack [llength $ends]
  }
  lappend plan_lines [format "flat bus %s: setup %s over %d ends, hold %s over %d ends" $label {*}$figures]
}

# Write the report
set report [open $::env(FLAT_REPORT) w]
puts $report $summary
puts $report [format "flat hold WNS %.1f TNS %.1f" $hold_wns $hold_tns]
puts $report ""
puts $report "Top $top with [join [lmap {name partition} $instances { string cat $name " (" $partition ")" }] {, }]"
if {$source eq "placed"} {
  puts $report "Netlists and parasitics estimated from placement, in $flat_dir"
} else {
  puts $report "Final netlists and extracted parasitics of the $corner corner, in $::env(FLAT_BUILD)/LEVEL/final"
}
puts $report "Corner: [join $::env(FLAT_LIBS) {, }]"
puts $report "Constraints: $::env(FLAT_SDC), mode $::env(SIGNOFF_MODE), clocks $clocking"
puts $report "Times in ps, setup and hold at the $corner corner"
puts $report ""
puts $report "== Clock arrivals at the registers on port and partition paths, by level ($clocking clocks)"
puts $report $arrival_lines
puts $report ""
puts $report "== Worst setup slack by crossing (worst path to each endpoint through a partition pin)"
puts $report [join $crossing_lines \n]
puts $report ""
puts $report "== Worst setup and hold slack through each bus of the bus plan, at the $corner corner"
puts $report [join $plan_lines \n]
puts $report ""
puts $report "== Worst setup slack through each partition bus"
puts $report [join $bus_lines \n]
puts $report ""
puts $report "== The 20 worst setup paths"
puts $report [path_table $worst]
puts $report ""
puts $report "== The 20 worst setup paths through partition pins"
puts $report [path_table [lrange $crossing_ends 0 19]]
puts $report ""
dict for {key end} $crossing_worst {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  with_output_to_variable path { report_checks -path_delay max -from $start -to $finish -fields {slew capacitance fanout} -digits 1 }
  puts $report "== Worst setup path $key"
  puts $report $path
}
with_output_to_variable paths { report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 1 }
puts $report "== The 20 worst setup paths of each group in full"
puts $report $paths
with_output_to_variable paths { report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 }
puts $report "== The worst hold paths at the $corner corner"
puts $report $paths
close $report
puts "flat: wrote $::env(FLAT_REPORT)"
