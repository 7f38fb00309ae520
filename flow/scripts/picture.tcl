foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply straps would hide the cells, so they are left out of the
# picture (only in this session's copy).
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# OVERFLOW
# Given the router's congestion report, each gcell edge over its capacity
# is drawn as an M9 obstruction, grown by 1 um so that it stays visible.
if {[info exists ::env(MARKER_FILE)] && $::env(MARKER_FILE) ne ""} {
  set layer [[ord::get_db_tech] findLayer M9]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round(1.0 * $dbu)}]
  set count 0
  set channel [open $::env(MARKER_FILE)]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
        [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]
      incr count
    }
  }
  close $channel
  puts "picture: $count overflowing gcell edges drawn"
}

# Cells of 0.27 um rows vanish at coarser scales, so the picture is drawn
# at 0.14 um a pixel and scaled down afterwards.
save_image -resolution 0.14 $::env(IMAGE_FILE)
