source [file join [file dirname [info script]] floorplan_common.tcl]

# CELL LIST
# The floorplan step repairs timing, threshold swaps included, before the
# stock flow bars any cell, so the approved list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)

# FROZEN OUTLINE
# The outline is fixed in the level's config.mk. It is not sized from the
# synthesized area, so a netlist that has grown shows up as utilization.
foreach name {DIE_AREA CORE_AREA} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 900 "outline: $name is not set; the frozen outline belongs in the level's config.mk"
  }
}
lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

proc on_grid {value grid} {
  return [expr {abs($value / $grid - round($value / $grid)) < 1e-6}]
}

if {![on_grid $die_width $::floorplan_x_grid] || ![on_grid $die_height $::floorplan_row]} {
  utl::error FLW 902 [format "outline: die %.3f x %.3f um is off the %.3f um x grid or the %.3f um rows" \
    $die_width $die_height $::floorplan_x_grid $::floorplan_row]
}
foreach {name value} [list west [expr {$core_lx - $die_lx}] south [expr {$core_ly - $die_ly}] \
    east [expr {$die_ux - $core_ux}] north [expr {$die_uy - $core_uy}]] {
  if {$value < $::floorplan_margin - 1e-6} {
    utl::error FLW 903 [format "outline: %s core margin %.3f um is under %.3f um" $name $value $::floorplan_margin]
  }
}

# MEASURED AREAS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_heights {}
set link_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    lappend macro_heights $height
    if {[$master getName] eq "ampdu_link"} {
      set link_master $master
    }
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "outline: synthesized cells %.1f um2, macros %.1f um2, %.1f%% of the core before growth" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

if {$::env(DESIGN_NAME) eq "ampdu_link"} {

  # SRAM COLUMN ON THE WEST EDGE
  set column [expr {-$::link_macro_gap}]
  foreach height $macro_heights {
    set column [expr {$column + $height + $::link_macro_gap}]
  }
  if {$column > $core_height + 1e-6} {
    utl::error FLW 904 [format "outline: the SRAM column, %.2f um, is taller than the core, %.2f um" $column $core_height]
  }
  puts [format "outline: SRAM column %.2f um of %.2f um" $column $core_height]

} else {

  # PARTITION ROW AND NORTH STRIP
  if {$link_master eq ""} {
    utl::error FLW 901 "outline: no ampdu_link block in the top netlist"
  }
  set link_width [expr {double([$link_master getWidth]) / $dbu}]
  set link_height [expr {double([$link_master getHeight]) / $dbu}]
  set row_x [snap_up [expr {$core_lx + $::top_column}] $::floorplan_x_grid]
  set row_end [expr {$row_x + 4 * $link_width + 3 * $::top_channel}]
  if {$row_end > $core_ux + 1e-6} {
    utl::error FLW 905 [format "outline: the partition row ends at %.3f um, past the core's east edge at %.3f um" \
      $row_end $core_ux]
  }
  set strip [expr {$core_uy - $core_ly - $::top_port_rows - $link_height}]
  if {$strip < $::top_strip - 1e-6} {
    utl::error FLW 906 [format "outline: the north strip, %.2f um, is under %.2f um" $strip $::top_strip]
  }
  set aspect [expr {$die_width / $die_height}]
  if {$aspect < $::top_aspect_min || $aspect > $::top_aspect_max} {
    utl::error FLW 907 [format "outline: aspect %.3f is outside %.1f to %.1f" $aspect $::top_aspect_min $::top_aspect_max]
  }
  puts [format "outline: partition %.3f x %.3f um, row %.3f to %.3f um, north strip %.2f um, aspect %.3f" \
    $link_width $link_height $row_x $row_end $strip $aspect]
}
