source [file join [file dirname [info script]] cts_attach_srams.tcl]

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival, which only exists
# once the tree is built, so the level's constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# The functional constraints hold scan_en low, which would leave the shift
# paths from each scan output to the next scan input without hold repair.
# The flow leaves it free; sign-off times both modes.
unset_case_analysis [get_ports scan_en]

# Margins of the level's own that the flow repairs to and sign-off does not
# read
if {[info exists ::env(FLOW_CONSTRAINTS)]} {
  source $::env(FLOW_CONSTRAINTS)
}

# REPAIR AFTER THE TREE
estimate_parasitics -placement
report_clock_skew
report_clock_latency
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
