read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION OVER THE CORE
# Standard cells, taps and macros count, fill and decap do not.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type in {CORE_SPACER CORE_ANTENNATIE} || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "placed cells %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts [format "utilization %.1f%% of a core of %.1f um2" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]

# SCAN FLOPS AND CHAINS
set scan 0
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
puts "scan flops $scan, stitched $stitched"
