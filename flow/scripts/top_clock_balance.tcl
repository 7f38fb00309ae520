# PARTITION CLOCK PINS AGAINST THE TOP'S REGISTERS
# The tree builder drives each partition's clock pin early by the insertion
# that the slow view states, on placement estimates. The routed branches
# down to the partition pins came out up to 25 ps faster against the top's
# registers than estimated, and the estimates of the global route were no
# closer, so the balance is made here, on the routed and extracted top.
# Each partition's port registers are brought level with the middle of the
# range of the top registers that they exchange data with, by a clock
# buffer in front of the partition pin, by another size of the driver of
# the pin's net, or both. The partition's tree is made of cells and the
# top's branches to it mostly of wire, so the two corners disagree by 10 to
# 15 ps: the choice that leaves the larger of the two offsets smallest wins,
# the slow corner's late arrivals against the fast corner's early ones. The
# choices are timed one by one on the extracted design, and the changed
# nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::balance_slow_lib $::env(LINK_VIEWS)/ampdu_link_slow.lib
set ::balance_fast_lib $::env(LINK_VIEWS)/ampdu_link_fast.lib

# Clock buffers of the tree's own kind, LVT and RVT, that may stand in
# front of a partition pin, and the sizes that the pin's driver may take
set insert_cells {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
}
set driver_cells {
  BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
}

# EXTRACTION
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The view's insertion at the clock pin, read from its min or max clock
# tree path table for a rising edge, at the pin's slew
proc view_insertion {lib_file bound slew} {
  set channel [open $lib_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set template ""
  set state 0
  foreach line $lines {
    if {[regexp {^\s*pin\("(\w+)"\)} $line -> name]} {
      set state [expr {$name eq "clk"}]
    }
    if {$state == 1 && [string match "*timing_type : ${bound}_clock_tree_path*" $line]} {
      set state 2
    }
    if {$state == 2 && [regexp {cell_rise\((\w+)\)} $line -> template]} {
      set state 3
    }
    if {$state == 3 && [regexp {values\("([^"]+)"\)} $line -> values]} {
      break
    }
  }
  if {$template eq ""} {
    utl::error FLW 990 "top_clock_balance: no ${bound}_clock_tree_path on pin clk in $lib_file"
  }
  set index ""
  set inside 0
  foreach line $lines {
    if {[string match "*lu_table_template($template)*" $line]} {
      set inside 1
    }
    if {$inside && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
      break
    }
  }
  if {$index eq ""} {
    utl::error FLW 991 "top_clock_balance: no index of template $template in $lib_file"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$slew <= $high || $i == [llength $slews] - 1} {
      set share [expr {max(0.0, min(1.0, double($slew - $low) / ($high - $low)))}]
      set before [lindex $delays [expr {$i - 1}]]
      return [expr {$before + $share * ([lindex $delays $i] - $before)}]
    }
  }
}

# Top registers that exchange data with one partition over its north pins,
# found from the worst path through each pin
proc partner_registers {instance} {
  set found [dict create]
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    if {$port eq "clk" || [string match mpdu_* $port] || [string match ba_* $port]
        || [string match scan_* $port] || $port eq "test_mode"} {
      continue
    }
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property $pin direction] eq "input"} {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
          continue
        }
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
      } else {
        set clock_pin [get_property $path endpoint_clock_pin]
      }
      if {[llength $clock_pin] != 1 || [get_property $clock_pin is_port]} {
        continue
      }
      set master [get_property [get_cells -of_objects $clock_pin] ref_name]
      if {[string match ICG* $master] || [string match fakeram* $master]} {
        continue
      }
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# How far the partition's port registers are clocked ahead of the middle
# of its partner registers' range, in ps: at the slow corner with late
# arrivals, and at the fast corner with early ones
proc early_by {instance registers} {
  set clock_pin [get_pins $instance/clk]
  set result {}
  foreach bound {max min} lib_file [list $::balance_slow_lib $::balance_fast_lib] {
    set inside [expr {[get_property $clock_pin arrival_${bound}_rise]
                      + [view_insertion $lib_file $bound [get_property $clock_pin slew_${bound}_rise]]}]
    set times [lsort -real [lmap register $registers { get_property $register arrival_${bound}_rise }]]
    set middle [expr {([lindex $times 0] + [lindex $times end]) / 2.0}]
    lappend result [expr {$middle - $inside}] $inside [lindex $times 0] [lindex $times end]
  }
  return $result
}

