foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {$level ni {ampdu_link ampdu_top}} {
  puts "check_floorplan: FAIL level: $level is neither ampdu_link nor ampdu_top"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report_result {name faults detail} {
  if {[llength $faults] > 0} {
    puts "check_floorplan: FAIL $name: $detail, [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    if {[llength $faults] > 20} {
      puts "  ... [expr {[llength $faults] - 20}] more"
    }
    incr ::failures
  } else {
    puts "check_floorplan: pass $name: $detail"
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# FLOW SETTINGS
set settings {}
set channel [open $::env(FLOW_CONFIG) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

proc setting {name} {
  if {[dict exists $::settings $name]} {
    return [dict get $::settings $name]
  }
  return ""
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc masters_of {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# OUTLINE
# The die stands on the 0.432 um x grid and on whole rows. The top is about 2:1, held between 1.9
# and 2.1.
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
set faults {}
foreach {name value grid} [list width $die_width 0.432 height $die_height 0.27] {
  if {abs($value / $grid - round($value / $grid)) > 1e-6} {
    lappend faults [format "die %s %.3f um is off the %.3f um grid" $name $value $grid]
  }
}
if {$level eq "ampdu_top" && ($aspect < 1.9 || $aspect > 2.1)} {
  lappend faults [format "aspect %.3f is outside 1.9 to 2.1" $aspect]
}
report_result outline $faults [format "die %.3f x %.3f um, %.0f um2, aspect %.3f" $die_width $die_height \
  [expr {$die_width * $die_height}] $aspect]

# UTILIZATION
# Cells, taps and macros over the core. Fill and decap do not count. The partition's target is the
# specification's 54%, held between 53% and 55% once routed, since repair and hold buffers move it
# by up to a point; a placed partition is held to the ceiling alone. The top has no target of its own.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNATIE} || [string match FILLER* $name] \
      || [string match DECAP* $name]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set faults {}
if {$level eq "ampdu_link" && $utilization > 55.0} {
  lappend faults [format "%.2f%% is over 55%%" $utilization]
}
if {$level eq "ampdu_link" && $routed && $utilization < 53.0} {
  lappend faults [format "%.2f%% is under 53%%" $utilization]
}
report_result utilization $faults [format "%.2f%% of a core of %.0f um2, %s" $utilization \
  [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}] [expr {$routed ? "routed" : "not routed"}]]

# CHANNELS
# Plain channels between neighbouring partitions are at most 12 um wide.
if {$level eq "ampdu_top"} {
  set row {}
  foreach inst [masters_of ampdu_link] {
    lappend row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
  }
  set row [lsort -integer -index 0 $row]
  set faults {}
  set widest 0.0
  for {set index 1} {$index < [llength $row]} {incr index} {
    set gap [expr {double([lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]) / $dbu}]
    set widest [expr {max($widest, $gap)}]
    if {$gap > 12.0 || $gap < 0.0} {
      lappend faults [format "%.3f um between %s and %s" $gap [lindex $row [expr {$index - 1}] 2] [lindex $row $index 2]]
    }
  }
  report_result channels $faults [format "%d partitions, widest channel %.3f um" [llength $row] $widest]
}

# KEEP-OUTS
# The flow cuts the rows around each macro by its halo, so no cell may stand inside that margin.
set faults {}
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set place_halo [setting MACRO_PLACE_HALO]
foreach {name value} [list MACRO_ROWS_HALO_X $halo_x MACRO_ROWS_HALO_Y $halo_y MACRO_PLACE_HALO $place_halo] {
  set positive [expr {[llength $value] > 0}]
  foreach number $value {
    if {![string is double -strict $number] || $number <= 0} {
      set positive 0
    }
  }
  if {!$positive} {
    lappend faults "$name is not a positive keep-out in the flow's config ('$value')"
  }
}
if {[llength $faults] == 0} {
  set margin_x [expr {round($halo_x * $dbu)}]
  set margin_y [expr {round($halo_y * $dbu)}]
  foreach macro $macros {
    set box [$macro getBBox]
    set x_low [expr {[$box xMin] - $margin_x}]
    set x_high [expr {[$box xMax] + $margin_x}]
    set y_low [expr {[$box yMin] - $margin_y}]
    set y_high [expr {[$box yMax] + $margin_y}]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMin] < $x_high && [$cell xMax] > $x_low && [$cell yMin] < $y_high && [$cell yMax] > $y_low} {
        lappend faults "[$inst getName] at ([um [$cell xMin]], [um [$cell yMin]]) is inside the keep-out of [$macro getName]"
      }
    }
  }
}
report_result keep-outs $faults "[llength $macros] macros, rows cut by $halo_x x $halo_y um, placement halo $place_halo um"

# PIN SIDES
proc side_of {bterm} {
  set die $::die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      return inside
    }
  }
  return unplaced
}

