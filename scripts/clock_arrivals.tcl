# Clock arrivals at the registers on port paths

# Ports that carry data
# The clock ports and the ports that some mode holds by case analysis (scan
# enable, test mode) are left out.
proc data_ports {direction} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {scan_en test_mode}} continue
    lappend ports $port
  }
  return $ports
}

# Clock pins of the registers and SRAMs that the pins in from reach, and of
# those that reach the pins in to. Clock gates are no sinks of the tree and
# are left out, as are the cells named in skip (hardened partitions, whose
# clock pin is no register).
proc port_path_clock_pins {from to {skip {}}} {
  set registers {}
  if {[llength $from]} {
    set registers [get_fanout -flat -only_cells -endpoints_only -from $from]
  }
  if {[llength $to]} {
    set registers [concat $registers [get_fanin -flat -only_cells -startpoints_only -to $to]]
  }
  set pins {}
  foreach cell $registers {
    if {[get_full_name $cell] eq ""} continue
    set master [get_lib_cells -quiet -of_objects $cell]
    if {![llength $master] || [get_property $master is_clock_gate] || [get_name $master] in $skip} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# Tabulate the clock arrival at each group of clock pins, by clock
# group_of names the group of a pin (a level, a partition instance). Late
# arrivals give the insertion delay and the skew, which is the spread of the
# late arrivals within the group; the earliest early arrival is listed too.
proc clock_arrival_table {pins group_of} {
  set rows {}
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    set group [{*}$group_of [get_full_name $pin]]
    foreach clock $clocks {
      dict lappend rows "[get_name $clock] $group" [list $late $early]
    }
  }
  set lines [list [format "%-10s  %-12s  %9s  %9s  %9s  %9s  %9s  %9s" \
    clock group registers "early min" "late min" "late mean" "late max" skew]]
  foreach key [lsort [dict keys $rows]] {
    lassign $key clock group
    set values [dict get $rows $key]
    set lates [lmap value $values { lindex $value 0 }]
    set earlies [lmap value $values { lindex $value 1 }]
    set low [tcl::mathfunc::min {*}$lates]
    set high [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    lappend lines [format "%-10s  %-12s  %9d  %9.1f  %9.1f  %9.1f  %9.1f  %9.1f" $clock $group [llength $values] \
      [tcl::mathfunc::min {*}$earlies] $low $mean $high [expr {$high - $low}]]
  }
  return [join $lines \n]
}

# List the earliest and latest late arrivals, count of each end
proc clock_arrival_extremes {pins count} {
  set arrivals {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} continue
    lappend arrivals [list $late [get_full_name $pin]]
  }
  set sorted [lsort -real -index 0 $arrivals]
  set lines [list "earliest:"]
  foreach row [lrange $sorted 0 [expr {$count - 1}]] {
    lappend lines [format "  %9.1f  %s" {*}$row]
  }
  lappend lines "latest:"
  foreach row [lrange $sorted end-[expr {$count - 1}] end] {
    lappend lines [format "  %9.1f  %s" {*}$row]
  }
  return [join $lines \n]
}
