# Crosstalk session hooks (laypnr)

# End the session on clocked registers alone, as the flat timing does
check_run {clocked}

# Set the timing of one session
# The sign-off aim takes its factors on top of the constraints' derates, and
# its share of late data (1.04 on release 1.3's top and flat design) is no
# part of coupling. At coupling 1 the aim takes another share (0.94 there),
# so the session without coupling keeps the aim at coupling 2 and turns its
# crosstalk terms off instead. On release 1.3 that gave the same worst setup
# and hold slack as the aim at coupling 1 with the share given as 1.04.
proc coupling_setting {setting} {
  switch -- $setting {
    plain {
      return "no aim: the tables alone, as the flow and the flat timing time"
    }
    without {
      set_signoff_aim -coupling 2
      set_signoff_parts -crosstalk_terms 0
      return "set_signoff_aim -coupling 2, set_signoff_parts -crosstalk_terms 0"
    }
    with {
      set_signoff_aim -coupling 2
      return "set_signoff_aim -coupling 2"
    }
  }
  error "crosstalk: unknown coupling setting $setting"
}

# Wire and coupled capacitance of a net, in fF
proc net_coupling {net} {
  with_output_to_variable text { report_net_couplings -digits 3 $net }
  if {![regexp {: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> wire coupled]} {
    error "crosstalk: no couplings read for [get_full_name $net]"
  }
  return [list $wire $coupled]
}

# Look for a report of noise or glitches, and for noise data of the cells
# on the bus nets
# No command of the router times a glitch that a neighbour induces. Its
# report_power_profile -glitch replays logic glitches for power alone.
proc interference_lines {cells} {
  set commands [lsort -unique [concat [info commands *noise*] [info commands *glitch*]]]
  set lines [list "noise: router commands that name noise or glitches: [expr {[llength $commands] ? [join $commands {, }] : {none}}]"]
  foreach cell [lsort -unique $cells] {
    with_output_to_variable text { report_lib_cell -noise -verbose $cell }
    set state [expr {[regexp -nocase {immunity|propagated_noise| stage #} $text] ? "has" : "has no"}]
    lappend lines "noise: $cell $state noise data (CCS noise stages or immunity)"
  }
  return $lines
}
