source [file join [file dirname [info script]] floorplan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc size_um {inst dbu} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# PARTITIONS BY LINK
# The link number of an instance is that of the top port on its mpdu_valid net.
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ampdu_link"} {
    continue
  }
  set net [[$inst findITerm mpdu_valid] getNet]
  set link ""
  foreach bterm [$net getBTerms] {
    regexp {^mpdu([0-9])_valid$} [$bterm getName] -> link
  }
  if {$link eq ""} {
    utl::error FLW 931 "top_macros: [$inst getName] drives no mpduK_valid port"
  }
  dict set links $link $inst
}
if {[dict size $links] != 4} {
  utl::error FLW 932 "top_macros: expected four partitions, found [dict size $links]"
}

# SOUTH ROW, LINK 0 WEST
lassign [size_um [dict get $links 0] $dbu] link_width link_height
set x [snap_up [expr {$core_lx + $::top_column}] $::floorplan_x_grid]
foreach link [lsort -integer [dict keys $links]] {
  set inst [dict get $links $link]
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation R0 -exact
  set x [expr {$x + $link_width + $::top_channel}]
}

# SRAMS BY QUERY
set banks {}
set upright {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks [$inst getName] }
    fakeram7_128x64 { lappend upright [list 0 [$inst getName]] }
    fakeram_256x64 { lappend upright [list 1 [$inst getName]] }
  }
}
if {[llength $banks] != 4 || [llength $upright] != 2} {
  utl::error FLW 933 "top_macros: expected four banks and two other SRAMs, found $banks $upright"
}

# SEQUENCE AND RETRY SRAMS, UPRIGHT AT THE WEST END
# Their pins face west, so a gap of 10 um is left for buffers and wires.
set grid 2.16
set gap 2.16
set x [snap_up [expr {$core_lx + 10.0}] $::floorplan_x_grid]
foreach entry [lsort -index 0 -integer $upright] {
  set inst [$block findInst [lindex $entry 1]]
  lassign [size_um $inst $dbu] width height
  set y [expr {floor(($core_uy - $height) / $grid + 1e-6) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set x [snap_up [expr {$x + $width + $gap}] $::floorplan_x_grid]
}

# BANKS TURNED R90 ALONG THE NORTH EDGE, PINS FACING SOUTH
# Turned counterclockwise, the pin edge of a bank becomes its south edge.
lassign [size_um [$block findInst [lindex $banks 0]] $dbu] bank_width bank_height
set bank_pitch [snap_up [expr {$bank_height + $gap}] $::floorplan_x_grid]
set x_east [expr {$core_ux - 4 * $bank_pitch + $gap}]
if {$x_east < $x} {
  utl::error FLW 934 [format "top_macros: the bank row needs %.1f um more of the north edge" [expr {$x - $x_east}]]
}
set x [snap_up $x_east $::floorplan_x_grid]
set y [expr {floor(($core_uy - $bank_width) / $grid + 1e-6) * $grid}]
foreach name [lsort $banks] {
  place_macro -macro_name $name -location [list $x $y] -orientation R90 -exact
  set x [expr {$x + $bank_pitch}]
}
