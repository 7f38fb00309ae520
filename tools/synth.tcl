lassign $argv level out_dir link_lib
if {$level ni {ampdu_link ampdu_top}} {
    puts stderr "usage, from the project root: gatesyn tools/synth.tcl ampdu_link|ampdu_top OUT_DIR \[PARTITION_LIB\]"
    exit 2
}
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# RVT comes first because the first file sets the units. Flops and clock gates come from RVT and LVT
# alone, and the SRAM views, which are in ns and pF, come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    if {$flavour ne "SLVT"} {
        lappend libs [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
    }
}
if {$level eq "ampdu_link"} {
    set macros {fakeram_256x64 fakeram7_128x64}
} else {
    set macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
}
foreach macro $macros {
    lappend libs $lib_dir/$macro.lib
}
if {$level eq "ampdu_top" && $link_lib ne ""} {
    lappend libs $link_lib
}
read_liberty {*}$libs

# CELL LIST
# The approved list bars what the fab forbids. Synthesis also keeps to plain flops that have a scan
# twin, since the layout flow swaps them for SDFH and SDFL: DFFHQx4, DFFLQx4 and DFFASRHQNx1 have none.
set channel [open build/celllist/dont_use.txt r]
set dont_use [split [string trim [read $channel]] "\n"]
close $channel
lappend dont_use DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*
set_dont_use -quiet $dont_use

# DESIGN
set sources [concat [lsort [glob rtl/*_pkg.sv]] [lsort [glob rtl/*.sv]]]
set files {}
foreach path $sources {
    if {$path ni $files} {
        lappend files $path
    }
}
if {$level eq "ampdu_top"} {
    read_rtl -top ampdu_top -blackbox ampdu_link {*}$files
} else {
    read_rtl -top ampdu_link {*}$files
}

# Registers keep their names and values, so the sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# BUILD
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_netlist $out_dir/synth.v
file copy -force constraints/$level.sdc $out_dir/synth.sdc
