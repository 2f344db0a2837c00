# Static drop of the top level with its partitions as current sinks

# Read the final layout at the typical corner, partitions as their views
set_thread_count $::env(THREADS)
foreach lib $::env(DROP_LIBS) {
  read_liberty $lib
}
read_db $::env(DROP_DB)
read_sdc $::env(DROP_SDC)
read_spef $::env(DROP_SPEF)

# Give M8 and M9 the resistance of the extraction rules
# The platform's wire values stop at M7, and the grid's mesh is on M8 and M9.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01

# Switch the top's own cells at a flat activity
# No workload activity reaches this session, so the top's own power is an
# estimate at 0.2 transitions a cycle on every net.
set_power_activity -global -activity 0.2

# Draw each partition's power from its own sign-off run
set block [ord::get_db_block]
set sinks {}
foreach entry $::env(DROP_PARTITIONS) {
  lassign [split $entry =] master milliwatts
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    incr count
  }
  if {!$count} {
    error "drop: no instance of $master"
  }
  lappend sinks "$count x $master at $milliwatts mW"
}
puts "drop: partitions drawn as [join $sinks {, }]"

# Name the supply voltages, which the partitions' views do not give
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feed the mesh over its top straps, then solve each supply
set report [open $::env(DROP_REPORT) w]
puts $report "Static drop of the top, typical corner, sources on the top straps"
puts $report "Partitions: [join $sinks {, }]; the top's own cells at activity 0.2"
foreach net {VDD VSS} {
  with_output_to_variable text { analyze_power_grid -net $net -source_type STRAPS }
  puts $text
  puts $report "== $net"
  puts $report $text
}
close $report
