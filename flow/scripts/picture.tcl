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

# Cells of 0.27 um rows vanish at coarser scales, so the picture is drawn
# at 0.14 um a pixel and scaled down afterwards.
save_image -resolution 0.14 $::env(IMAGE_FILE)
