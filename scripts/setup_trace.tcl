# Setup paths split into clock and data

# Read one corner of the level's final netlist
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TRACE_NETLIST)
link_design $::env(TRACE_TOP)
read_spef $::env(TRACE_SPEF)

# Read the functional constraints against the built tree
# The port budgets then count from the register nearest the mean clock
# arrival, as in the flow's stages after the clock tree.
set ::clock_tree_built 1
set mode func
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

# Find the worst setup endpoints, then add the named ones
set count [expr {[info exists ::env(TRACE_COUNT)] ? $::env(TRACE_COUNT) : 10}]
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [get_property $path_end endpoint]]
  if {$name ni $endpoints && [llength $endpoints] < $count} {
    lappend endpoints $name
  }
}
if {[info exists ::env(TRACE_ENDPOINTS)]} {
  foreach name $::env(TRACE_ENDPOINTS) {
    if {$name ni $endpoints} {
      lappend endpoints $name
    }
  }
}
puts "setup_trace: [llength $endpoints] endpoints of $::env(TRACE_TOP)"

proc fail {text} {
  puts "setup_trace: FAIL: $text"
  exit 1
}

proc endpoint_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "$name is neither a port nor a pin of $::env(TRACE_TOP)"
  }
  return $pin
}

# Split one endpoint's worst setup path
# A port's budget counts from its reference register, so the launch of an
# input path and the capture of an output path are that register's clock
# arrival.
proc split_path {name} {
  with_output_to_variable text [list report_checks -path_delay max -to [endpoint_object $name] -format full -digits 2]
  set fields [dict create endpoint $name startpoint - slack - launch_clock 0 input_delay 0 data_delay - \
                capture_clock - uncertainty 0 check - output_delay 0 reference - cells {}]
  set side launch
  set arrival 0
  set previous ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      dict set fields startpoint $start
      continue
    }
    if {![regexp {^\s*((?:-?[0-9.]+\s+)+)(?:[v^]\s+)?(.*)$} $line -> numbers what]} {
      continue
    }
    set delay [lindex $numbers 0]
    switch -glob -- $what {
      "clock network delay*" { dict set fields ${side}_clock $delay }
      "input external delay" { dict set fields input_delay $delay }
      "clock uncertainty" { dict set fields uncertainty $delay }
      "library setup time" { dict set fields check $delay }
      "data arrival time" {
        if {$side eq "launch"} {
          set arrival $delay
          set side capture
        }
      }
      "slack*" { dict set fields slack $delay }
      "output external delay" {
        dict set fields output_delay $delay
        dict set fields reference [lindex [split $previous] 0]
      }
      default {
        if {$side eq "launch" && [regexp {^(\S+)/\S+ \(} $what -> cell] && $cell ni [dict get $fields cells]} {
          dict lappend fields cells $cell
        }
      }
    }
    set previous $what
  }
  if {[dict get $fields slack] eq "-"} {
    fail "no timed setup path ends at $name"
  }
  set data [expr {$arrival - [dict get $fields launch_clock] - [dict get $fields input_delay]}]
  dict set fields data_delay [format %.2f $data]
  dict set fields cells [join [dict get $fields cells] " "]
  return $fields
}

# Write one row an endpoint
set columns {endpoint startpoint slack launch_clock input_delay data_delay capture_clock uncertainty check output_delay reference cells}
set out [open $::env(TRACE_OUT) w]
puts $out [join $columns \t]
foreach name $endpoints {
  set fields [split_path $name]
  puts $out [join [lmap column $columns { dict get $fields $column }] \t]
  puts "setup_trace: $name slack [dict get $fields slack] ps, launch clock [dict get $fields launch_clock],\
        data [dict get $fields data_delay], capture clock [dict get $fields capture_clock]"
}
close $out
puts "setup_trace: wrote $::env(TRACE_OUT)"
