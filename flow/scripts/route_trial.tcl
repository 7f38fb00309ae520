set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/3_place.odb
file mkdir $::env(TRIAL_DIR)
set block [ord::get_db_block]

# GLOBAL ROUTE OF THE WHOLE TOP
# The same layers and adjustment as the flow: signals on M2 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file $::env(TRIAL_DIR)/congestion.rpt \
  -guide_file $::env(TRIAL_DIR)/route.guide -verbose

# NETS ON THE TURNED BANK PINS
set bank_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set bank_nets [$net getName] $net
    }
  }
}
puts "route_trial: [dict size $bank_nets] signal nets reach the bank pins"

# DETAILED ROUTE OF THOSE NETS ALONE
# Every other signal net is held as special, so the router leaves it out.
# This tries access to the turned pins, not the crowding of the whole strip,
# which the global route above measures.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $bank_nets [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held
}
puts "route_trial: $held other signal nets held"
detailed_route -output_drc $::env(TRIAL_DIR)/bank_pins_drc.rpt -droute_end_iter 20 -verbose 1

set unrouted 0
dict for {name net} $bank_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "route_trial: $unrouted bank nets without wire"
write_def $::env(TRIAL_DIR)/bank_pins_routed.def
