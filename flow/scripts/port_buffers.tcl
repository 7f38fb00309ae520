# The flow's buffer_ports passed over three APB address ports whose loads sit
# on one gate, two of them on a single net, and timing repair removed the
# buffers that they were then given. Every input port that drives anything
# other than a buffer gets one here, kept from later repair.
set block [ord::get_db_block]
set buffer_master BUFx3_ASAP7_75t_R
set added {}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  # Clocks, the resets into their synchronizers and the test controls stay as the flow left them
  if {[$bterm getName] in {clk pclk rst_n presetn test_mode scan_en}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }

  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  # Timing repair after the clock tree took such buffers out again, so they are kept from it.
  set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_master \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  lappend added [$bterm getName]
}

puts "port_buffers: [llength $added] input ports buffered: $added"
