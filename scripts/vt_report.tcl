set slvt_limit_percent 28.0
set off_list_limit 0

proc usage {} {
    puts stderr "usage: tclsh scripts/vt_report.tcl -level NAME (-netlist FILE \[-top MODULE\] | -def FILE)\
        \[-approved FILE\] \[-physical FILE\] \[-lef FILE\]... \[-macro NAME\]... \[-out FILE\]"
    exit 2
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc read_list {path} {
    set names {}
    foreach line [split [read_text $path] "\n"] {
        set line [string trim $line]
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    return $names
}

# NETLIST
# Returns {module {{master count} ...}} for every module of a structural Verilog file.
proc read_netlist {path} {
    set text [regsub -all {//[^\n]*} [read_text $path] ""]
    set text [regsub -all {/\*.*?\*/} $text ""]
    set modules {}
    foreach chunk [split [regsub -all {\mendmodule\M} $text "\x01"] "\x01"] {
        if {![regexp {\mmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*)$} $chunk -> name body]} {
            continue
        }
        set counts {}
        foreach statement [split $body ";"] {
            if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(} $statement -> master instance]} {
                if {$master in {module input output inout wire reg logic assign supply0 supply1 tri wand wor}} {
                    continue
                }
                dict incr counts $master
            }
        }
        dict set modules $name $counts
    }
    return $modules
}

# Adds the leaf masters below one module, times its number of copies, to the dictionary in leaves.
proc flatten {modules name copies leavesVar} {
    upvar 1 $leavesVar leaves
    dict for {master count} [dict get $modules $name] {
        if {[dict exists $modules $master]} {
            flatten $modules $master [expr {$copies * $count}] leaves
        } else {
            dict incr leaves $master [expr {$copies * $count}]
        }
    }
}

# DEF
# Returns {master count} over the COMPONENTS section, with the instance names of each master.
proc read_def {path namesVar} {
    upvar 1 $namesVar names
    set text [read_text $path]
    if {![regexp {\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS} $text -> section]} {
        error "no COMPONENTS section in $path"
    }
    set leaves {}
    foreach {match instance master} [regexp -all -inline {(?:^|\n)\s*-\s+(\S+)\s+(\S+)} $section] {
        dict incr leaves $master
        dict lappend names $master $instance
    }
    return $leaves
}

# LEF
proc read_lef_blocks {path} {
    set blocks {}
    foreach {match name} [regexp -all -inline {\nMACRO\s+(\S+)\s*\n\s*CLASS\s+BLOCK} [read_text $path]] {
        lappend blocks $name
    }
    return $blocks
}

# ARGUMENTS
set level ""
set netlist ""
set def ""
set top ""
set approved_file build/celllist/approved.txt
set physical_file build/celllist/physical.txt
set out_file ""
set macros {}
if {[llength $argv] % 2} {
    usage
}
foreach {option value} $argv {
    switch -- $option {
        -level { set level $value }
        -netlist { set netlist $value }
        -def { set def $value }
        -top { set top $value }
        -approved { set approved_file $value }
        -physical { set physical_file $value }
        -lef { lappend macros {*}[read_lef_blocks $value] }
        -macro { lappend macros $value }
        -out { set out_file $value }
        default { usage }
    }
}
if {$level eq "" || ($netlist eq "") == ($def eq "")} {
    usage
}

set approved [read_list $approved_file]
set physical [read_list $physical_file]

# INSTANCES
set instance_names {}
if {$netlist ne ""} {
    set source $netlist
    set modules [read_netlist $netlist]
    if {$top eq ""} {
        set top $level
    }
    if {![dict exists $modules $top]} {
        puts stderr "vt_report: module $top not found in $netlist"
        exit 2
    }
    set leaves {}
    flatten $modules $top 1 leaves
} else {
    set source $def
    set leaves [read_def $def instance_names]
}

set vt_counts {RVT 0 LVT 0 SLVT 0 other 0}
set cells 0
set physical_count 0
set macro_counts {}
set off_list {}
dict for {master count} $leaves {
    if {$master in $macros} {
        dict incr macro_counts $master $count
        continue
    }
    if {[dict exists $physical $master]} {
        incr physical_count $count
        continue
    }
    incr cells $count
    switch -regexp -- $master {
        {_SL$} { dict incr vt_counts SLVT $count }
        {_L$} { dict incr vt_counts LVT $count }
        {_R$} { dict incr vt_counts RVT $count }
        default { dict incr vt_counts other $count }
    }
    if {![dict exists $approved $master]} {
        dict set off_list $master $count
    }
}

# REPORT
set slvt_percent [expr {$cells ? 100.0 * [dict get $vt_counts SLVT] / $cells : 0.0}]
set off_list_count [tcl::mathop::+ 0 {*}[dict values $off_list]]
set slvt_ok [expr {$slvt_percent <= $slvt_limit_percent}]
set off_list_ok [expr {$off_list_count <= $off_list_limit}]

set lines {}
lappend lines "level      $level"
lappend lines "source     $source"
lappend lines "cells      $cells (fillers, taps and decaps left out: $physical_count)"
set macro_text [join [lmap {name count} $macro_counts {format "%s %d" $name $count}] ", "]
lappend lines "macros     [tcl::mathop::+ 0 {*}[dict values $macro_counts]] ($macro_text)"
dict for {flavour count} $vt_counts {
    set share [expr {$cells ? 100.0 * $count / $cells : 0.0}]
    lappend lines [format "%-10s %7d %6.2f%%" $flavour $count $share]
}
lappend lines [format "slvt_share %.2f%% (limit %.0f%%) %s" $slvt_percent $slvt_limit_percent [expr {$slvt_ok ? "PASS" : "FAIL"}]]
lappend lines [format "off_list   %d (limit %d) %s" $off_list_count $off_list_limit [expr {$off_list_ok ? "PASS" : "FAIL"}]]
dict for {master count} $off_list {
    set names ""
    if {[dict exists $instance_names $master]} {
        set names " [lrange [dict get $instance_names $master] 0 4]"
    }
    lappend lines "  $master $count$names"
}
lappend lines "result     [expr {$slvt_ok && $off_list_ok ? "PASS" : "FAIL"}]"

set text [join $lines "\n"]
puts $text
if {$out_file ne ""} {
    file mkdir [file dirname $out_file]
    set channel [open $out_file w]
    puts $channel $text
    close $channel
}
exit [expr {$slvt_ok && $off_list_ok ? 0 : 1}]
