# SPEED GRADE 1.2 GHZ, FUNCTIONAL MODE
# The core period is set once here, and every figure that follows the period comes from it:
# the clock, the scan port budget and the bounds of crossings and reset inputs. The port
# budgets of the neighbours stay in ps as at 1.067 GHz.
set clk_period 833

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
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
# The functional mode holds scan_en low. The layout flow sets RPE_SCAN_FREE and leaves
# it free, so that the shift paths get their hold repair in the same runs.
set scan_free [expr {[info exists ::env(RPE_SCAN_FREE)] && $::env(RPE_SCAN_FREE)}]
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
# The block's timing models are written with RPE_MODEL_VIEW set and no driving cell, because
# a model can count the buffer's delay into every arc, clock insertion included.
set model_view [expr {[info exists ::env(RPE_MODEL_VIEW)] && $::env(RPE_MODEL_VIEW)}]
if {!$model_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Proposal stream
set_input_delay {*}$core_edge -max 375 [get_ports {prop_valid prop_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {prop_valid prop_data*}]
set_output_delay {*}$core_edge -max 375 [get_ports prop_ready]
set_output_delay {*}$core_edge -min 0 [get_ports prop_ready]

# Pooled output
set_input_delay {*}$core_edge -max 420 [get_ports pool_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pool_ready]
set_output_delay {*}$core_edge -max 420 [get_ports {pool_valid pool_data* pool_last}]
set_output_delay {*}$core_edge -min 0 [get_ports {pool_valid pool_data* pool_last}]

# AXI read port
set_input_delay {*}$core_edge -max 515 [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$core_edge -min 0 [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast}]
set_output_delay {*}$core_edge -max 515 [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_rready}]
set_output_delay {*}$core_edge -min 0 [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_rready}]

# Register ring
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_din* ring_din_valid}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_din* ring_din_valid}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_dout* ring_dout_valid}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_dout* ring_dout_valid}]

# Scan ports
# Chains 0 to 14 shift on clk and chain 15 on ring_clk. In this mode the scan inputs reach
# only flip-flops whose scan mux is off, and the outputs show functional state, so they take
# a budget of a third of the clk period (4 ns on ring_clk) that no neighbour depends on.
set scan_budget [expr {$clk_period / 3.0}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 4000 [get_ports scan_in[15]]
set_input_delay {*}$ring_edge -min 0 [get_ports scan_in[15]]
set_output_delay {*}$ring_edge -max 4000 [get_ports scan_out[15]]
set_output_delay {*}$ring_edge -min 0 [get_ports scan_out[15]]
if {$scan_free} {
  set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  # Only the layout flow reads this branch. scan_en is timed on clk here to give the shift
  # paths their hold repair, but it changes only between modes, so its setup into the
  # ring_clk flip-flops is not a crossing to repair. Sign-off holds it by case analysis in
  # both modes (0 in func, 1 in shift); make scan-en-window times it on the final layout.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. Every path between them ends in a synchronizer or in a
# register that loads only after a synchronized handshake, so its delay is bounded by one clk
# period (the faster clock) and its hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESET INPUTS
# Both resets are asserted and released asynchronously and enter through two-flop synchronizers,
# so the path from each port to its synchronizer is bounded by one clk period and its hold is
# not checked.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
