# INPUTS
foreach name {ECO_START ECO_PATCH ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "eco_apply: $name is not set"
  }
}
set start_db $::env(ECO_START)
set sdc_file [file rootname $start_db].sdc
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set sdc_file $::env(ECO_SDC)
}
set out_dir $::env(ECO_OUT)
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]
file mkdir $out_dir
set started [clock seconds]

# HELPERS
proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

proc note {text} {
  puts "eco_apply: $text"
}

# The database keeps a backslash before each bracket of a name, which the
# patch leaves out, so a name is looked up as given and then escaped, and a
# new name is stored escaped.
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  return $net
}

proc supply_net {net} {
  return [expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND}}]
}

proc signal_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![supply_net $net]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Every cell but the fillers: master, place, orientation and status
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set state [$inst getName] \
      [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# Every signal net: wire length and the box of its wires
proc wire_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[supply_net $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set state [$net getName] {}
      continue
    }
    set box [$wire getBBox]
    dict set state [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $state
}

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![supply_net $net] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup and hold slack of each corner on extracted wires, in ps
proc measure {label} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set slack [worst_slack $corner $delay]
      dict set ::timing $label $corner $check $slack
      note [format "%s %s %s WNS %.2f ps" $label $corner $check $slack]
    }
  }
  dict set ::timing $label limits [list [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  note "$label slew, capacitance and fanout violations [dict get $::timing $label limits]"
}

# A check needs repair where it fails at some corner and is worse than at the start.
proc needs_repair {label check} {
  if {$check eq "limits"} {
    foreach now [dict get $::timing $label limits] before [dict get $::timing before limits] {
      if {$now > $before} {
        return 1
      }
    }
    return 0
  }
  foreach corner $::env(CORNERS) {
    set now [dict get $::timing $label $corner $check]
    if {$now < 0 && $now < [dict get $::timing before $corner $check]} {
      return 1
    }
  }
  return 0
}

# Every cell but the given ones is LOCKED for the legalizer, and gets its
# own status back afterwards.
proc legalize_only {block movable} {
  set held [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM SUGGESTED}} {
      dict set held [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}

proc detailed_route_flow {label} {
  detailed_route -output_drc $::out_dir/route_drc_$label.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# Wires come off every net whose pins changed, the global routes of the
# session are updated, and the router wires those nets again.
proc route_changes {block changed_nets label} {
  set dropped 0
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  note "$label: wires of $dropped of [llength $changed_nets] changed nets taken off"
  global_route -end_incremental -congestion_report_file $::out_dir/congestion_$label.rpt
  detailed_route_flow $label

  # ANTENNAS
  set rounds 0
  set violations [check_antennas -report_file $::out_dir/antennas_$label.log]
  while {$violations > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route_flow $label
    incr rounds
    set violations [check_antennas -report_file $::out_dir/antennas_$label.log]
  }
  dict set ::antennas $label [list $violations $rounds]
  note "$label: $violations antenna violations after $rounds repair rounds"
}

proc count_violations {file_name} {
  if {![file exists $file_name]} {
    return 0
  }
  set channel [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# LIBRARIES, DESIGN AND CONSTRAINTS
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}
read_db $start_db
read_sdc $sdc_file
set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
  set dont_use $::env(DONT_USE_CELLS)
  set_dont_use $dont_use
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

# BEFORE
set timing [dict create]
set antennas [dict create]
measure before
set cells_before [cell_state $block]
set wires_before [wire_state $block]
set unrouted_before [unrouted_nets $block]
note "start: [dict size $cells_before] cells, [dict size $wires_before] signal nets, $unrouted_before without wires, [elapsed] s"

# PATCH
# Sourced inside a proc, so that the patch sets nothing but its own lists
proc read_patch {file_name} {
  set eco_nets {}
  set eco_cells {}
  set eco_connect {}
  set eco_remove {}
  source $file_name
  return [list $eco_nets $eco_cells $eco_connect $eco_remove]
}
lassign [read_patch $::env(ECO_PATCH)] eco_nets eco_cells eco_connect eco_remove
note "patch: [llength $eco_nets] nets, [llength $eco_cells] cells, [llength $eco_connect] connections, [llength $eco_remove] removals"

remove_fillers
global_route -start_incremental

foreach name $eco_nets {
  if {[find_net $block $name] ne "NULL"} {
    utl::error FLW 971 "eco_apply: net $name exists already"
  }
  odb::dbNet_create $block [escaped $name]
}

set new_cells [dict create]
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 972 "eco_apply: no master $master_name for $name"
  }
  if {[$master getType] ne "CORE" || [llength [get_lib_cells -quiet */$master_name -filter "is_sequential == 1"]]} {
    utl::error FLW 973 "eco_apply: $master_name of $name is no combinational cell"
  }
  foreach pattern $dont_use {
    if {[string match $pattern $master_name]} {
      utl::warn FLW 980 "eco_apply: $master_name of $name is barred from the flow's own steps ($pattern)"
      break
    }
  }
  if {[find_inst $block $name] ne "NULL"} {
    utl::error FLW 974 "eco_apply: cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  dict set new_cells [$inst getName] $master_name
}

set changed [dict create]
foreach entry $eco_connect {
  lassign $entry inst_name pin_name net_name
  set inst [find_inst $block $inst_name]
  set net [find_net $block $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 975 "eco_apply: connection $inst_name $pin_name $net_name names no cell or no net"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 976 "eco_apply: $inst_name has no pin $pin_name"
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set changed [$old_net getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] 1
}

foreach name $eco_remove {
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} {
    utl::error FLW 977 "eco_apply: no cell $name to remove"
  }
  foreach net_name [signal_nets $inst] {
    dict set changed $net_name 1
  }
  odb::dbInst_destroy $inst
}

# Nets that the patch left without pins go; ports' and supply nets stay.
set deleted_nets 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [supply_net $net]} {
    continue
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset changed $name
    incr deleted_nets
  }
}
note "patch applied: [dict size $new_cells] cells added, [llength $eco_remove] removed, $deleted_nets nets deleted"

# PLACEMENT OF NEW CELLS
# Each new cell goes to the centre of the cells that it connects to, the
# drivers of its inputs and the loads of its outputs, and then to the
# nearest legal site. A cell that connects only to other new cells waits
# for a later pass, when those stand.
proc place_at_centre {block inst unplaced} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [supply_net $net]} {
      continue
    }
    set drives [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [dict exists $unplaced [$neighbour getName]]
          || ($drives ? ![$other isInputSignal] : ![$other isOutputSignal])} {
        continue
      }
      set box [$neighbour getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq ($drives ? "INPUT" : "OUTPUT")} {
        continue
      }
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return 0
  }
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