proc report_offsets {instance when registers} {
  lassign [early_by $instance $registers] slow inside low high fast fast_inside fast_low fast_high
  puts [format "top_clock_balance: %s %s, slow: port registers %.1f ps, partners %.1f to %.1f ps, early by %.1f ps; fast: %.1f ps, %.1f to %.1f ps, early by %.1f ps" \
    $instance $when $inside $low $high $slow $fast_inside $fast_low $fast_high $fast]
  list $slow $fast
}

# A buffer in front of a partition pin, and its removal
proc buffer_pin {block instance cell name} {
  set iterm [[$block findInst $instance] findITerm clk]
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMax]) / $dbu + 1.0}]
  set args [list -buffer_cell $cell -load_pins [get_pins $instance/clk] -location [list $x $y]]
  if {$name ne ""} {
    lappend args -buffer_name $name -net_name $name
  }
  return [get_full_name [insert_buffer {*}$args]]
}

proc unbuffer_pin {block instance buffer} {
  set iterm [[$block findInst $instance] findITerm clk]
  set inst [$block findInst $buffer]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  $iterm connect $in_net
}

# Driver of the net at a partition's clock pin
proc pin_driver {block instance} {
  set net [[[$block findInst $instance] findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# PARTITIONS AND THEIR PARTNERS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ampdu_link"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
if {![llength $partitions]} {
  utl::error FLW 992 "top_clock_balance: no partition found"
}
set ::balance_partners [dict create]
set ::balance_offsets [dict create]
foreach instance $partitions {
  set registers [partner_registers $instance]
  if {[llength $registers] < 100} {
    utl::error FLW 993 "top_clock_balance: only [llength $registers] partner registers for $instance"
  }
  dict set ::balance_partners $instance $registers
  puts "top_clock_balance: $instance has [llength $registers] partner registers"
  dict set ::balance_offsets $instance [report_offsets $instance before $registers]
}

# Both offsets after a change, as shifts from the offsets before it
proc shifts {instance} {
  lassign [dict get $::balance_offsets $instance] slow fast
  lassign [early_by $instance [dict get $::balance_partners $instance]] slow_now - - - fast_now
  list [expr {$slow - $slow_now}] [expr {$fast - $fast_now}]
}

# The chains of buffers that a partition may get, with their delays
proc chains {buffer_delay instance} {
  set found [list [list {} {0.0 0.0}]]
  dict for {first delay} [dict get $buffer_delay $instance] {
    lappend found [list [list $first] $delay]
    dict for {second more} [dict get $buffer_delay $instance] {
      lappend found [list [list $first $second] [lmap a $delay b $more { expr {$a + $b} }]]
    }
  }
  return $found
}

# ROUNDS
# A round times every choice, takes the best, and routes the changed nets
# again. Predictions came out up to 10 ps off once the nets were routed,
# so the next round starts from the extracted result. Rounds end when every
# partition is within 5 ps at both corners, or when the best choice would
# gain less than 2 ps.
proc worst_offset {partitions} {
  set worst 0.0
  foreach instance $partitions {
    lassign [dict get $::balance_offsets $instance] slow fast
    set worst [expr {max($worst, abs($slow), abs($fast))}]
  }
  return $worst
}

for {set round 1} {$round <= 3} {incr round} {
  set current [worst_offset $partitions]
  if {$current <= 5.0} {
    break
  }
  # DELAY OF EACH CHOICE
  # Each buffer and each driver size is timed on its own and then taken back.
  # A chain of two buffers counts as the sum of the two.
  set buffer_delay [dict create]
  foreach instance $partitions {
    foreach cell $insert_cells {
      set buffer [buffer_pin $block $instance $cell ""]
      dict set buffer_delay $instance $cell [shifts $instance]
      unbuffer_pin $block $instance $buffer
    }
  }

  # Drivers of partition pins, each with the pins that it drives; a size is
  # tried only where the driver drives nothing but partition pins
  set drivers [dict create]
  foreach instance $partitions {
    set driver [pin_driver $block $instance]
    dict lappend drivers [$driver getName] $instance
  }
  set driver_shift [dict create]
  dict for {driver_name instances} $drivers {
    set driver [$block findInst $driver_name]
    set net [[$driver findITerm Y] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set original [$driver getMaster]
    dict set driver_shift $driver_name [$original getName] [lrepeat [llength $instances] {0.0 0.0}]
    if {$loads != [llength $instances]} {
      continue
    }
    foreach cell $driver_cells {
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL" || $cell eq [$original getName]} {
        continue
      }
      $driver swapMaster $master
      dict set driver_shift $driver_name $cell [lmap instance $instances { shifts $instance }]
      $driver swapMaster $original
    }
  }

  # CHOICE
  # For each driver and each of its sizes, every partition on it takes the
  # chain that leaves it closest to level, and the size whose worst partition
  # ends closest wins. Fewer cells win a tie within 1 ps.
  set plan [dict create]
  dict for {driver_name instances} $drivers {
    set best ""
    dict for {cell shifts} [dict get $driver_shift $driver_name] {
      set worst 0.0
      set cells [expr {$cell ne [[[$block findInst $driver_name] getMaster] getName]}]
      set picks {}
      foreach instance $instances shift $shifts {
        lassign [dict get $::balance_offsets $instance] slow fast
        lassign $shift slow_shift fast_shift
        set pick ""
        foreach chain [chains $buffer_delay $instance] {
          lassign $chain buffers delay
          lassign $delay slow_delay fast_delay
          set slow_left [expr {$slow - $slow_shift - $slow_delay}]
          set fast_left [expr {$fast - $fast_shift - $fast_delay}]
          set error [expr {max(abs($slow_left), abs($fast_left))}]
          if {$pick eq "" || $error < [lindex $pick 2] - 1.0
              || ($error < [lindex $pick 2] + 1.0 && [llength $buffers] < [llength [lindex $pick 0]])} {
            set pick [list $buffers $delay $error [list $slow_left $fast_left]]
          }
        }
        lappend picks $instance $pick
        set worst [expr {max($worst, [lindex $pick 2])}]
        incr cells [llength [lindex $pick 0]]
      }
      if {$best eq "" || $worst < [lindex $best 1] - 1.0
          || ($worst < [lindex $best 1] + 1.0 && $cells < [lindex $best 2])} {
        set best [list $cell $worst $cells $picks]
      }
    }
    dict set plan $driver_name $best
  }

  set predicted 0.0
  dict for {driver_name choice} $plan {
    set predicted [expr {max($predicted, [lindex $choice 1])}]
  }
  if {$predicted > $current - 2.0} {
    puts [format "top_clock_balance: round %d stops, worst %.1f ps now and %.1f ps at best" $round $current $predicted]
    break
  }
  puts [format "top_clock_balance: round %d, worst %.1f ps now, %.1f ps expected" $round $current $predicted]

  # CHANGES AND ROUTES
  global_route -start_incremental
  set changed 0
  dict for {driver_name choice} $plan {
    lassign $choice cell worst cells picks
    set driver [$block findInst $driver_name]
    if {$cell ne [[$driver getMaster] getName]} {
      puts "top_clock_balance: $driver_name from [[$driver getMaster] getName] to $cell"
      $driver swapMaster [[ord::get_db] findMaster $cell]
      incr changed
    }
    foreach {instance pick} $picks {
      lassign $pick buffers delay error expected
      set index 0
      foreach buffer $buffers {
        buffer_pin $block $instance $buffer ${instance}_clock_delay_${round}_$index
        incr index
        incr changed
      }
      puts [format "top_clock_balance: %s gets %s, expected early by %.1f ps slow and %.1f ps fast" $instance \
        [expr {[llength $buffers] ? [join $buffers " then "] : "no buffer"}] {*}$expected]
    }
  }
  if {$changed} {
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  }

  foreach instance $partitions {
    dict set ::balance_offsets $instance [report_offsets $instance "after round $round" [dict get $::balance_partners $instance]]
  }
}

# The trials of the last round took the wires off the nets that they
# touched, and the router keeps their global routes for this.
detailed_route {*}$::all_args

# RESULT
# Measured once more on the wiring that the stage keeps. The stage stops
# where a partition's port registers stand more than 30 ps from the
# furthest of their partners at either corner, the skew that each level's
# own tree is built to, which no choice of the rounds could mend, such as a
# partition that comes late behind a driver that no smaller size can speed
# up. The middle of the range is the aim, but the corners can disagree by
# more than 20 ps, so the offset from it is reported and not bounded.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set worst 0.0
foreach instance $partitions {
  lassign [report_offsets $instance final [dict get $::balance_partners $instance]] slow fast
  lassign [early_by $instance [dict get $::balance_partners $instance]] \
    - inside low high - fast_inside fast_low fast_high
  set skew [expr {max($inside - $low, $high - $inside, $fast_inside - $fast_low, $fast_high - $fast_inside)}]
  puts [format "top_clock_balance: %s skew to the furthest partner %.1f ps" $instance $skew]
  set worst [expr {max($worst, $skew)}]
}
if {$worst > 30.0} {
  utl::error FLW 995 [format "top_clock_balance: a partition is %.1f ps from its furthest partner, over the 30 ps bound" $worst]
}
