# Clocks count as ideal until the flow sets ::clock_tree_built after the tree and reads this file again.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# COMPUTE CLOCK
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
# fclk is asynchronous to clk, yet no clock group is declared: every path between the two is either bounded
# as a crossing (see the end of this file) or timed as if synchronous, so an unlisted crossing shows up as a
# violation.
create_clock -name fclk -period 1250 [get_ports fclk]
set_clock_uncertainty -setup 35 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode: the fabric domain runs on fclk through the clock mux, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops load their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have only a typical view, so they take twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival fclk]

# Command stream
set_input_delay {*}$compute -max 355 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$compute -max 355 [get_ports cmd_ready]
set_output_delay {*}$compute -min 0 [get_ports cmd_ready]

# Output stream
set_input_delay {*}$compute -max 400 [get_ports out_ready]
set_input_delay {*}$compute -min 0 [get_ports out_ready]
set_output_delay {*}$compute -max 400 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$compute -min 0 [get_ports {out_valid out_data[*]}]

# Tile fill
set_input_delay {*}$fabric -max 680 [get_ports {fill_tvalid fill_tdata[*] fill_tlast}]
set_input_delay {*}$fabric -min 0 [get_ports {fill_tvalid fill_tdata[*] fill_tlast}]
set_output_delay {*}$fabric -max 680 [get_ports fill_tready]
set_output_delay {*}$fabric -min 0 [get_ports fill_tready]

# Credit return
set_output_delay {*}$fabric -max 680 [get_ports {crd_valid crd_data[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {crd_valid crd_data[*]}]

# Scan ports (a fifth of the period, as in shift mode)
# Chains 13 to 15 start on fabric flops, and chains 14 and 15 end on them.
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set fabric_scan_in [get_ports {scan_in[13] scan_in[14] scan_in[15]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set fabric_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$compute -max 160 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 160 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$fabric -max 160 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 160 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# CROSSINGS AND ASYNCHRONOUS INPUTS
set crossing_bound 800

# The resets are asserted asynchronously and, with test_mode low, reach only the clear pins of the reset
# synchronizers. Their skew is bounded to one compute period, so that both domains enter reset in the same
# cycle, and their hold check is dropped.
set reset_synchronizers [get_cells {u_comp_rst_c.stage* u_comp_rst_f.stage* u_fab_rst_c.stage* u_fab_rst_f.stage*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n frst_n}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_n frst_n}] -to $reset_synchronizers

# Each reset comes back to its own domain from the other one through a two-stage synchronizer. It is a level
# that holds for many cycles, bounded like the other crossings.
set reset_returns {u_comp_rst_f_sync.stage2_q* u_comp_rst_back.stage1_q* u_fab_rst_c_sync.stage2_q* u_fab_rst_back.stage1_q*}
foreach {from to} $reset_returns {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells $from] -to [get_cells $to]
  set_false_path -hold -from [get_cells $from] -to [get_cells $to]
}

# Fill FIFO, fabric to compute
# The Gray pointers change one bit a step, so a skew within one compute period keeps every synchronized
# value one that the pointer held.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_fill.write_gray_q*] -to [get_cells u_fill.u_write_sync.stage1_q*]
set_false_path -hold -from [get_cells u_fill.write_gray_q*] -to [get_cells u_fill.u_write_sync.stage1_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_fill.read_gray_q*] -to [get_cells u_fill.u_read_sync.stage1_q*]
set_false_path -hold -from [get_cells u_fill.read_gray_q*] -to [get_cells u_fill.u_read_sync.stage1_q*]
# A FIFO word is read only after its write pointer has passed the synchronizer, and it holds until then.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_fill.fifo_q*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_fill.fifo_q*] -to [get_clocks clk]

# Credit FIFO, compute to fabric
# Gray pointers as in the fill FIFO.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_credit.write_gray_q*] -to [get_cells u_credit.u_write_sync.stage1_q*]
set_false_path -hold -from [get_cells u_credit.write_gray_q*] -to [get_cells u_credit.u_write_sync.stage1_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_credit.read_gray_q*] -to [get_cells u_credit.u_read_sync.stage1_q*]
set_false_path -hold -from [get_cells u_credit.read_gray_q*] -to [get_cells u_credit.u_read_sync.stage1_q*]
# Slot words, as the fill FIFO's words.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_credit.fifo_q*] -to [get_clocks fclk]
set_false_path -hold -from [get_cells u_credit.fifo_q*] -to [get_clocks fclk]

# Scan chains
# scan_en is 0 in the functional mode, so no flop samples SI. The chains cross from the fabric flops to the
# compute flops once, in chain 13, and that shift link is bounded here like every other crossing; the shift
# mode times it on one clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock fclk] -through [get_pins */SI] \
  -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock fclk] -through [get_pins */SI] -to [get_clocks clk]
