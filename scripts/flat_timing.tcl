# INPUTS
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set summary_file [file join $out_dir summary.txt]
set report_file [file join $out_dir report.txt]
file delete -force $summary_file $report_file

proc stop {reason} {
  puts "flat_timing: FAIL $reason"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_CELL_LIBS FLAT_SRAM_LIBS
              FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LINK_NETLIST FLAT_LINK_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach file [concat $::env(FLAT_CELL_LIBS) $::env(FLAT_SRAM_LIBS) $::env(FLAT_SDC) \
                $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LINK_NETLIST) $::env(FLAT_LINK_SPEF)] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing input $file"
  }
}

# LIBRARIES OF ONE CORNER
foreach lib [concat $::env(FLAT_CELL_LIBS) $::env(FLAT_SRAM_LIBS)] {
  read_liberty $lib
}

# NETLISTS
# The partition's routed netlist stands in for its module, so that every
# copy is timed cell by cell. Its timing view is never read.
read_verilog $::env(FLAT_LINK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ampdu_top

set partitions [get_cells -quiet -filter "ref_name == ampdu_link" *]
if {[llength $partitions] != 4} {
  stop "expected 4 copies of ampdu_link, found [llength $partitions]"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    stop "[get_full_name $partition] is linked as a leaf cell, not as the partition's netlist"
  }
}

# The copy that holds a pin, or top
proc level_of {name partitions} {
  foreach partition $partitions {
    if {[string match "[get_full_name $partition]/*" $name]} {
      return [get_full_name $partition]
    }
  }
  return top
}

# PARASITICS
# One extraction serves every corner, since the kit has one set of rules.
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  stop "top SPEF unreadable: $message"
}
foreach partition $partitions {
  if {[catch {read_spef -path [get_full_name $partition] $::env(FLAT_LINK_SPEF)} message]} {
    stop "partition SPEF unreadable for [get_full_name $partition]: $message"
  }
}

# Drivers without parasitics are allowed only on nets that nothing loads
# (unused SRAM outputs and adder carries), which the extraction skips.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set dangling {}
set partial 0
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set listing 0
  } elseif {[regexp {Found (\d+) unannotated drivers} $line]} {
    set listing 1
  } elseif {$listing && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set others 1
    if {$pin ne "" && $net eq ""} {
      # A pin with no net at all, such as an adder's unused carry
      set others 0
    } elseif {$pin ne "" && $net ne ""} {
      set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$others > 0} {
      lappend unannotated $name
    } else {
      lappend dangling $name
    }
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop "no parasitic annotation report"
}

# CONSTRAINTS
# The mode's SDC measures its port budgets from the propagated tree, so the
# parasitics are read ahead of it.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# DERATES
# Sign-off applies them whatever the SDC holds, so they are set again here.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# WHOLE DESIGN
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# Worst slack at the endpoints of each level, to hold against each level
# timed alone
set level_worst [dict create]
foreach {delay check} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set level [level_of $name $partitions]
    if {![dict exists $level_worst $level,$check]} {
      dict set level_worst $level,$check [list [get_property $end slack] $name]
    }
  }
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable unconstrained_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained_text -> unconstrained
set unconstrained_names {}
foreach line [split $unconstrained_text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained_names $name
  }
}

# Endpoints allowed to stay unconstrained, each pattern with its reason.
# The unread inputs are those that the top's sign-off settings allow by
# name. Every pattern must still match, so that a stale entry is noticed.
set allowed_unconstrained {
  {^apb_penable$}
    "unread input, the slave answers in the cycle after the setup phase"
  {^apb_pstrb\[[0-3]\]$}
    "unread inputs, every register write is whole"
  {^qm_desc_data\[(7|2[2-9]|3[01]|5[4-9]|[6-9][0-9]|1[01][0-9]|12[0-7])\]$}
    "unread inputs, reserved bits of the queue manager's descriptor"
  {^u_reset_sync\.u_(core|apb)_(clk|pclk)\.stage1[^/]*/D$}
    "first stage of a reset synchronizer, fed only by rst_n or presetn, which have no input delay and a set_max_delay bound instead"
}
set allowed_count [dict create]
dict for {pattern reason} $allowed_unconstrained {
  dict set allowed_count $pattern 0
}
set unlisted {}
foreach name $unconstrained_names {
  set listed 0
  dict for {pattern reason} $allowed_unconstrained {
    if {[regexp $pattern $name]} {
      dict incr allowed_count $pattern
      set listed 1
    }
  }
  if {!$listed} {
    lappend unlisted $name
  }
}
set stale [dict keys [dict filter $allowed_count value 0]]

