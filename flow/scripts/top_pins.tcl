source [file join [file dirname [info script]] floorplan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set track 0.048
set track_offset 0.012

proc on_track {x track offset} {
  return [expr {$offset + round(($x - $offset) / $track) * $track}]
}

set placed {}

# SOUTH EDGE, LINK PORTS UNDER THEIR PARTITION PINS
# A port whose net reaches a partition pin takes that pin's x, which is on
# the same M5 track, so the wire between them is straight.
set order_file [file normalize [file join [file dirname [info script]] ../../build/flow/pin_order.txt]]
set channel [open $order_file r]
set order {}
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3} {
    lappend order $line
  }
}
close $channel

set column {}
set partition_x {}
foreach entry $order {
  lassign $entry name direction group
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 951 "top_pins: $name of the pin order is no port of ampdu_top"
  }
  set x ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ampdu_link"} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {$x eq ""} {
    lappend column $name
  } else {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    lappend placed $name
    lappend partition_x $x
  }
}

# The descriptor input and anything else on the south edge that no partition
# takes fills the west column, ahead of the first partition pin.
set west_limit [expr {[tcl::mathfunc::min {*}$partition_x] - 2.0}]
set count [llength $column]
set pitch [expr {floor(($west_limit - 2.0) / $count / $track) * $track}]
if {$pitch < 2 * $track} {
  utl::error FLW 952 "top_pins: $count column pins do not fit west of x = $west_limit um"
}
set pitch [expr {min($pitch, 3 * $track)}]
set x [on_track [expr {$west_limit - $pitch * $count}] $track $track_offset]
foreach name $column {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  lappend placed $name
  set x [expr {$x + $pitch}]
}
puts [format "top_pins: %d south pins, %d of them in the west column at %.3f um" \
  [llength $placed] $count $pitch]

# WEST EDGE, CLOCKS, RESETS, TEST AND APB
# They enter in the north strip, beside the APB registers and the west end
# of the units, from the north edge down.
set west {clk pclk rst_n presetn scan_en test_mode}
foreach name [ports_in_order $block] {
  if {[string match apb_* $name]} {
    lappend west $name
  }
}
lappend west irq
set pitch [expr {4 * $track}]
set y [on_track [expr {$die_height - 4.0}] $track $track_offset]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  lappend placed $name
  set y [expr {$y - $pitch}]
}
puts [format "top_pins: %d west pins down to y = %.2f um" [llength $west] $y]

# NORTH EDGE, SCAN PORTS
# Scan ports of a partition stand straight above its own scan pins. The
# top's own ports are spread over the width in bit order, as its chains
# are cut into columns from west to east.
set own {}
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
  set pair [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
  set above {}
  foreach name $pair {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ampdu_link"} {
        set box [$iterm getBBox]
        lappend above [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {[llength $above] == 2} {
    foreach name $pair x $above {
      place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
      lappend placed $name
    }
  } else {
    lappend own $bit
  }
}
set pitch [expr {$die_width / [llength $own]}]
set x [expr {$pitch / 2.0}]
foreach bit $own {
  foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] offset {0 0.192} {
    place_pin -pin_name $name -layer M5 -location [list [on_track [expr {$x + $offset}] $track $track_offset] $die_height] \
      -force_to_die_boundary
    lappend placed $name
  }
  set x [expr {$x + $pitch}]
}

# NOTHING LEFT UNPLACED
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    utl::error FLW 953 "top_pins: port [$bterm getName] has no edge"
  }
}
