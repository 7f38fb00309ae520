set block [ord::get_db_block]

# ROOM FOR HOLD BUFFERS
# Each SRAM input needs about five buffers of hold repair at its pin, so
# global placement fills the first 5 um beside the pins only to half. The
# blockage is gone again before legalization (drop_blockages.tcl), so the
# row-end taps inside it stay legal and repair can use the room.
set dbu [$block getDbUnitsPerMicron]
set width [expr {round(5.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
  $blockage setMaxDensity 50
}