# BOUNDARY PINS
# The north pins of each copy, which every port takes but clk and the
# south interfaces toward the MAC.
proc north_pins {partition direction} {
  set found {}
  foreach pin [get_pins -of_objects $partition -filter "direction == $direction"] {
    set port [get_property $pin name]
    if {$port eq "clk" || [string match mpdu_* $port] || [string match ba_* $port]} continue
    lappend found $pin
  }
  return $found
}

# Pins whose inner side reaches no cell (test_mode, cfg_wdata[31]) select no path.
suppress_message STA 3440

# The clock pin of the register that launches a path
proc launch_clock_pin {end} {
  set start [get_property $end startpoint]
  if {[get_property $start is_register_clock]} {
    return $start
  }
  lindex [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] 0
}

# Clock gates capture some boundary paths. They sit higher in the tree than
# the flops, so they are kept out of the latency and skew figures, as are
# SRAMs.
proc is_flop {clock_pin} {
  expr {$clock_pin ne "" && [get_property $clock_pin is_register_clock]}
}

# The clock's arrival at a register, midway between early and late, as
# sign-off measures port budgets.
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# BOUNDARY PATHS
# Every endpoint reached through each north pin, worst path each, for setup
# and for hold. Paths from or to a chip port (the scan pins pass straight
# through the top) are kept apart from those between the two levels' logic.
set worst [dict create]
set latencies [dict create]
set pairs {}
set path_count 0
set gate_count 0
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach {direction way} {input in output out} {
    foreach pin [north_pins $partition $direction] {
      foreach {delay check} {max setup min hold} {
        set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          set start [get_property $end startpoint]
          set endpoint [get_property $end endpoint]
          set slack [get_property $end slack]
          if {[get_property $start is_port] || [get_property $endpoint is_port]} {
            set key port,$check
          } else {
            set key $way,$check
            incr path_count
          }
          if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $start $endpoint $pin]
          }
          if {$check ne "setup" || [string match port,* $key]} continue
          set launch [launch_clock_pin $end]
          set capture [get_property $end endpoint_clock_pin]
          if {![is_flop $launch] || ![is_flop $capture]} {
            incr gate_count
            continue
          }
          set launch_latency [latency $launch]
          set capture_latency [latency $capture]
          foreach clock_pin [list $launch $capture] time [list $launch_latency $capture_latency] {
            set side [expr {[level_of [get_full_name $clock_pin] $partitions] eq "top" ? "top" : "inside"}]
            dict set latencies $instance $side [get_full_name $clock_pin] $time
          }
          lappend pairs [list [expr {$launch_latency - $capture_latency}] $launch $capture $launch_latency $capture_latency]
        }
      }
    }
  }
}
foreach key {in,setup in,hold out,setup out,hold} {
  if {![dict exists $worst $key]} {
    stop "no boundary path for $key"
  }
}
if {![llength $pairs]} {
  stop "no flop to flop path across the boundary"
}
set worst_pair [lindex [lsort -real -decreasing -index 0 [lmap pair $pairs {
  list [expr {abs([lindex $pair 0])}] {*}$pair
}]] 0]
lassign $worst_pair magnitude skew skew_launch skew_capture skew_launch_latency skew_capture_latency

# Both levels' clock trees are built to a skew of 30 ps (CTS_ARGS
# -max_skew in each level's flow settings), and the boundary is held to the
# same figure.
set skew_bound 30

