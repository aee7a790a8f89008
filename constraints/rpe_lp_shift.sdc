# POWER RECOVERY LEVEL, SHIFT MODE
# The core period of the functional mode, from which the bounds of crossings and reset inputs
# follow. It equals clk_period in constraints/rpe_lp_func.sdc, which the level's constraint
# check compares.
set clk_period 937

# CLOCKS
# Both clocks shift at 10 ns. They stay asynchronous, and each chain holds one clock only.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so their own delays take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# SCAN ENABLE
# Shift mode holds scan_en high. It also opens every clock gate. scan_en itself is not timed
# here: timed on both clocks within the scan budget (2.5 ns), each clock's delay would reach the
# other clock's registers as a crossing of 2.5 ns, beyond the one core period that bounds every
# crossing. make scan-en-window times it on the final layout instead.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Scan ports
# The tester drives scan_in and samples scan_out within a quarter of the 10 ns shift period
# (2.5 ns), from the mean clock arrival, on the clock of each chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$core_edge -max 2500 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 2500 [get_ports scan_in[15]]
set_input_delay {*}$ring_edge -min 0 [get_ports scan_in[15]]
set_output_delay {*}$ring_edge -max 2500 [get_ports scan_out[15]]
set_output_delay {*}$ring_edge -min 0 [get_ports scan_out[15]]

# Functional ports
# The functional ports keep their functional budgets. They matter only in capture cycles.
set_input_delay {*}$core_edge -max 375 [get_ports {prop_valid prop_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {prop_valid prop_data*}]
set_output_delay {*}$core_edge -max 375 [get_ports prop_ready]
set_output_delay {*}$core_edge -min 0 [get_ports prop_ready]
set_input_delay {*}$core_edge -max 420 [get_ports pool_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pool_ready]
set_output_delay {*}$core_edge -max 420 [get_ports {pool_valid pool_data* pool_last}]
set_output_delay {*}$core_edge -min 0 [get_ports {pool_valid pool_data* pool_last}]
set_input_delay {*}$core_edge -max 515 [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$core_edge -min 0 [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast}]
set_output_delay {*}$core_edge -max 515 [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_rready}]
set_output_delay {*}$core_edge -min 0 [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_rready}]
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_din* ring_din_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_din* ring_din_valid}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_dout* ring_dout_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_dout* ring_dout_valid}]

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. Every functional path between them ends in a synchronizer
# or in a register that loads only after a synchronized handshake, so its delay is bounded by
# one core period, as in the functional mode, and its hold is not checked. No scan chain crosses.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESET INPUTS
# Both resets are asynchronous and enter through two-flop synchronizers, so the path from each
# port to its synchronizer is bounded by one core period and its hold is not checked.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
