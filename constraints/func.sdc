source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] .. build grade grade.tcl]

# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_ring -period 1000 [get_ports clk_ring]
set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the shift enable low, so the SRAM enables and the scan muxes take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES AND LIMITS
grade_derates [grade_role]
set_max_transition $grade_data_transition [current_design]
set_max_transition $grade_clock_transition -clock_path [all_clocks]
set_max_transition $grade_data_transition -data_path [all_clocks]

# CLK_CORE STREAMS
set core [at_mean_arrival clk_core]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core -max 560 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 500 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# CLK_CORE SCAN CHAINS 0 TO 7
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 560 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# CLK_RING RING
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 550 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 500 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# CLK_RING SCAN CHAINS 8 AND 9
set ring_scan_in [get_ports {scan_in[8] scan_in[9]}]
set ring_scan_out [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$ring -max 550 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 500 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# RESETS
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
# rst_core_n is asynchronous and reaches only the set pins and first stage of its synchronizer. Bound the wire to 1 ns from the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold or removal check on rst_core_n, because the synchronizer resolves an arrival in any cycle.
set_false_path -hold -from [get_ports rst_core_n]
# rst_ring_n is asynchronous and reaches only the first stage of its synchronizer. Bound the wire to 1 ns from the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_ring_n]
# No hold check on rst_ring_n, because the synchronizer resolves an arrival in any cycle.
set_false_path -hold -from [get_ports rst_ring_n]
