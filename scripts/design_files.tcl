package require json::write

set bench_runs {workload reset_core reset_apb_short merge window_refusal retry_pressure reuse_disable oversize airtime reports limits order_spread}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc strings {items} {
    json::write array {*}[lmap item $items {json::write string $item}]
}

# FILE LIST
# The bench's file list sets the order. RTL files that it does not name yet follow it.
set rtl_files {}
set bench_files {}
foreach line [split [read_text tb/files.f] "\n"] {
    set path [string trim $line]
    if {$path eq "" || [string match "#*" $path] || [string match "//*" $path]} {
        continue
    }
    if {[string match rtl/* $path]} {
        if {[file exists $path]} {
            lappend rtl_files $path
        }
    } else {
        lappend bench_files $path
    }
}
foreach path [lsort [glob rtl/*.sv]] {
    if {$path ni $rtl_files} {
        lappend rtl_files $path
    }
}

# PARTITION MODULES
# Modules below ampdu_link, found from the instances that each module's text holds.
array set defined {}
array set children {}
foreach path $rtl_files {
    set text [regsub -all {//[^\n]*} [read_text $path] ""]
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
        set defined($name) $path
    }
    set children($path) {}
    foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?\w+\s*\(} $text] {
        lappend children($path) $name
    }
}
set needed {ampdu_link}
set pending {ampdu_link}
while {[llength $pending]} {
    set pending [lassign $pending module]
    foreach child $children($defined($module)) {
        if {[info exists defined($child)] && $child ni $needed} {
            lappend needed $child
            lappend pending $child
        }
    }
}
set link_files {}
set rest_files {}
foreach path $rtl_files {
    set inside [string match *_pkg.sv $path]
    foreach module $needed {
        if {$defined($module) eq $path} {
            set inside 1
        }
    }
    if {$inside} {
        lappend link_files $path
    } else {
        lappend rest_files $path
    }
}

# DESCRIPTIONS
proc clock {port period} {
    json::write object port [json::write string $port] period_ns $period target_ns $period
}

proc reset {port sync} {
    json::write object port [json::write string $port] active [json::write string low] sync $sync
}

proc description {top files clocks reset more_resets bench macros} {
    set fields [list top [json::write string $top] files [strings $files] inc [json::write array] \
        clocks [json::write array {*}$clocks] reset $reset]
    if {$more_resets ne ""} {
        lappend fields more_resets [json::write array {*}$more_resets]
    }
    lappend fields bench $bench spec [json::write string doc/spec.rst] \
        model [json::write string tb/ampdu_ref_pkg.sv] macros [strings $macros] \
        platform [json::write string asap7] \
        flow [json::write object config [json::write string flow/$top/config.mk] \
            sdc [strings [list constraints/$top.sdc]]] \
        goal [json::write object figure [json::write string area] claimed null] \
        lineage [json::write object kind [json::write string own] documents [json::write array]]
    json::write object {*}$fields
}

proc bench {files instance} {
    set fields [list top [json::write string ampdu_tb] files [strings $files] inc [json::write array] \
        data [json::write array] seconds 40]
    if {$instance ne ""} {
        lappend fields instance [json::write string $instance]
    }
    lappend fields plusargs [strings [lmap run $::bench_runs {string cat +test= $run}]]
    json::write object {*}$fields
}

json::write indented 1
set top_text [description ampdu_top $rtl_files [list [clock clk 1.25] [clock pclk 10.0]] \
    [reset rst_n false] [list [reset presetn false]] [bench $bench_files ""] \
    {fakeram_256x128 fakeram_256x64 fakeram7_128x64 ampdu_link}]
set link_text [description ampdu_link $link_files [list [clock clk 1.25]] [reset rst_n true] "" \
    [bench [concat $rest_files $bench_files] dut.u_link0] {fakeram_256x64 fakeram7_128x64}]

foreach {name text} [list ampdu_top $top_text ampdu_link $link_text] {
    set channel [open designs/$name.json w]
    puts $channel $text
    close $channel
}
puts "design_files: ampdu_top [llength $rtl_files] files, ampdu_link [llength $link_files] ([join $needed {, }])"
