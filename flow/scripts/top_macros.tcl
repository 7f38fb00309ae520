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
# The partitions stand a few rows above the south edge of the core. Each
# link port then gets its buffer in those rows, straight under its
# partition pin, where a buffer in the channels beside the partitions would
# run its wires along the die edge.
lassign [size_um [dict get $links 0] $dbu] link_width link_height
set x [snap_up [expr {$core_lx + $::top_column}] $::floorplan_x_grid]
set link_y [expr {$core_ly + $::top_port_rows}]
set link_x {}
foreach link [lsort -integer [dict keys $links]] {
  set inst [dict get $links $link]
  place_macro -macro_name [$inst getName] -location [list $x $link_y] -orientation R0 -exact
  lappend link_x $x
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

# SEQUENCE AND RETRY SRAMS, UPRIGHT IN THE MIDDLE
# With the banks upright in pairs, the middle of the north edge is free, so
# these two stand back to back over the channel between links 1 and 2, the
# sequence SRAM with its pins west and the retry SRAM mirrored with its pins
# east. Each unit then sits beside its own pins, near the crossbar.
set grid 2.16
set gap 2.16
lassign [size_um [$block findInst [lindex [lindex $upright 0] 1]] $dbu] upright_width upright_height
set middle [expr {[lindex $link_x 1] + $link_width + $::top_channel / 2.0}]
set x [snap_up [expr {$middle - $upright_width - $gap / 2.0}] $::floorplan_x_grid]
foreach entry [lsort -index 0 -integer $upright] orientation {R0 MY} {
  set inst [$block findInst [lindex $entry 1]]
  lassign [size_um $inst $dbu] width height
  set y [expr {floor(($core_uy - $height) / $grid + 1e-6) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set x [snap_up [expr {$x + $width + $gap}] $::floorplan_x_grid]
}

# BANKS IN TWO FACING PAIRS ALONG THE NORTH EDGE
# Turned R90, the banks' pins could not be reached without shorts to their
# M4 obstruction, so they stand upright. In each pair the west bank is
# mirrored, and the pins of the two face each other across a channel that
# holds their merge stages and hold buffers. Each pair stands over the
# channel between two partitions, banks 0 and 1 over links 0 and 1.
lassign [size_um [$block findInst [lindex $banks 0]] $dbu] bank_width bank_height
set pair_channel 20.0
set pair_width [expr {2 * $bank_width + $pair_channel}]
set y [expr {floor(($core_uy - $bank_height) / $grid + 1e-6) * $grid}]
set banks [lsort $banks]
foreach pair {0 1} {
  set west_link [expr {2 * $pair}]
  set middle [expr {[lindex $link_x $west_link] + $link_width + $::top_channel / 2.0}]
  set x [snap_up [expr {$middle - $pair_width / 2.0}] $::floorplan_x_grid]
  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $x $y] -orientation MY -exact
  set x [snap_up [expr {$x + $bank_width + $pair_channel}] $::floorplan_x_grid]
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $x $y] -orientation R0 -exact
}
