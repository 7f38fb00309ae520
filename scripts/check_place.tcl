foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report_result {name failed detail} {
  if {$failed} {
    puts "check_place: FAIL $name: $detail"
    incr ::failures
  } else {
    puts "check_place: pass $name: $detail"
  }
}

# First lines of a long listing
proc first_lines {text count} {
  set lines [split [string trim $text] "\n"]
  set shown [join [lrange $lines 0 [expr {$count - 1}]] "\n"]
  if {[llength $lines] > $count} {
    append shown "\n  ... [expr {[llength $lines] - $count}] more lines"
  }
  return $shown
}

# CONSTRAINTS
# Every warning while the SDC is read, such as a port or cell that matches nothing, counts as a fault.
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_text [utl::redirectStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $sdc_text]
if {$read_error} {
  report_result sdc 1 "reading $::env(SDC_FILE) stopped: $message"
} else {
  report_result sdc [expr {$warnings > 0}] "$warnings warnings while reading $::env(SDC_FILE)"
}
if {$warnings > 0} {
  puts [first_lines $sdc_text 20]
}

# ENDPOINTS
# check_setup returns 0 when any check finds something: unconstrained endpoints, unclocked registers,
# outputs without a delay, several clocks on one register, loops or bad generated clocks. Inputs
# without a delay are left out, since the asynchronous resets have none by design; what they reach
# still counts as an unconstrained endpoint.
utl::redirectStringBegin
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -multiple_clock \
  -loops -generated_clocks]
set setup_text [utl::redirectStringEnd]
report_result endpoints [expr {!$setup_clean}] \
  [expr {$setup_clean ? "every endpoint constrained, every register clocked" : "check_setup found faults"}]
if {!$setup_clean} {
  puts [first_lines $setup_text 30]
}

# MACROS
# A macro must be placed and fixed, on the row and site grid of the core, inside the core, and clear
# of every other macro.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED}} {
    lappend macro_faults "$name is $status"
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend macro_faults [format "%s at (%.3f, %.3f) is off the site grid" $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name reaches outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report_result macros [expr {[llength $macro_faults] > 0}] \
  "[llength $macros] macros, [llength $macro_faults] faults"
foreach fault [lrange $macro_faults 0 19] {
  puts "  $fault"
}

# SUPPLIES
# Every supply pin of every instance, macros included, must sit on a supply net of its own kind, and
# each supply net must have wires.
set unconnected {}
set unconnected_count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected_count
      if {[llength $unconnected] < 10} {
        lappend unconnected "[$inst getName] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName]"
      }
    }
  }
}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply_nets
    if {[llength [$net getSWires]] == 0} {
      incr unconnected_count
      lappend unconnected "supply net [$net getName] has no wires"
    }
  }
}
if {$supply_nets == 0} {
  incr unconnected_count
  lappend unconnected "no supply net"
}
report_result supplies [expr {$unconnected_count > 0}] \
  "$unconnected_count supply pins or nets unconnected"
foreach item $unconnected {
  puts "  $item"
}

if {$failures > 0} {
  puts "check_place: $failures checks failed on $::env(DEF_FILE)"
  exit 1
}
puts "check_place: all checks passed on $::env(DEF_FILE)"
