lassign $argv run_dir modes corners

proc read_pairs {file} {
  set pairs [dict create]
  if {![file readable $file]} {
    return $pairs
  }
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
      dict set pairs $key $value
    }
  }
  close $channel
  return $pairs
}

proc value {pairs key} {
  if {[dict exists $pairs $key]} {
    return [dict get $pairs $key]
  }
  return "-"
}

# Least and greatest of a latency over the four copies, on one side
proc span {pairs side} {
  set least {}
  set most {}
  dict for {key time} $pairs {
    if {[regexp "^latency_u_link\\d_${side}_min_ps\$" $key]} { lappend least $time }
    if {[regexp "^latency_u_link\\d_${side}_max_ps\$" $key]} { lappend most $time }
  }
  if {![llength $least]} {
    return "-"
  }
  format "%.1f-%.1f" [tcl::mathfunc::min {*}$least] [tcl::mathfunc::max {*}$most]
}

# Worst slack over the four copies' own endpoints
proc copies {pairs check} {
  set slacks {}
  dict for {key slack} $pairs {
    if {[regexp "^u_link\\d_${check}_ps\$" $key]} { lappend slacks $slack }
  }
  if {![llength $slacks]} {
    return "-"
  }
  tcl::mathfunc::min {*}$slacks
}

set columns {mode corner status setup_wns setup_tns hold_wns hold_tns link_setup link_hold in_setup in_hold
             out_setup out_hold latency_inside latency_top skew skew_bound unconstrained not_allowed runtime_s memory_mb}
set rows [list $columns]
set failed 0
foreach mode $modes {
  foreach corner $corners {
    set summary [read_pairs [file join $run_dir $mode $corner summary.txt]]
    set usage [read_pairs [file join $run_dir $mode $corner time.txt]]
    set status [value $summary status]
    if {$status eq "-"} {
      set status "no-summary"
    }
    if {$status ne "pass"} {
      incr failed
    }
    set memory [value $usage peak_rss_kb]
    if {$memory ne "-"} {
      set memory [expr {$memory / 1024}]
    }
    lappend rows [list $mode $corner $status \
      [value $summary setup_wns_ps] [value $summary setup_tns_ps] [value $summary hold_wns_ps] [value $summary hold_tns_ps] \
      [copies $summary setup] [copies $summary hold] \
      [value $summary boundary_in_setup_ps] [value $summary boundary_in_hold_ps] \
      [value $summary boundary_out_setup_ps] [value $summary boundary_out_hold_ps] \
      [span $summary inside] [span $summary top] [value $summary boundary_skew_worst_ps] \
      [value $summary boundary_skew_bound_ps] [value $summary unconstrained_endpoints] \
      [value $summary unconstrained_not_allowed] [value $usage runtime_s] $memory]
  }
}

# ALIGNED COLUMNS
set widths {}
foreach column $columns {
  lappend widths 0
}
foreach row $rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
puts "Flat timing of ampdu_top with four routed ampdu_link copies (ps; in = top to partition, out = partition to top)"
foreach row $rows {
  set line {}
  foreach cell $row width $widths {
    lappend line [format "%-*s" $width $cell]
  }
  puts [string trimright [join $line "  "]]
}
puts "[expr {[llength $rows] - 1 - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
