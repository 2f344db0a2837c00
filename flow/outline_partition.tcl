# Partition outline and SRAM placement

# Add up the cell area with every flop at the size of its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the utilization target and the shared height
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]

# Keep the outline of the RTL freeze where the settings give it
# A later change of synthesis moves the cell area a little, and the outline
# must not grow past the area that the hand-off promised.
if {[info exists frozen_core_width]} {
  puts [format "floorplan: the target gives a core %.3f um wide, the frozen outline %.3f um" $core_width $frozen_core_width]
  set core_width $frozen_core_width
}
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the SRAMs in columns from the north edge of the core
# A column takes the SRAMs that match its pattern and are not placed yet, up
# to its count where it gives one, in R0 (pins on the west edge) or MY (pins
# on the east edge). Its left edge is a share of the core width, or the
# column stands flush with the west or east edge of the core. The origin sits on a multiple of 2.16 um in y, so that
# rows and the SRAM's M4 pins both fall on their tracks.
set core_top [expr {$core_margin + $core_height}]
foreach column $macro_columns {
  lassign $column pattern share count orient
  if {$orient eq ""} {
    set orient R0
  }
  set width [expr {double([[$db findMaster [lindex $sram_masters 0]] getWidth]) / $dbu}]
  switch -- $share {
    west { set x [expr {ceil($core_margin / 0.432) * 0.432}] }
    east { set x [expr {floor(($core_margin + $core_width - $width) / 0.432) * 0.432}] }
    default { set x [expr {round(($core_margin + $share * $core_width) / 0.432) * 0.432}] }
  }
  set top [expr {$core_top - $macro_halo}]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [string match $pattern [$inst getName]]} {
      lappend members [$inst getName]
    }
  }
  set members [lsort -dictionary $members]
  if {$count ne ""} {
    set members [lrange $members 0 [expr {$count - 1}]]
  }
  foreach name $members {
    set inst [$block findInst $name]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {floor(($top - $height) / 2.16) * 2.16}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set top [expr {$y - 2 * $macro_halo}]
  }
}

# Check that every SRAM found a column
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: [$inst getName] matches no SRAM column"
  }
}

# Keep cells out of each halo, and keep the pin channel of each SRAM for buffers only
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set channel [expr {round($macro_channel * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  if {[$inst getOrient] eq "MY"} {
    set soft [odb::dbBlockage_create $block [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo + $channel}] [expr {[$box yMax] + $halo}]]
  } else {
    set soft [odb::dbBlockage_create $block [expr {[$box xMin] - $halo - $channel}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }
  $soft setSoft
}
