source [file join [file dirname [info script]] floorplan_common.tcl]

# CELL LIST
# The floorplan step repairs timing, threshold swaps included, before the
# stock flow bars any cell, so the approved list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)

# A frozen outline, given as DIE_AREA and CORE_AREA, is taken as it is.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  puts "outline: fixed, die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::floorplan_margin

# MEASURED AREAS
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
puts [format "outline: synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

if {$::env(DESIGN_NAME) eq "ampdu_link"} {

  # PARTITION CORE FROM AREA
  set core_area [expr {($::link_growth * $cell_area + $macro_area) / $::link_utilization}]
  set core_width [expr {sqrt($core_area / $::link_aspect)}]
  set core_height [expr {$core_width * $::link_aspect}]

  # The SRAM column on the west edge sets the least height.
  set column 0.0
  foreach height $macro_heights {
    set column [expr {$column + $height + $::link_macro_gap}]
  }
  if {$core_height < $column} {
    puts [format "outline: core height %.2f raised to the SRAM column, %.2f um" $core_height $column]
    set core_height $column
    set core_width [expr {max($core_width, $core_area / $core_height)}]
  }

  set die_width [snap_up [expr {$core_width + 2 * $margin}] $::floorplan_x_grid]
  set die_height [snap_up [expr {$core_height + 2 * $margin}] $::floorplan_row]

} else {

  # TOP FROM THE PARTITION ROW
  if {$link_master eq ""} {
    utl::error FLW 901 "outline: no ampdu_link block in the top netlist"
  }
  set link_width [expr {double([$link_master getWidth]) / $dbu}]
  set link_height [expr {double([$link_master getHeight]) / $dbu}]
  set row_width [expr {4 * $link_width + 3 * $::top_channel}]
  set row_x [snap_up [expr {$margin + $::top_column}] $::floorplan_x_grid]
  set die_width [snap_up [expr {$row_x + $row_width + $margin}] $::floorplan_x_grid]
  set die_height [expr {max(2 * $margin + $::top_port_rows + $link_height + $::top_strip, $die_width / $::top_aspect)}]
  set die_height [snap_up $die_height $::floorplan_row]
  puts [format "outline: partition %.3f x %.3f um, north strip %.2f um" \
    $link_width $link_height [expr {$die_height - 2 * $margin - $::top_port_rows - $link_height}]]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