proc planned_side {level name} {
  if {$level eq "ampdu_link"} {
    if {[string match mpdu_* $name] || [string match ba_* $name]} {
      return south
    }
    return north
  }
  if {[regexp {^(qm_desc_|mpdu[0-9]_|ba[0-9]_)} $name]} {
    return south
  }
  if {[regexp {^scan_(in|out)\[} $name]} {
    return north
  }
  if {[regexp {^(apb_[a-z]+|irq|clk|pclk|rst_n|presetn|scan_en|test_mode)(\[[0-9]+\])?$} $name]} {
    return west
  }
  return none
}

set faults {}
set counts {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [side_of $bterm]
  set planned [planned_side $level $name]
  dict incr counts $side
  if {$side ne $planned} {
    lappend faults "$name is on the $side side, planned $planned"
  }
}

# South pins follow the MAC datapath's order from west to east. The partition takes link 0's part.
set order {}
set channel [open $::env(PIN_ORDER) r]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line name direction group
  if {$level eq "ampdu_top"} {
    lappend order $name
  } elseif {$group in {mpdu0 ba0}} {
    lappend order [regsub {^(mpdu|ba)0_} $name {\1_}]
  }
}
close $channel
set previous ""
set previous_x ""
foreach name $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend faults "$name of the pin order is no port"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$previous_x ne "" && $x <= $previous_x} {
    lappend faults "$name at x = [um $x] is not east of $previous at [um $previous_x]"
  }
  set previous $name
  set previous_x $x
}
report_result pins $faults "$counts, [llength $order] south pins in order"

# PINS ON TRACK
# Pins on the south and north edges stand on a vertical track of their layer, and pins on the west
# edge on a horizontal one. At the top, so does every pin of each placed partition, so that the
# partition's pins and the top ports under them share a track.
proc track_set {layer_name direction} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  set positions {}
  foreach value [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    dict set positions $value 1
  }
  return $positions
}
set tracks {}
proc on_track {layer_name direction value} {
  set key "$layer_name $direction"
  if {![dict exists $::tracks $key]} {
    dict set ::tracks $key [track_set $layer_name $direction]
  }
  return [dict exists [dict get $::tracks $key] $value]
}

set faults {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side [side_of $bterm]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {$side in {south north}} {
        set value [expr {([$box xMin] + [$box xMax]) / 2}]
        set direction x
      } else {
        set value [expr {([$box yMin] + [$box yMax]) / 2}]
        set direction y
      }
      incr checked
      if {![on_track $layer_name $direction $value]} {
        lappend faults "[$bterm getName] on $layer_name at $direction = [um $value] is off track"
      }
    }
  }
}
foreach inst [masters_of ampdu_link] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set box [$iterm getBBox]
    set value [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach layer_name [lsort -unique $layers] {
      incr checked
      if {![on_track $layer_name x $value]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on $layer_name at x = [um $value] is off the top's track"
      }
    }
  }
}
report_result pin-tracks $faults "$checked pin shapes on their layer's tracks"

