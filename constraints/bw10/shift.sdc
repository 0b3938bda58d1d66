# CLOCKS
# The tester drives both clocks at 20 MHz with their rising edges aligned.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name axi_aclk -period 50.0 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may bring either clock to its pin up to 0.6 ns, the skew limit, before the other. Paths
# between the two clocks take that offset on top of the uncertainty, in both directions.
set_clock_uncertainty -setup 0.9 -from clk -to axi_aclk
set_clock_uncertainty -setup 0.9 -from axi_aclk -to clk
set_clock_uncertainty -hold 0.65 -from clk -to axi_aclk
set_clock_uncertainty -hold 0.65 -from axi_aclk -to clk

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode drives each internal reset straight from its port.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
# The sky130 reference netlist sets its own kit's buffer before reading this file.
if {![info exists driver_cell]} {
    set driver_cell sg13g2_buf_4
}
set_driving_cell -lib_cell $driver_cell -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
# The SRAMs have slow and fast views of their own, so the cell derate covers them too.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set axi_arrival [at_mean_arrival axi_aclk]

# Scan chains 0 to 13 shift on clk and chains 14 and 15 on axi_aclk.
set clk_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}
set clk_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}
set axi_scan_in {scan_in[14] scan_in[15]}
set axi_scan_out {scan_out[14] scan_out[15]}

# ports on clk
set clk_inputs [get_ports [concat $clk_scan_in {lane_valid[*] lane_cell[*] cell_ready l1_tx_ready l1_rx_valid
    l1_rx_cell[*] l1_rx_last}]]
set_input_delay {*}$clk_arrival -max 20.0 $clk_inputs
set_input_delay {*}$clk_arrival -min 0.0 $clk_inputs
set clk_outputs [get_ports [concat $clk_scan_out {lane_ready[*] cell_valid cell_data[*] cell_first cell_last
    cell_frame cell_kind[*] l1_tx_valid l1_tx_data[*] l1_tx_last l1_rx_ready}]]
set_output_delay {*}$clk_arrival -max 20.0 $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0 $clk_outputs

# ports on axi_aclk
set axi_inputs [get_ports [concat $axi_scan_in {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]]
set_input_delay {*}$axi_arrival -max 20.0 $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set axi_outputs [get_ports [concat $axi_scan_out {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]]
set_output_delay {*}$axi_arrival -max 20.0 $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# RESETS
# In test mode rst_n and axi_aresetn reach every register of their domain directly. The tester changes
# them between loads, with no timing to either clock, so the assertion and release are bounded to one
# functional clk period, as in functional mode, and have no hold check.
set_max_delay 7.954 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
