# CLOCK INSERTION OF A PARTITION VIEW
# The abstract step states as the clock pin's insertion delay the earliest
# and the latest of all clock sinks, clock gates and SRAMs included. The
# top's tree balances the pin to the latest, which the SRAMs and the last
# registers set, so the port registers, which talk to the top's registers,
# were clocked ahead of them. The view is given the port registers' own
# insertion instead: the mean early and the mean late arrival at the
# registers that capture from an input port or launch to an output port, at
# each input slew of the table.
foreach name {VIEW_LIBS VIEW_ODB VIEW_SDC VIEW_LIB VIEW_FIGURES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "view_insertion: FAIL $name is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(VIEW_SPEF)] ? [string trim $::env(VIEW_SPEF)] : ""}]
foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_ODB) $spef $::env(VIEW_SDC) $::env(VIEW_LIB)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "view_insertion: FAIL missing input $file"
    exit 1
  }
}

# Early views of the placed level, before its tree, keep the abstract's
# figures, which are 0 for ideal clocks.
if {$spef eq ""} {
  puts "view_insertion: no extracted parasitics, so $::env(VIEW_LIB) keeps the placed level's figures"
  exit 0
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PORT REGISTERS
# The first registers behind every data port, as the paths from and to the
# ports find them, grouped by the clock of each register. Clock, reset and
# test ports are left out, and so are clock gates and SRAMs, which the
# registers outside never meet.
set skipped {rst_n presetn scan_en test_mode}
foreach clock [all_clocks] {
  lappend skipped [get_full_name [get_property $clock sources]]
}
set registers [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped || [string match scan_* $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach path $paths {
    if {[get_property $port direction] eq "input"} {
      set pin [get_property $path endpoint_clock_pin]
      set clock [get_property $path endpoint_clock]
    } else {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      set pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
      set clock [get_property $path startpoint_clock]
    }
    if {[llength $pin] != 1 || $clock eq "" || [get_property $pin is_port] || ![get_property $pin is_register_clock]} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    dict set registers [get_full_name $clock] [get_full_name $pin] $pin
  }
}
if {[dict size $registers] == 0} {
  puts "view_insertion: FAIL no port registers found"
  exit 1
}

# Mean early and late latency at the port registers for one edge. The
# arrival of a falling edge counts from the clock's fall, at half the
# period since the constraints give the clocks no waveform of their own.
proc mean_latency {registers edge offset} {
  set early 0.0
  set late 0.0
  foreach pin [dict values $registers] {
    set early [expr {$early + [get_property $pin arrival_min_$edge] - $offset}]
    set late [expr {$late + [get_property $pin arrival_max_$edge] - $offset}]
  }
  set count [dict size $registers]
  list [expr {$early / $count}] [expr {$late / $count}]
}

# TABLES BY INPUT SLEW
# Each clock pin of the view whose clock has port registers gets the slews
# of its own table.
set lines [split [read [set channel [open $::env(VIEW_LIB)]]] "\n"]
close $channel

proc table_slews {lines pin_name} {
  set template ""
  set state 0
  foreach line $lines {
    if {[regexp {^\s*pin\("(\w+)"\)} $line -> name]} {
      set state [expr {$name eq $pin_name}]
    }
    if {$state == 1 && [regexp {timing_type : (min|max)_clock_tree_path} $line]} {
      set state 2
    }
    if {$state == 2 && [regexp {cell_rise\((\w+)\)} $line -> template]} {
      break
    }
  }
  if {$template eq ""} {
    return {}
  }
  set inside 0
  foreach line $lines {
    if {[regexp "lu_table_template\\($template\\)" $line]} {
      set inside 1
    }
    if {$inside && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
      return [split $values ,]
    }
  }
  return {}
}

set figures [dict create]
dict for {clock clock_registers} $registers {
  set slews [table_slews $lines $clock]
  if {![llength $slews]} {
    puts "view_insertion: FAIL no clock tree path table with an index on pin $clock in $::env(VIEW_LIB)"
    exit 1
  }
  set fall_edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
  foreach slew $slews {
    set_input_transition $slew [get_ports $clock]
    foreach edge {rise fall} offset [list 0.0 $fall_edge] {
      lassign [mean_latency $clock_registers $edge $offset] early late
      dict lappend figures $clock,min,$edge [format %.2f $early]
      dict lappend figures $clock,max,$edge [format %.2f $late]
    }
  }
  dict set figures $clock,slews $slews
}

# NEW TABLES
# Only the values of the two clock tree path groups of each such pin change.
set out {}
set pin_name ""
set group ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*pin\("(\w+)"\)} $line -> pin_name]} {
    set group ""
  }
  if {[dict exists $registers $pin_name] && [regexp {timing_type : (min|max)_clock_tree_path} $line -> bound]} {
    set group $bound
  }
  if {$group ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set current $edge
  }
  if {$group ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    set line "${indent}values(\"[join [dict get $figures $pin_name,$group,$current] ,]\");"
    incr replaced
    if {$current eq "fall"} {
      set group ""
    }
  }
  lappend out $line
}
if {$replaced != 4 * [dict size $registers]} {
  puts "view_insertion: FAIL replaced $replaced tables, expected [expr {4 * [dict size $registers]}]"
  exit 1
}
set channel [open $::env(VIEW_LIB).tmp w]
puts -nonewline $channel [join $out "\n"]
close $channel
file rename -force $::env(VIEW_LIB).tmp $::env(VIEW_LIB)

# FIGURES
set channel [open $::env(VIEW_FIGURES) w]
dict for {clock clock_registers} $registers {
  puts $channel "${clock}_port_registers [dict size $clock_registers]"
  puts $channel "${clock}_input_slew_ps [join [dict get $figures $clock,slews] { }]"
  foreach key {min,rise max,rise min,fall max,fall} {
    puts $channel "${clock}_[string map {, _} $key]_ps [join [dict get $figures $clock,$key] { }]"
  }
}
close $channel
dict for {clock clock_registers} $registers {
  puts "view_insertion: $clock, [dict size $clock_registers] port registers, late rise [lindex [dict get $figures $clock,max,rise] 0] to [lindex [dict get $figures $clock,max,rise] end] ps, written into $::env(VIEW_LIB)"
}
