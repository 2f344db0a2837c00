# Scan stitch by location

source $::env(FLOW_DIR)/common.tcl
load_stage 3_1_global_place_initial

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan: the clock of [[$iterm getInst] getName] reaches no port"
}

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_port [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $flops] {
  if {![dict exists $scan_chains $clock]} {
    error "scan: flops on $clock have no chain"
  }
}

# Whether a flop may end a chain
# A synchronizer's first stage must not, so the crossing check sees no path
# from it to a port. Nor may a flop that drives a port or a partition pin,
# directly or through one buffer, or the timing model on the other side would
# see two of its inputs move as one.
proc drives_boundary {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc fits_chain_end {inst} {
  if {[string match *stage1* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  if {[drives_boundary $net]} {
    return 0
  }
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [drives_boundary [$output getNet]]} {
      return 0
    }
  }
  return 1
}

# Order a domain's flops along bands of the core, west to east and back
# Bands of 5.4 um give short hops, and the cut into equal pieces keeps each
# chain within one part of the die.
proc serpentine {insts} {
  set band [expr {round(5.4 * [[ord::get_db_block] getDefUnits])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Stitch each chain from its scan input to its scan output
foreach {clock chains} $scan_chains {
  if {![dict exists $flops $clock] && ![llength $scan_partitions]} {
    error "scan: no flops on $clock for chains $chains"
  }
  set order {}
  if {[dict exists $flops $clock]} {
    set order [serpentine [dict get $flops $clock]]
  }
  set count [llength $order]
  set pieces [llength $chains]
  foreach chain $chains piece [lsearch -all $chains *] {
    set first [expr {$piece * $count / $pieces}]
    set last [expr {($piece + 1) * $count / $pieces - 1}]
    set members [lrange $order $first $last]

    # End the chain on a plain inner flop
    if {[llength $members] > 1} {
      for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
        if {[fits_chain_end [lindex $members $index]]} break
      }
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    # Start from the scan input port, through the partitions' own chains west
    # to east as the RTL connects them, so that their pins keep the
    # synthesized nets
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $net
    }
    foreach name $scan_partitions {
      set inst [$block findInst $name]
      set input [$inst findITerm "scan_in\[$chain\]"]
      if {[$input getNet] ne $net} {
        error "scan: $name/scan_in\[$chain\] is not on the chain that the RTL builds"
      }
      set output [$inst findITerm "scan_out\[$chain\]"]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_$name"]
        $output connect $net
      }
    }

    # Take the chain off the scan output port, then through the top's own flops
    # The net keeps no port, so it loses the port's name, which the netlist
    # would otherwise have to change.
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {[$output getNet] eq $net && [llength $members]} {
      $output disconnect
      $net rename "scan_chain${chain}_partitions"
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
        [$inst findITerm QN] connect $net
      }
    }

    # Move the scan output from its tie to the last flop
    set old [$output getNet]
    if {$old ne $net} {
      if {$old ne "NULL"} {
        $output disconnect
      }
      $output connect $net
      remove_dead_drivers $old
    }
    puts "scan: chain $chain on $clock holds [llength $members] flops and [llength $scan_partitions] partitions"
  }
}

save_stage 3_2_scan_stitch
