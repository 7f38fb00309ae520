read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The chains drive the scan outputs, which the RTL ties low, so this copy of the netlist leaves them
# out, as the reference does. The database itself is not written back.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "eqcheck_netlist: $removed scan outputs left out"

write_verilog $::env(NETLIST_FILE)
