# CLOCKS
create_clock -name clk -period 7.954 [get_ports clk]

# axi_aclk is clk divided by two outside the block, so its rising edges meet every other rising edge of clk.
# The two clocks are timed together: there are no clock groups and no false paths between them.
create_clock -name axi_aclk -period 15.908 -waveform {0 7.954} [get_ports axi_aclk]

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
# Functional mode keeps the scan multiplexers on their data inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes each internal reset from its synchronizer, not from the port.
set_case_analysis 0 [get_ports test_mode]

# INTERFACES
set lane_inputs [get_ports {lane_valid[*] lane_cell[*]}]
set lane_outputs [get_ports {lane_ready[*]}]
set cell_inputs [get_ports cell_ready]
set cell_outputs [get_ports {cell_valid cell_data[*] cell_first cell_last cell_frame cell_kind[*]}]
set l1_inputs [get_ports {l1_tx_ready l1_rx_valid l1_rx_cell[*] l1_rx_last}]
set l1_outputs [get_ports {l1_tx_valid l1_tx_data[*] l1_tx_last l1_rx_ready}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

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

# lanes from the interleaver
set_input_delay {*}$clk_arrival -max 3.2 $lane_inputs
set_input_delay {*}$clk_arrival -min 0.0 $lane_inputs
set_output_delay {*}$clk_arrival -max 3.2 $lane_outputs
set_output_delay {*}$clk_arrival -min 0.0 $lane_outputs

# cell stream to the OFDM builder
set_input_delay {*}$clk_arrival -max 3.6 $cell_inputs
set_input_delay {*}$clk_arrival -min 0.0 $cell_inputs
set_output_delay {*}$clk_arrival -max 3.6 $cell_outputs
set_output_delay {*}$clk_arrival -min 0.0 $cell_outputs

# L1 encoder
set_input_delay {*}$clk_arrival -max 4.32 $l1_inputs
set_input_delay {*}$clk_arrival -min 0.0 $l1_inputs
set_output_delay {*}$clk_arrival -max 4.32 $l1_outputs
set_output_delay {*}$clk_arrival -min 0.0 $l1_outputs

# AXI4-Lite slave
set_input_delay {*}$axi_arrival -max 7.2 $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_arrival -max 7.2 $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# scan ports
# They carry no function in this mode, so they get a nominal 1 ns outside and are held to one cycle of
# their chain's clock. Chains 0 to 13 shift on clk and chains 14 and 15 on axi_aclk.
set clk_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set axi_scan [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$clk_arrival -max 1.0 $clk_scan
set_input_delay {*}$clk_arrival -min 0.0 $clk_scan
set_input_delay {*}$axi_arrival -max 1.0 $axi_scan
set_input_delay {*}$axi_arrival -min 0.0 $axi_scan
set clk_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set axi_scan [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$clk_arrival -max 1.0 $clk_scan
set_output_delay {*}$clk_arrival -min 0.0 $clk_scan
set_output_delay {*}$axi_arrival -max 1.0 $axi_scan
set_output_delay {*}$axi_arrival -min 0.0 $axi_scan

# RESETS
# rst_n and axi_aresetn are asynchronous at the ports and each enters its own fb_reset_sync, so they carry
# no clock. The assertion is bounded to one clk period instead, so that every register of the domain is
# in reset by the next edge, and has no hold check.
set_max_delay 7.954 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]

# LANE MEMORY READS
set lane_banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
# A lane bank is read at most every other cycle and its data is captured two edges after the read, as the
# lane memory wrapper asserts and its proof shows, so its read data has two clk periods.
set_multicycle_path 2 -setup -from $lane_banks
# The capture edge of that read keeps its hold check against the read's own launch edge.
set_multicycle_path 1 -hold -from $lane_banks
