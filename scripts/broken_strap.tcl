foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The M9 VSS straps within 20 um of the east edge taken out of the grid
set edge [expr {[[$block getDieArea] xMax] - 20 * $dbu}]
set removed {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] > $edge} {
      lappend removed $box
    }
  }
}
if {![llength $removed]} {
  puts "broken_strap: no M9 VSS strap near the east edge of $::env(DEF_FILE)"
  exit 2
}
foreach box $removed {
  puts [format "broken_strap: VSS strap at x = %.3f um removed" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  odb::dbSBox_destroy $box
}

source [file join $::env(CHECK_ROOT) flow scripts top_bumps.tcl]
