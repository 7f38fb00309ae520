# MAC SIDE PORTS
# The south pins run straight to the top's ports, whose budgets count from
# the top's reference register, with no room for a buffer between them. A
# hold buffer that the top adds there stands in the channel beside the
# partition, and the wires out to it overflowed the south edge. So the
# partition takes the hold margin of these ports itself. At the fast corner
# its inputs arrived up to 8 ps short of the top's hold margin and its
# outputs up to 4 ps, so the flow repairs inputs as if the data came 50 ps
# early and outputs as if it had to stay 30 ps longer.
set_input_delay {*}[at_mean_arrival clk] -min -50 [get_ports {mpdu_ready ba_valid ba_last ba_data*}]
set_output_delay {*}[at_mean_arrival clk] -min -30 [get_ports {mpdu_valid mpdu_data* ba_ready}]
