# SIZES SHARED BY THE FLOORPLAN HOOKS
set ::floorplan_margin 1.08               ;# die edge to core, 4 rows
set ::floorplan_x_grid 0.432              ;# common multiple of the site and the M5 pitch
set ::floorplan_row 0.27

# Partition
set ::link_macro_gap 3.24                 ;# between stacked SRAMs, closed to rows

# Top
set ::top_column 24.0                     ;# west column for the descriptor input
set ::top_channel 10.368                  ;# between partitions, 24 x 0.432
set ::top_strip 108.0                     ;# least height of the north strip, banks upright
set ::top_port_rows 3.24                  ;# under the partitions, 4 rows of port buffers past the 2 um row halo
set ::top_aspect_min 1.9                  ;# die width over height, about 2:1
set ::top_aspect_max 2.1

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Signal ports in declaration order, each bus from bit 0 up
proc ports_in_order {block} {
  set bases {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend bases $base $bit
    } else {
      dict set bases $name {}
    }
  }
  set ports {}
  dict for {base indices} $bases {
    if {[llength $indices] == 0} {
      lappend ports $base
    }
    foreach bit [lsort -integer $indices] {
      lappend ports "$base\[$bit\]"
    }
  }
  return $ports
}
