# Top outline and partition placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Add up the top's own cell area with every flop at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Measure the row of partitions
set row_width 0.0
set row_height 0.0
foreach name $partition_row {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no partition $name"
  }
  set master [$inst getMaster]
  set row_width [expr {$row_width + double([$master getWidth]) / $dbu}]
  set row_height [expr {max($row_height, double([$master getHeight]) / $dbu)}]
}

# Size the west column for the top's own cells, then the core around the row
# Partition corners go on a grid of 1.728 um in x and 8.64 um in y, where the
# M4 to M7 tracks and the rows of both levels meet, so channels can grow by up
# to one step.
set grid_x 1.728
set grid_y 8.64
set west_width [expr {ceil($cell_area / $utilization / $row_height / 0.432) * 0.432}]
set row_x [expr {ceil(($core_margin + $west_width + $channel) / $grid_x) * $grid_x}]
set row_y [expr {ceil(($core_margin + $spine_height) / $grid_y) * $grid_y}]
set pitches [lmap name $partition_row {
  expr {ceil((double([[[$block findInst $name] getMaster] getWidth]) / $dbu + $channel) / $grid_x) * $grid_x}
}]
set east_edge [expr {$row_x + [tcl::mathop::+ {*}$pitches] - $channel + $east_width}]
set core_width [expr {ceil(($east_edge - $core_margin) / 0.432) * 0.432}]
set core_height [expr {ceil(($row_y - $core_margin + $row_height + $north_height) / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: top cells %.1f um2, west column %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $cell_area $west_width $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions west to east above the spine, all in R0
set x $row_x
foreach name $partition_row pitch $pitches {
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0
  set x [expr {$x + $pitch}]
}

# Keep cells out of each halo
foreach name $partition_row {
  set box [[$block findInst $name] getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
