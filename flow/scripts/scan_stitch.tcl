set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST GLOBAL PLACEMENT
# With every pin placed at the floorplan the flow skips this step, but the
# chains are ordered by location, so the cells get a rough place here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# CLOCK OF EACH SCAN FLOP
# Traced back from the CLK pin through clock gates, buffers and inverters to
# a port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 961 "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops $clock $inst
}

# CHAINS PER CLOCK
# The partition has four chains in clk. The top has three in clk and one in
# pclk. A chain never mixes clocks.
if {$::env(DESIGN_NAME) eq "ampdu_link"} {
  set chains_per_clock {clk 4}
} else {
  set chains_per_clock {clk 3 pclk 1}
}
dict for {clock members} $flops {
  if {![dict exists $chains_per_clock $clock]} {
    utl::error FLW 962 "scan_stitch: [llength $members] scan flops on clock $clock, which has no chain"
  }
}

# FREE SCAN PORTS
# A scan input that drives nothing and a scan output that no partition
# drives belong to this level. The chains take them in bit order, clk
# first, as the constraints expect (the top's pclk chain on bit 19).
set free_in {}
set free_out {}
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
  set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {[llength [$in_net getITerms]] == 0} {
    lappend free_in $bit
  }
  set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set from_block 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set from_block 1
    }
  }
  if {!$from_block} {
    lappend free_out $bit
  }
}
set needed 0
dict for {clock count} $chains_per_clock {
  incr needed $count
}
set free_pairs {}
foreach bit $free_in {
  if {$bit in $free_out} {
    lappend free_pairs $bit
  }
}
if {[llength $free_pairs] < $needed} {
  utl::error FLW 963 "scan_stitch: $needed chains need free scan port pairs, found inputs $free_in and outputs $free_out"
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on one, so that no scan output follows a flop that
# can go metastable in the functional mode.
set first_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)stage1(\$.*)?$} $name -> prefix suffix]} {
    if {[$block findInst "${prefix}stage2$suffix"] ne "NULL"} {
      dict set first_stages $name 1
    }
  }
}

# ORDER BY LOCATION
# The flops of a clock are cut into columns by x, one column per chain. A
# chain runs down the west half of its column and back up the east half,
# each half walked in strips of 4 um, alternately east and west, so that
# both ends lie by the north edge, where the scan ports are.
proc location {inst dbu} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc strip_walk {members dbu downward} {
  set strips {}
  foreach inst $members {
    lassign [location $inst $dbu] x y
    dict lappend strips [expr {int($y / 4.0)}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach strip $keys {
    set row [lsort -real -index 0 [dict get $strips $strip]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

proc column_order {members dbu} {
  set by_x {}
  foreach inst $members {
    lappend by_x [list [lindex [location $inst $dbu] 0] $inst]
  }
  set by_x [lsort -real -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $item 1]
  }
  foreach item [lrange $by_x $half end] {
    lappend east [lindex $item 1]
  }
  return [concat [strip_walk $west $dbu 1] [strip_walk $east $dbu 0]]
}

set chains {}
dict for {clock count} $chains_per_clock {
  if {![dict exists $flops $clock]} {
    utl::error FLW 964 "scan_stitch: no scan flop on clock $clock"
  }
  set by_x {}
  foreach inst [dict get $flops $clock] {
    lappend by_x [list [lindex [location $inst $dbu] 0] $inst]
  }
  set by_x [lsort -real -index 0 $by_x]
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members {}
    foreach item [lrange $by_x $first $last] {
      lappend members [lindex $item 1]
    }
    set order [column_order $members $dbu]
    set tail [llength $order]
    while {$tail > 1 && [dict exists $first_stages [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr tail -1
    }
    set bit [lindex $free_pairs 0]
    set free_pairs [lrange $free_pairs 1 end]
    lappend chains [list $clock $bit $bit $order]
  }
}

# CELL LIST
proc cell_allowed {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
set buffer_master ""
foreach name {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L} {
  if {[cell_allowed $name $::env(DONT_USE_CELLS)] && [$db findMaster $name] ne "NULL"} {
    set buffer_master [$db findMaster $name]
    break
  }
}
if {$buffer_master eq ""} {
  utl::error FLW 965 "scan_stitch: no buffer on the cell list"
}

# Remove a cell once nothing is left on its output, and its tie or buffer
# sources with it.
proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $iterm disconnect
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend sources [$other getInst]
        }
      }
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach source $sources {
    remove_if_unused $source
  }
}

# STITCH
set scan_en [[$block findBTerm scan_en] getNet]
set stitched 0
foreach chain $chains {
  lassign $chain clock in_bit out_bit order
  set previous [[$block findBTerm "scan_in\[$in_bit\]"] getNet]
  foreach inst $order {
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
    incr stitched
  }

  # The RTL ties the scan output low. Its driver goes, and a buffer at the
  # port takes its place, driven by the last flop.
  set out_net [[$block findBTerm "scan_out\[$out_bit\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_if_unused $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$out_bit"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set port [[$block findBTerm "scan_out\[$out_bit\]"] getBBox]
  $buffer setLocation [$port xMin] [$port yMin]
  $buffer setPlacementStatus PLACED

  puts [format "scan_stitch: chain scan_in\[%d\] to scan_out\[%d\], %s, %d flops" \
    $in_bit $out_bit $clock [llength $order]]
}
puts "scan_stitch: $stitched flops in [llength $chains] chains"

# SCAN ENABLE TREE
source [file join [file dirname [info script]] scan_enable_tree.tcl]
