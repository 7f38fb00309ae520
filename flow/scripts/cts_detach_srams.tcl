set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE CLOCK NET
# Left on the net, the SRAMs get a macro tree of their own, clocked well
# ahead of the registers that feed them, and every SRAM input then needs
# more hold buffers. Their clock pins are taken off here and joined to the
# register tree once it is built (cts_attach_srams.tcl).
set ::detached_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::detached_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts_detach_srams: [llength $::detached_sram_clocks] SRAM clock pins detached"
