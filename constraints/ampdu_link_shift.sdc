# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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

# Scan, north edge. The top's scan ports take 4,000 ps of the 10,000 ps period, and its wire to the
# partition pins about 30 ps more.
set_port_budget $core_reference 4030 [get_ports scan_in*] [get_ports scan_out*]

# Functional ports keep their functional budgets, which the slower shift clock meets with room.
set_port_budget $core_reference 530 [get_ports mpdu_ready] [get_ports {mpdu_valid mpdu_data*}]
set_port_budget $core_reference 655 [get_ports {ba_valid ba_last ba_data*}] [get_ports ba_ready]
set_port_budget $core_reference 700 [get_ports {rst_n asg_valid asg_kind* asg_data* seq_gnt_valid seq_gnt_ok seq_gnt_discard
    seq_gnt_seq* sb_credit rty_credit cfg_valid cfg_write cfg_addr* cfg_wdata*}] \
    [get_ports {asg_credit free_slots* seq_req_valid seq_req_sid* seq_req_first sb_valid sb_sid* sb_row*
    sb_mask* sb_last rty_valid rty_data* rty_over pull_valid cfg_rvalid cfg_rdata*}]
