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
# ports find them. Clock, reset and test ports are left out, and so are
# clock gates and SRAMs, which the top's registers never meet.
set skipped {clk rst_n scan_en test_mode}
set registers [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped || [string match scan_* $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set key endpoint_clock_pin
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set key startpoint
  }
  foreach path $paths {
    if {$key eq "startpoint"} {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      set pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
    } else {
      set pin [get_property $path endpoint_clock_pin]
    }
    if {[llength $pin] != 1 || [get_property $pin is_port] || ![get_property $pin is_register_clock]} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    dict set registers [get_full_name $pin] $pin
  }
}
set count [dict size $registers]
if {$count == 0} {
  puts "view_insertion: FAIL no port registers found"
  exit 1
}

# Mean early and late latency at the port registers for one edge. The
# arrival of a falling edge counts from the clock's fall, at half the
# period since the constraints give clk no waveform of its own.
set rise_edge 0.0
set fall_edge [expr {[get_property [get_clocks clk] period] / 2.0}]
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
set lines [split [read [set channel [open $::env(VIEW_LIB)]]] "\n"]
close $channel
set template ""
set in_clock 0
foreach line $lines {
  if {[regexp {^\s*pin\("clk"\)} $line]} {
    set in_clock 1
  }
  if {$in_clock && [regexp {timing_type : (min|max)_clock_tree_path} $line]} {
    set in_clock 2
  }
  if {$in_clock == 2 && [regexp {cell_rise\((\w+)\)} $line -> template]} {
    break
  }
}
if {$template eq ""} {
  puts "view_insertion: FAIL no clock tree path table on pin clk in $::env(VIEW_LIB)"
  exit 1
}
set slews {}
set in_template 0
foreach line $lines {
  if {[regexp "lu_table_template\\($template\\)" $line]} {
    set in_template 1
  }
  if {$in_template && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
    set slews [split $values ,]
    break
  }
}
if {![llength $slews]} {
  puts "view_insertion: FAIL no index of template $template"
  exit 1
}

set figures [dict create]
foreach slew $slews {
  set_input_transition $slew [get_ports clk]
  foreach edge {rise fall} offset [list $rise_edge $fall_edge] {
    lassign [mean_latency $registers $edge $offset] early late
    dict lappend figures min,$edge [format %.2f $early]
    dict lappend figures max,$edge [format %.2f $late]
  }
}

# NEW TABLES
# Only the values of the two clock tree path groups of pin clk change.
set out {}
set in_clock 0
set group ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*pin\("(\w+)"\)} $line -> pin_name]} {
    set in_clock [expr {$pin_name eq "clk"}]
  }
  if {$in_clock && [regexp {timing_type : (min|max)_clock_tree_path} $line -> bound]} {
    set group $bound
  }
  if {$group ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set current $edge
  }
  if {$group ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    set line "${indent}values(\"[join [dict get $figures $group,$current] ,]\");"
    incr replaced
    if {$current eq "fall"} {
      set group ""
    }
  }
  lappend out $line
}
if {$replaced != 4} {
  puts "view_insertion: FAIL replaced $replaced tables, expected 4"
  exit 1
}
set channel [open $::env(VIEW_LIB).tmp w]
puts -nonewline $channel [join $out "\n"]
close $channel
file rename -force $::env(VIEW_LIB).tmp $::env(VIEW_LIB)

# FIGURES
set channel [open $::env(VIEW_FIGURES) w]
puts $channel "port_registers $count"
puts $channel "input_slew_ps [join $slews { }]"
dict for {key values} $figures {
  puts $channel "[string map {, _} $key]_ps [join $values { }]"
}
close $channel
puts "view_insertion: $count port registers, late rise [lindex [dict get $figures max,rise] 0] to [lindex [dict get $figures max,rise] end] ps, written into $::env(VIEW_LIB)"
