set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net up through buffers and inverters to a port. Returns the
# port name and the number of inversions, or an empty list where a clock
# gate or other logic lies on the way.
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# LEAVES OF THE REGISTER TREE
# A leaf is a net that reaches register clock pins straight from a tree
# buffer, with no clock gate above it and the clock's own polarity. Each
# leaf keeps the places of its driver and its registers.
set leaves {}
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set root [clock_root $net]
  if {[llength $root] != 2 || [lindex $root 1] % 2 != 0} {
    continue
  }
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [[$iterm getInst] getLocation]
  }
  lappend leaves [list $net [lindex $root 0] $places [$driver getInst]]
}

# A BUFFER OF ITS OWN FOR EACH SRAM
# Hung straight on the leaf that passes nearest, a bank at the top was
# clocked up to 200 ps after the registers, because the leaf buffer then
# drives 70 um more wire. Each SRAM gets a buffer beside its clock pin,
# driven from the net that feeds that leaf's buffer, so it stands at the
# same depth of the tree as the registers around it.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set halo [expr {round(3.0 * $dbu)}]
set index 0
foreach entry $::detached_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [lindex [clock_root [$block findNet $net_name]] 0]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net port places driver
    if {$port ne $clock} {
      continue
    }
    foreach place $places {
      lassign $place x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 981 "cts_attach_srams: no leaf of clock $net_name for $inst_name"
  }

  # The buffer stands outside the macro's halo, on the side of the pin.
  set macro_box [$inst getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $halo}]
  } else {
    set x [expr {[$macro_box xMin] - $halo - [$buffer_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "cts_attach_srams: %s from the net into %s, whose nearest register is %.1f um away" \
    $inst_name [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