# VERDICT
set problems {}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded drivers without parasitics"
}
if {$partial > 0} {
  lappend problems "$partial drivers with parasitics in part"
}
if {$setup_wns < 0} {
  lappend problems "negative setup slack"
}
if {$hold_wns < 0} {
  lappend problems "negative hold slack"
}
dict for {key found} $worst {
  if {[lindex $found 0] < 0} {
    lappend problems "negative boundary slack ($key)"
  }
}
if {$magnitude > $skew_bound} {
  lappend problems [format "boundary skew %.2f ps beyond the %d ps bound" $skew $skew_bound]
}
if {[llength $unconstrained_names] != $unconstrained} {
  lappend problems "$unconstrained unconstrained endpoints counted, [llength $unconstrained_names] listed"
}
if {[llength $unlisted]} {
  lappend problems "[llength $unlisted] unconstrained endpoints not allowed ([join [lrange $unlisted 0 2] {, }][expr {[llength $unlisted] > 3 ? ", ..." : ""}])"
}
foreach pattern $stale {
  lappend problems "allowed unconstrained pattern matches nothing ($pattern)"
}
set status [expr {[llength $problems] ? "fail" : "pass"}]

set labels {
  in,setup   "top to partition, setup"
  in,hold    "top to partition, hold"
  out,setup  "partition to top, setup"
  out,hold   "partition to top, hold"
  port,setup "chip port and partition, setup"
  port,hold  "chip port and partition, hold"
}

# The least and greatest clock arrival on one side of one copy
proc spread {latencies instance side} {
  set times [lsort -real [dict values [dict get $latencies $instance $side]]]
  list [llength $times] [lindex $times 0] [lindex $times end]
}

# HUMAN REPORT
set report [open $report_file.tmp w]
puts $report "Flat timing of ampdu_top, mode $mode, corner $corner (times in ps)"
puts $report "Status: $status [join $problems {, }]"
puts $report ""
puts $report "Inputs, the partition's netlist and SPEF read for [llength $partitions] copies:"
foreach file [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LINK_NETLIST) $::env(FLAT_LINK_SPEF)] {
  puts $report "  [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1]  $file"
}
puts $report ""

puts $report "PARASITICS"
puts $report "Drivers without parasitics on loaded nets: [llength $unannotated]"
foreach pin $unannotated { puts $report "  $pin" }
puts $report "Drivers without parasitics on unloaded nets: [llength $dangling]"
foreach pin $dangling { puts $report "  $pin" }
puts $report "Drivers with parasitics in part: $partial"
puts $report ""

puts $report "WHOLE DESIGN"
puts $report [format "Setup WNS %.2f, TNS %.2f. Hold WNS %.2f, TNS %.2f." $setup_wns $setup_tns $hold_wns $hold_tns]
puts $report ""
puts $report [format "%-10s %-6s %9s  %s" level check slack endpoint]
foreach level [concat top [lmap partition $partitions { get_full_name $partition }]] {
  foreach check {setup hold} {
    if {[dict exists $level_worst $level,$check]} {
      puts $report [format "%-10s %-6s %9.2f  %s" $level $check {*}[dict get $level_worst $level,$check]]
    }
  }
}
puts $report ""
with_output_to_variable text { report_checks -path_delay max -format full_clock_expanded -digits 2 }
puts $report $text
with_output_to_variable text { report_checks -path_delay min -format full_clock_expanded -digits 2 }
puts $report $text

puts $report "BOUNDARY PATHS THROUGH THE NORTH PINS"
puts $report "$path_count paths between the two levels' logic (the worst to each endpoint through each pin), $gate_count of them to clock gates or SRAMs."
dict for {key label} $labels {
  if {![dict exists $worst $key]} continue
  lassign [dict get $worst $key] slack start endpoint pin
  puts $report [format "%-32s %9.2f  %s -> %s through %s" $label $slack \
    [get_full_name $start] [get_full_name $endpoint] [get_full_name $pin]]
}
puts $report ""
dict for {key label} $labels {
  if {![dict exists $worst $key]} continue
  lassign [dict get $worst $key] slack start endpoint pin
  set delay [expr {[string match *setup $key] ? "max" : "min"}]
  with_output_to_variable text {
    report_checks -through $pin -to $endpoint -path_delay $delay -format full_clock_expanded -digits 2
  }
  puts $report $text
}

