set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# BUMPS AS SOURCE POINTS
# Bumps stand at a 40 um pitch, VDD and VSS alternating like a chessboard,
# each on a pad of 16 um. The array is centred on the die with an even
# number of columns, so that every row holds as many VDD as VSS bumps and
# no pad overhangs the die edge. A bump feeds the M9 straps of its net that
# lie under its pad, so each such strap gets three source points across the
# pad. The points go to a TOML fragment for the sign-off power settings.
set pitch 40.0
set pad 16.0

set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      dict lappend straps $net_name [list $x [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set columns [expr {$columns - $columns % 2}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set x_first [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
set y_first [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]

set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
set missing {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$y_first + $row * $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_first + $column * $pitch}]
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set found 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_x y_low y_high
      if {abs($strap_x - $x) > $pad / 2.0} {
        continue
      }
      foreach dy {-6.0 0.0 6.0} {
        set point_y [expr {$y + $dy}]
        if {$point_y >= $y_low && $point_y <= $y_high} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          set found 1
        }
      }
    }
    if {$found} {
      dict incr bumps $net_name
    } else {
      lappend missing [format "%s bump at (%.1f, %.1f)" $net_name $x $y]
    }
  }
}

# A bump that meets no strap of its net would drop out of the analysis
# unseen, and its rail would be judged with fewer bumps than the other.
if {[llength $missing]} {
  utl::error FLW 985 "top_bumps: [llength $missing] bumps meet no M9 strap of their net: [join $missing {, }]"
}
if {[dict get $bumps VDD] != [dict get $bumps VSS]} {
  utl::error FLW 986 "top_bumps: [dict get $bumps VDD] VDD against [dict get $bumps VSS] VSS bumps"
}

set out_file [file join $::env(RESULTS_DIR) power_sources.toml]
set channel [open $out_file w]
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $channel
puts "top_bumps: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, [llength [dict get $points VDD]] and [llength [dict get $points VSS]] source points, in $out_file"