set unplaced $new_cells
while {[dict size $unplaced]} {
  set placed {}
  dict for {name master_name} $unplaced {
    if {[place_at_centre $block [$block findInst $name] $unplaced]} {
      lappend placed $name
    }
  }
  if {![llength $placed]} {
    utl::error FLW 978 "eco_apply: new cells [dict keys $unplaced] reach no placed cell"
  }
  foreach name $placed {
    dict unset unplaced $name
  }
}
global_connect
legalize_only $block $new_cells

# ROUTE
dict for {name master_name} $new_cells {
  foreach net_name [signal_nets [$block findInst $name]] {
    dict set changed $net_name 1
  }
}
set patch_nets [dict size $changed]
route_changes $block [dict keys $changed] patch

# REPAIR
# Only the checks that the patch broke are repaired, with the moves that
# touch the fewest other cells: no cell moves, clones, pin swaps, buffer
# removals or changes of the clock tree. Hold aims at 0, not at the flow's
# margin, which the released top does not meet everywhere either. Slew,
# capacitance and fanout go first, since the new cones come unbuffered.
set repair_added {}
set repair_resized {}
set repair_removed {}
if {$repair} {
  measure patched
  set repair_limits [needs_repair patched limits]
  set repair_setup [needs_repair patched setup]
  set repair_hold [needs_repair patched hold]
  note "repair needed: limits $repair_limits, setup $repair_setup, hold $repair_hold"
  if {$repair_limits || $repair_setup || $repair_hold} {
    set cells_patched [cell_state $block]
    global_route -start_incremental
    if {$repair_limits} {
      repair_design
    }
    if {$repair_setup} {
      repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again -skip_gate_cloning \
        -skip_pin_swap -skip_buffer_removal -skip_last_gasp -max_passes 10 -verbose
    }
    if {$repair_hold} {
      repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves -skip_placing_again \
        -skip_size_down -max_buffer_percent 1 -verbose
    }
    set cells_repaired [cell_state $block]
    set movable [dict create]
    set repair_nets [dict create]
    dict for {name state} $cells_repaired {
      if {![dict exists $cells_patched $name]} {
        lappend repair_added $name
        note "repair added $name ([lindex $state 0])"
      } elseif {[lindex [dict get $cells_patched $name] 0] ne [lindex $state 0]} {
        lappend repair_resized $name
        note "repair resized $name from [lindex [dict get $cells_patched $name] 0] to [lindex $state 0]"
      } else {
        continue
      }
      dict set movable $name 1
      foreach net_name [signal_nets [$block findInst $name]] {
        dict set repair_nets $net_name 1
      }
    }
    dict for {name state} $cells_patched {
      if {![dict exists $cells_repaired $name]} {
        lappend repair_removed $name
        note "repair removed $name"
      }
    }
    legalize_only $block $movable
    route_changes $block [dict keys $repair_nets] repair
    measure repaired
  }
}