puts $report "CLOCK ARRIVAL AT THE BOUNDARY FLOPS (midway between early and late)"
puts $report [format "%-10s %-8s %6s %8s %8s" instance side flops min max]
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach side {inside top} {
    puts $report [format "%-10s %-8s %6d %8.2f %8.2f" $instance $side {*}[spread $latencies $instance $side]]
  }
}
puts $report ""
puts $report [format "Worst skew (launch - capture): %.2f, %s (%.2f) to %s (%.2f)" $skew \
  [get_full_name $skew_launch] $skew_launch_latency [get_full_name $skew_capture] $skew_capture_latency]
puts $report [format "Skew bound: %d, %s" $skew_bound [expr {$magnitude > $skew_bound ? "exceeded" : "met"}]]
puts $report ""

puts $report "CLOCKS"
with_output_to_variable text { report_clock_latency -digits 2 }
puts $report $text
with_output_to_variable text { report_clock_skew -digits 2 }
puts $report $text

puts $report "UNCONSTRAINED ENDPOINTS: $unconstrained, [llength $unlisted] of them not allowed"
puts $report [format "%8s  %-72s  %s" matched pattern reason]
dict for {pattern reason} $allowed_unconstrained {
  puts $report [format "%8d  %-72s  %s" [dict get $allowed_count $pattern] $pattern $reason]
}
puts $report ""
puts $report "Not allowed: [llength $unlisted]"
foreach name $unlisted { puts $report "  $name" }
puts $report ""
puts $report $unconstrained_text
close $report
file rename -force $report_file.tmp $report_file

# SUMMARY
set summary [open $summary_file.tmp w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "status $status"
puts $summary [format "setup_wns_ps %.2f" $setup_wns]
puts $summary [format "setup_tns_ps %.2f" $setup_tns]
puts $summary [format "hold_wns_ps %.2f" $hold_wns]
puts $summary [format "hold_tns_ps %.2f" $hold_tns]
foreach {key name} {in,setup boundary_in_setup in,hold boundary_in_hold out,setup boundary_out_setup
                    out,hold boundary_out_hold port,setup scan_port_setup port,hold scan_port_hold} {
  if {[dict exists $worst $key]} {
    puts $summary [format "%s_ps %.2f" $name [lindex [dict get $worst $key] 0]]
  }
}
dict for {key found} $level_worst {
  lassign [split $key ,] level check
  puts $summary [format "%s_%s_ps %.2f" $level $check [lindex $found 0]]
}
puts $summary "boundary_paths $path_count"
puts $summary "boundary_gate_paths $gate_count"
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach side {inside top} {
    lassign [spread $latencies $instance $side] count least most
    puts $summary [format "latency_%s_%s_min_ps %.2f" $instance $side $least]
    puts $summary [format "latency_%s_%s_max_ps %.2f" $instance $side $most]
  }
}
puts $summary [format "boundary_skew_worst_ps %.2f" $skew]
puts $summary "boundary_skew_bound_ps $skew_bound"
puts $summary "boundary_skew_launch [get_full_name $skew_launch]"
puts $summary "boundary_skew_capture [get_full_name $skew_capture]"
puts $summary "unconstrained_endpoints $unconstrained"
puts $summary "unconstrained_not_allowed [llength $unlisted]"
puts $summary "unconstrained_stale_patterns [llength $stale]"
puts $summary "unannotated_loaded_drivers [llength $unannotated]"
puts $summary "unannotated_unloaded_drivers [llength $dangling]"
puts $summary "partially_annotated_drivers $partial"
close $summary
file rename -force $summary_file.tmp $summary_file

if {$status ne "pass"} {
  stop [join $problems ", "]
}
puts "flat_timing: pass, mode $mode, corner $corner"
