proc usage {} {
    puts stderr "usage: tclsh scripts/cell_list.tcl \[-out DIR\] \[-lib FILE\]... \[-lef FILE\]..."
    exit 2
}

proc read_text {path} {
    if {[string match *.gz $path]} {
        set channel [open $path rb]
        zlib push gunzip $channel
    } else {
        set channel [open $path r]
    }
    set text [read $channel]
    close $channel
    return $text
}

# LIBERTY
# Fills cells(NAME) with {outputs inputs sequential}. Pin directions and state groups belong to the
# cell opened last, so a single scan of the file in order is enough.
proc read_liberty {path} {
    upvar #0 cells cells
    set pattern {\mcell\s*\(\s*"?([^")\s]+)"?\s*\)|\mdirection\s*:\s*"?(\w+)|\m(ff|latch|statetable)\s*\(|(clock_gating_integrated_cell)}
    set cell ""
    foreach {match name direction state gating} [regexp -all -inline $pattern [read_text $path]] {
        if {$name ne ""} {
            set cell $name
            set cells($cell) {0 0 0}
        } elseif {$cell eq ""} {
            continue
        } elseif {$direction ne ""} {
            lassign $cells($cell) outputs inputs sequential
            switch $direction {
                output { incr outputs }
                inout { incr outputs; incr inputs }
                input { incr inputs }
            }
            set cells($cell) [list $outputs $inputs $sequential]
        } else {
            lset cells($cell) 2 1
        }
    }
}

# LEF
# Cells that only the LEF knows (fillers, taps, decaps) enter with their signal pins counted.
proc read_lef {path} {
    upvar #0 cells cells
    set macro ""
    set pin ""
    set signal 0
    set use_seen 0
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
            set signal 0
        } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            set use_seen 0
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
            set use_seen 1
            if {$use ni {POWER GROUND}} {
                incr signal
            }
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended]} {
            if {$pin ne "" && $ended eq $pin} {
                if {!$use_seen} {
                    incr signal
                }
                set pin ""
            } elseif {$macro ne "" && $ended eq $macro} {
                if {![info exists cells($macro)]} {
                    set cells($macro) [list $signal 0 0]
                }
                set macro ""
            }
        }
    }
}

# RULES
# Returns the rule that bars a cell, or an empty string for an approved one.
proc barred_by {name outputs inputs sequential} {
    set base [regsub {_ASAP7_.*$} $name ""]

    # Fillers, taps and decaps drive nothing, so the drive rule does not reach them. FILLERxp5 must
    # stay approved because it is the only filler that closes a one-site gap.
    if {$outputs == 0} {
        return ""
    }

    if {[regexp {x[0-9]*p[0-9]} $base]} {
        return "fractional drive"
    }

    if {[regexp {^(AOI|OAI)[0-9]|^([AO][0-9])+I} $base] && $inputs > 6} {
        return "wide AOI or OAI"
    }

    if {$sequential && [regexp {_SL$} $name]} {
        return "SLVT sequential"
    }

    return ""
}

# ARGUMENTS
set out_dir build/celllist
set libs {}
set lefs {}
foreach {option value} $argv {
    switch -- $option {
        -out { set out_dir $value }
        -lib { lappend libs $value }
        -lef { lappend lefs $value }
        default { usage }
    }
}
if {[llength $argv] % 2} {
    usage
}

# Kit defaults: SS corner, three flavours
if {![llength $libs] && ![llength $lefs]} {
    if {![info exists env(FLOW_HOME)]} {
        puts stderr "cell_list: FLOW_HOME is not set"
        exit 2
    }
    set platform [file join $env(FLOW_HOME) platforms asap7]
    foreach flavour {LVT RVT SLVT} tag {L R SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
            if {[llength $found] != 1} {
                puts stderr "cell_list: expected one SS Liberty file for $group $flavour, found [llength $found]"
                exit 2
            }
            lappend libs [lindex $found 0]
        }
        lappend lefs [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    }
}

# CLASSIFY
array set cells {}
foreach path $libs {
    read_liberty $path
}
foreach path $lefs {
    read_lef $path
}
if {![array size cells]} {
    puts stderr "cell_list: no cells read"
    exit 2
}

set approved {}
set barred {}
set physical {}
set reasons {}
foreach name [lsort [array names cells]] {
    lassign $cells($name) outputs inputs sequential
    set reason [barred_by $name $outputs $inputs $sequential]
    if {$reason eq ""} {
        lappend approved $name
        if {$outputs == 0} {
            lappend physical $name
        }
    } else {
        lappend barred $name
        dict incr reasons $reason
    }
}

# WRITE
file mkdir $out_dir
foreach {file_name names} [list approved.txt $approved dont_use.txt $barred physical.txt $physical] {
    set channel [open [file join $out_dir $file_name] w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

puts "cell_list: [array size cells] cells read, [llength $approved] approved ([llength $physical] without a signal pin), [llength $barred] barred"
dict for {rule count} $reasons {
    puts "cell_list: $count barred for $rule"
}