# MACRO ORIENTATION
# Partition: the three SRAMs in a column on the west edge of the core, mirrored (MY) so that their pins
# face the logic, link state at the head. Top: partitions R0 in a row on the south edge, link 0 west;
# banks in two facing pairs, MY then R0, and the sequence (R0) and retry (MY) SRAMs back to back, all
# along the north edge.
set faults {}
if {$level eq "ampdu_link"} {
  set srams [masters_of fakeram*]
  if {[llength $srams] != 3} {
    lappend faults "[llength $srams] SRAMs, planned 3"
  }
  foreach inst $srams {
    if {[$inst getOrient] ne "MY"} {
      lappend faults "[$inst getName] is [$inst getOrient], planned MY"
    }
    if {[[$inst getBBox] xMin] != [$core xMin]} {
      lappend faults "[$inst getName] at x = [um [[$inst getBBox] xMin]] is off the west edge of the core"
    }
  }
  set column [lsort -integer -decreasing -index 0 [lmap inst $srams {list [[$inst getBBox] yMin] $inst}]]
  set head [lindex $column 0 1]
  if {$head ne "" && [[$head getMaster] getName] ne "fakeram7_128x64"} {
    lappend faults "[$head getName] heads the column, planned the link state SRAM"
  }
} else {
  set links {}
  foreach inst [masters_of ampdu_link] {
    # The port buffer under the pin and any hold buffers stand between the partition and the top port.
    set link ""
    set net [[$inst findITerm mpdu_valid] getNet]
    for {set hop 0} {$hop < 16 && $net ne "NULL" && $link eq ""} {incr hop} {
      foreach bterm [$net getBTerms] {
        regexp {^mpdu([0-9])_valid$} [$bterm getName] -> link
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [$output getNet]
          }
        }
      }
      set net $next
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] is [$inst getOrient], planned R0"
    }
    # Four rows of port buffers (3.24 um) may stand between a partition and the core's south edge.
    set rise [expr {double([[$inst getBBox] yMin] - [$core yMin]) / $dbu}]
    if {$rise < 0 || $rise > 3.24 + 1e-6} {
      lappend faults [format "%s stands %.3f um above the south edge of the core, planned at most 3.24" [$inst getName] $rise]
    }
    lappend links [list [[$inst getBBox] xMin] $link [$inst getName]]
  }
  set expected 0
  foreach entry [lsort -integer -index 0 $links] {
    if {[lindex $entry 1] ne $expected} {
      lappend faults "[lindex $entry 2] (link [lindex $entry 1]) is partition $expected from the west"
    }
    incr expected
  }
  if {[llength $links] != 4} {
    lappend faults "[llength $links] partitions, planned 4"
  }

  set row_grid [expr {round(2.16 * $dbu)}]
  set banks [lsort -integer -index 0 [lmap inst [masters_of fakeram_256x128] {list [[$inst getBBox] xMin] $inst}]]
  if {[llength $banks] != 4} {
    lappend faults "[llength $banks] banks, planned 4"
  }
  foreach entry $banks planned {MY R0 MY R0} {
    set inst [lindex $entry 1]
    if {$inst ne "" && [$inst getOrient] ne $planned} {
      lappend faults "[$inst getName] is [$inst getOrient], planned $planned in its pair"
    }
  }
  set upright [lsort -integer -index 0 [lmap inst [concat [masters_of fakeram7_128x64] [masters_of fakeram_256x64]] \
    {list [[$inst getBBox] xMin] $inst}]]
  foreach entry $upright planned_master {fakeram7_128x64 fakeram_256x64} planned {R0 MY} {
    set inst [lindex $entry 1]
    if {$inst eq ""} {
      lappend faults "no $planned_master"
      continue
    }
    if {[[$inst getMaster] getName] ne $planned_master || [$inst getOrient] ne $planned} {
      lappend faults "[$inst getName] ([[$inst getMaster] getName], [$inst getOrient]), planned $planned_master $planned from the west"
    }
  }
  foreach entry [concat $banks $upright] {
    set inst [lindex $entry 1]
    if {[$core yMax] - [[$inst getBBox] yMax] >= $row_grid} {
      lappend faults "[$inst getName] stands [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] um below the north edge of the core"
    }
  }
}
report_result macros $faults "[llength $macros] macros"

# SCAN CHAINS
# Each chain runs from a scan input through scan flops alone to a scan output, on one clock. Buffers
# and inverters may stand between its flops. At the top a chain may pass through a partition, whose
# own chains are checked at its level.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The chain stops reached from a net through buffers: scan inputs of flops, scan pins of partitions
# and scan output ports.
proc chain_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend stops [list block $inst $bit]
      } elseif {[is_buffer $inst]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $stops
}

# Clock port of a clock pin, back through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[is_buffer $driver]} {
      set iterm ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
    } else {
      return "[$driver getName] ([[$driver getMaster] getName])"
    }
    if {$iterm eq "" || $iterm eq "NULL"} {
      return none
    }
  }
  return none
}

set faults {}
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    lappend plain_flops [$inst getName]
  }
}
foreach name [lrange $plain_flops 0 9] {
  lappend faults "$name is a sequential cell without scan"
}