# FILLERS AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
measure after
drt::check_drc -output_file $out_dir/5_route_drc.rpt
set drc_count [count_violations $out_dir/5_route_drc.rpt]
set unrouted_after [unrouted_nets $block]
set cells_after [cell_state $block]
set wires_after [wire_state $block]

set added {}
set resized {}
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized $name
    note "resized $name from [lindex $old 0] to [lindex $state 0]"
  }
  if {[lrange $old 1 3] ne [lrange $state 1 3]} {
    lappend moved $name
    note "moved $name from [lrange $old 1 3] to [lrange $state 1 3]"
  }
}
set removed [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} {
    continue
  }
  set name
}]
set rerouted 0
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    incr rerouted
  }
}

# SUMMARY
set summary [open $out_dir/eco_summary.txt w]
puts $summary "start $start_db"
puts $summary "patch $::env(ECO_PATCH)"
puts $summary "repair $repair"
dict for {label corners} $timing {
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      puts $summary [format "wns_%s_%s_%s_ps %.2f" $label $corner $check [dict get $corners $corner $check]]
    }
  }
  puts $summary "limit_violations_$label [dict get $corners limits]"
}
puts $summary "cells_added [llength $added]"
puts $summary "cells_added_by_patch [dict size $new_cells]"
puts $summary "cells_added_by_repair [llength $repair_added]"
puts $summary "cells_resized_by_repair [llength $repair_resized]"
puts $summary "cells_removed_by_repair [llength $repair_removed]"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_resized [llength $resized]"
puts $summary "cells_moved [llength $moved]"
puts $summary "nets_changed_by_patch $patch_nets"
puts $summary "nets_rerouted $rerouted"
dict for {label result} $antennas {
  puts $summary "antenna_violations_$label [lindex $result 0]"
  puts $summary "antenna_repair_rounds_$label [lindex $result 1]"
}
puts $summary "route_drc_violations_patch [count_violations $out_dir/route_drc_patch.rpt]"
puts $summary "drc_violations_final $drc_count"
puts $summary "unrouted_nets $unrouted_after"
puts $summary "runtime_s [elapsed]"
close $summary

# RESULTS
# A result with violations left is kept under another name, so that the
# finish stage never takes it for a clean one.
set antenna_count [lindex [dict get $antennas [lindex [dict keys $antennas] end]] 0]
set clean [expr {$drc_count == 0 && $antenna_count == 0 && $unrouted_after <= $unrouted_before}]
set result [expr {$clean ? "5_route" : "5_route_failed"}]
write_db $out_dir/$result.odb
write_def $out_dir/$result.def
file copy -force $sdc_file $out_dir/$result.sdc

# The netlist leaves out fillers, taps and every other cell without logic.
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]] || ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/$result.v
if {!$clean} {
  utl::error FLW 979 "eco_apply: $drc_count DRC and $antenna_count antenna violations, $unrouted_after nets without wires; see $out_dir/$result.odb"
}
note "done in [elapsed] s, summary in $out_dir/eco_summary.txt"
