source [file join [file dirname [info script]] floorplan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# SRAMS BY QUERY
# Link state is reached over cfg from the north edge, so it heads the column.
set link_state {}
set slots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fakeram7_128x64 { lappend link_state [$inst getName] }
    fakeram_256x64 { lappend slots [$inst getName] }
  }
}
set column [concat [lsort $link_state] [lsort $slots]]
if {[llength $link_state] != 1 || [llength $slots] != 2} {
  utl::error FLW 921 "link_macros: expected one 128x64 and two 256x64 SRAMs, found $column"
}

# WEST COLUMN, PINS FACING EAST
# Mirrored about the y axis, the pins that lie on the west side of the macro
# face the logic. The y positions keep the M4 pins on tracks (2.16 um grid).
set grid 2.16
set top $core_uy
foreach name $column {
  set inst [$block findInst $name]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {floor(($top - $height) / $grid + 1e-6) * $grid}]
  place_macro -macro_name $name -location [list $core_lx $y] -orientation MY -exact
  set top [expr {$y - $::link_macro_gap}]
}
