set db [ord::get_db]
set block [ord::get_db_block]

# CELL LIST
# A scan flop is taken only if no pattern of the approved list bars it.
set dont_use $::env(DONT_USE_CELLS)
proc cell_allowed {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# SWAP PLAIN FLOPS FOR SCAN FLOPS
# ASAP7 has scan twins only for the QN flops, and no scan flop with an
# asynchronous set or reset, so anything else stops the flow here.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend missing "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_name "SDF${edge}x${drive}_ASAP7_75t_$vt"
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL" || ![cell_allowed $scan_name $dont_use]} {
    lappend missing "[$inst getName] ($master_name, no usable $scan_name)"
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops"
if {[llength $missing] > 0} {
  foreach item [lrange $missing 0 19] {
    puts "scan_swap: no scan flop for $item"
  }
  utl::error FLW 911 "scan_swap: [llength $missing] sequential cells have no scan twin on the cell list"
}
