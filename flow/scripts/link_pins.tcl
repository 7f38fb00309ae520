source [file join [file dirname [info script]] floorplan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# M5 tracks: x = 0.012 + n * 0.048 um from the die origin
set layer M5
set track 0.048
set track_offset 0.012

# Spread a list of ports evenly along a horizontal edge, on M5 tracks.
proc place_row {ports y width layer track offset} {
  set count [llength $ports]
  set pitch [expr {floor(($width - 4.0) / $count / $track) * $track}]
  if {$pitch < 2 * $track} {
    utl::error FLW 941 "link_pins: $count pins do not fit on an edge of $width um"
  }
  set span [expr {$pitch * ($count - 1)}]
  set x [expr {$offset + round((($width - $span) / 2.0 - $offset) / $track) * $track}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $pitch
}

# SOUTH EDGE FROM THE PIN ORDER
# The partition takes link 0's part of the top's order, so that each pin
# stands straight above its top port in every copy.
set order_file [file normalize [file join [file dirname [info script]] ../../build/flow/pin_order.txt]]
set channel [open $order_file r]
set south {}
foreach line [split [read $channel] "\n"] {
  lassign $line name direction group
  if {$group eq "mpdu0" || $group eq "ba0"} {
    lappend south [regsub {^(mpdu|ba)0_} $name {\1_}]
  }
}
close $channel

set bits [ports_in_order $block]
foreach name $south {
  if {[lsearch -exact $bits $name] < 0} {
    utl::error FLW 942 "link_pins: $name of the pin order is no port of ampdu_link"
  }
}
set pitch [place_row $south 0.0 $die_width $layer $track $track_offset]
puts [format "link_pins: %d south pins at a pitch of %.3f um" [llength $south] $pitch]

# NORTH EDGE TOWARD THE TOP
# Every other port in declaration order, with clk moved to the middle of the
# edge so that the top's tree reaches it from either side.
set north {}
foreach name $bits {
  if {[lsearch -exact $south $name] < 0 && $name ne "clk"} {
    lappend north $name
  }
}
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle clk]
set pitch [place_row $north $die_height $die_width $layer $track $track_offset]
puts [format "link_pins: %d north pins at a pitch of %.3f um" [llength $north] $pitch]