set own_chains {}
set through_partitions 0
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set members {}
  set clocks {}
  set partitions 0
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set stops [chain_stops $net]
    if {[llength $stops] != 1} {
      set end "[llength $stops] next stops after [llength $members] flops"
      break
    }
    lassign [lindex $stops 0] kind target extra
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind eq "block"} {
      incr partitions
      set net [[$target findITerm "scan_out\[$extra\]"] getNet]
      continue
    }
    set name [$target getName]
    if {[dict get $scan_flops $name] > 0} {
      set end "a loop at $name"
      break
    }
    dict incr scan_flops $name
    lappend members $target
    dict set clocks [clock_port [$target findITerm CLK]] 1
    set net [output_net $target]
  }
  if {![string match {scan_out\[*\]} $end]} {
    lappend faults "scan_in\[$bit\] does not reach a scan output: $end"
    continue
  }
  if {$partitions > 0 && [llength $members] == 0} {
    incr through_partitions
    continue
  }
  if {$partitions > 0} {
    lappend faults "scan_in\[$bit\] mixes a partition with [llength $members] flops of this level"
  }
  if {[dict size $clocks] != 1} {
    lappend faults "scan_in\[$bit\] to $end mixes clocks: [dict keys $clocks]"
  }
  set last [[lindex $members end] getName]
  if {[regexp {^(.*)stage1(\$.*)?$} $last -> prefix suffix] && [$block findInst "${prefix}stage2$suffix"] ne "NULL"} {
    lappend faults "scan_in\[$bit\] ends on the synchronizer stage $last"
  }
  lappend own_chains [list [lindex [dict keys $clocks] 0] [llength $members]]
}

set unstitched 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr unstitched
    if {$unstitched <= 10} {
      lappend faults "$name is on no chain"
    }
  }
}

# Planned chains: four per partition in clk; at the top three in clk and one in pclk of its own, and
# four through each partition.
set per_clock {}
foreach chain $own_chains {
  dict incr per_clock [lindex $chain 0]
}
if {$level eq "ampdu_link"} {
  set planned_chains {clk 4}
  set planned_through 0
} else {
  set planned_chains {clk 3 pclk 1}
  set planned_through 16
}
if {[lsort -stride 2 $per_clock] ne [lsort -stride 2 $planned_chains]} {
  lappend faults "chains per clock $per_clock, planned $planned_chains"
}
if {$through_partitions != $planned_through} {
  lappend faults "$through_partitions chains through partitions, planned $planned_through"
}

# scan_en reaches every scan flop and clock gate through buffers alone.
set scan_enable [[$block findBTerm scan_en] getNet]
set reached {}
set pending [list $scan_enable]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [output_net $inst]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict set reached [$inst getName] 1
    }
  }
}
set missed 0
foreach inst $cells {
  if {([is_scan_flop $inst] || [string match ICG* [[$inst getMaster] getName]]) && ![dict exists $reached [$inst getName]]} {
    incr missed
    if {$missed <= 10} {
      lappend faults "[$inst getName] takes SE from elsewhere than scan_en"
    }
  }
}
report_result scan $faults [format "%d chains of %s flops (%s), %d through partitions, %d scan flops, %d off any chain, %d plain flops" \
  [llength $own_chains] [join [lmap chain $own_chains {lindex $chain 1}] /] $per_clock $through_partitions \
  [dict size $scan_flops] $unstitched [llength $plain_flops]]

# ROUTING LAYERS
# Partitions route on M1 to M6, the top on M1 to M7. Pins stay within the signal layers, and a
# partition's supply stays within M6 so that the top's M7 reaches it.
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}
set faults {}
set planned_top [expr {$level eq "ampdu_link" ? "M6" : "M7"}]
set supply_top [expr {$level eq "ampdu_link" ? "M6" : "M9"}]
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne $planned_top} {
  lappend faults "MAX_ROUTING_LAYER is '$max_layer', planned $planned_top"
}
if {[routing_level $min_layer] < [routing_level M1] || [routing_level $min_layer] > [routing_level $planned_top]} {
  lappend faults "MIN_ROUTING_LAYER is '$min_layer', outside M1 to $planned_top"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[routing_level $layer] > [routing_level $planned_top]} {
        lappend faults "pin [$bterm getName] is on $layer"
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer [dict keys $supply_layers] {
  if {[routing_level $layer] > [routing_level $supply_top]} {
    lappend faults "supply wires on $layer, above $supply_top"
  }
}
report_result layers $faults "signals $min_layer to $max_layer, supply on [lsort [dict keys $supply_layers]]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on $::env(DEF_FILE)"
  exit 1
}
puts "check_floorplan: all checks passed on $::env(DEF_FILE)"
