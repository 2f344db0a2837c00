# Pin placement

source $::env(FLOW_DIR)/common.tcl
load_stage 2_3_pdn

set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]

# The ports that a list of patterns names, each pattern matching at least one
proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsearch -all -inline -glob $::ports $pattern]
    if {![llength $found]} {
      error "pins: $pattern matches no port"
    }
    lappend names {*}$found
  }
  lsort -unique $names
}

# Keep each named port on its side
set placed {}
set edge_names {south bottom north top west left east right}
foreach {side patterns} $pin_sides {
  set names [ports_named $patterns]
  set_io_pin_constraint -pin_names $names -region [dict get $edge_names $side]:*
  lappend placed {*}$names
}

# Keep each ordered group together in its order, on the whole edge or on a
# stretch of it given in um from its south or west end
# An ordered group runs from south to north on a side edge, so the list,
# which the settings give from north to south, goes in reversed.
foreach {side patterns span} $pin_order {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [ports_named [list $pattern]]]
  }
  set_io_pin_constraint -group -order -pin_names [lreverse $names] -region [dict get $edge_names $side]:[join $span -]
  lappend placed {*}$names
}

# Keep other ports to a stretch of their edge
foreach {side patterns span} $pin_spans {
  set names [ports_named $patterns]
  set_io_pin_constraint -pin_names $names -region [dict get $edge_names $side]:[join $span -]
  lappend placed {*}$names
}

# Every port must have a side
foreach name $ports {
  if {$name ni $placed} {
    error "pins: $name has no side"
  }
}

# Place the pins where the level's settings name a place for each, else on
# every third track, clear of the corners
set pin_places [file join $::env(FLOW_DIR) settings $::env(LEVEL)_pins.tcl]
if {[file exists $pin_places]} {
  source $pin_places
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      error "pins: [$bterm getName] has no place in $pin_places"
    }
  }
} else {
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 0.144 -corner_avoidance 2
}
save_stage 2_4_pins
