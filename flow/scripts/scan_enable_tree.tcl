set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE BUFFER TREE
# scan_en reaches every scan flop and clock gate. Its loads are grouped by
# place, 24 to a buffer, level by level until the port drives 24 or fewer.
# The buffers are kept through the flow's buffer removal.
set fanout 24
set buffer_master ""
foreach name {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L} {
  set allowed 1
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      set allowed 0
    }
  }
  if {$allowed && [$db findMaster $name] ne "NULL"} {
    set buffer_master [$db findMaster $name]
    break
  }
}
if {$buffer_master eq ""} {
  utl::error FLW 971 "scan_enable_tree: no buffer on the cell list"
}

# The tree starts behind the port buffer, where the flow has put one.
set root [[$block findBTerm scan_en] getNet]
while 1 {
  set loads [$root getITerms]
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set root [[$inst findITerm Y] getNet]
  } else {
    break
  }
}
set level 0
set buffers 0
set created {}
while 1 {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $fanout} {
    break
  }

  # Square tiles with about fanout loads each, split further where crowded
  set die [$block getDieArea]
  set tiles_per_side [expr {max(1, int(ceil(sqrt([llength $loads] / double($fanout)))))}]
  set tile_width [expr {double([$die dx]) / $tiles_per_side}]
  set tile_height [expr {double([$die dy]) / $tiles_per_side}]
  set tiles {}
  foreach load $loads {
    lassign $load x y
    set key [list [expr {int(($x - [$die xMin]) / $tile_width)}] [expr {int(($y - [$die yMin]) / $tile_height)}]]
    dict lappend tiles $key $load
  }

  incr level
  dict for {key members} $tiles {
    set members [lsort -integer -index 0 $members]
    for {set start 0} {$start < [llength $members]} {incr start $fanout} {
      set group [lrange $members $start [expr {$start + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set name "scan_en_buffer_${level}_$buffers"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend created $buffer
      incr buffers
    }
  }
}
foreach buffer $created {
  $buffer setDoNotTouch 1
}
puts "scan_enable_tree: $buffers buffers in $level levels"

# The grid's supply rules were applied before these buffers existed
global_connect
