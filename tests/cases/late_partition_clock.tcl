# Bad input for the top's clock balancing step: four RVT buffers in front of u_link0's clock pin
set block [ord::get_db_block]
set iterm [[$block findInst u_link0] findITerm clk]
set box [$iterm getBBox]
set x [expr {double([$box xMin] + [$box xMax]) / 2000.0}]
set y [expr {double([$box yMax]) / 1000.0 + 2.0}]
global_route -start_incremental
for {set i 0} {$i < 4} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_link0/clk] -location [list $x $y] -buffer_name late_$i -net_name late_$i
}
detailed_placement
global_route -end_incremental
puts "late_partition_clock: four buffers in front of u_link0/clk"
