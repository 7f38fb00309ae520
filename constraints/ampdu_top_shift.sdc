# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Sourced again after clock tree synthesis with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they are derated by 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# TEST CONTROLS
# Scan shift holds scan_en high, so every scan flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift holds test_mode high.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

proc set_port_budget {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Scan, north edge. Bits 0 to 18 shift on clk and bit 19 on pclk. The tester takes 40% of the period.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_inputs "scan_in\[$bit\]"
    lappend core_scan_outputs "scan_out\[$bit\]"
}
set_port_budget $core_reference 4000 [get_ports $core_scan_inputs] [get_ports $core_scan_outputs]
set_port_budget $apb_reference 4000 [get_ports {scan_in[19]}] [get_ports {scan_out[19]}]

# Functional ports keep their functional budgets, which the slower shift clock meets with room.
set_port_budget $core_reference 550 [get_ports {qm_desc_valid qm_desc_data*}] [get_ports qm_desc_ready]
foreach link {0 1 2 3} {
    set_port_budget $core_reference 500 [get_ports mpdu${link}_ready] [get_ports [list mpdu${link}_valid mpdu${link}_data*]]
    set_port_budget $core_reference 625 [get_ports [list ba${link}_valid ba${link}_last ba${link}_data*]] [get_ports ba${link}_ready]
}
set_port_budget $apb_reference 4000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}] \
    [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_port_budget $apb_reference 4000 {} [get_ports irq]

# RESETS
# rst_n is asynchronous and enters a two-stage synchronizer, so it has no input delay, only a bound of one core period to the first stage.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# rst_n has no hold check because its synchronizer resolves any arrival time.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and enters a two-stage synchronizer, so it has no input delay, only a bound of one core period to the first stage.
set_max_delay -ignore_clock_latency 1250 -from [get_ports presetn]
# presetn has no hold check because its synchronizer resolves any arrival time.
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# The tester clocks clk and pclk apart in shift too, and no chain mixes them. Only functional paths
# cross, and they keep the functional bound of one core period.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
# Bound of the crossings from pclk into clk, for the same reason.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between asynchronous clocks, since the synchronizers resolve any arrival time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from pclk into clk, for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
