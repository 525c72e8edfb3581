# Mistley-FRM scan shift mode

set shift_period 50.0

proc share {percent period} {
    return [format %.3f [expr {$percent * $period / 100.0}]]
}

# Shift clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]
set_clock_uncertainty -setup 1.5 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axil_clk}]

# Hold the scan enable and test mode on while shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive while shifting. Test mode passes each reset pin
# straight to its domain, so a reset pin would otherwise reach the ready
# outputs through the bypass within one shift cycle.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axil_rst_n]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derate cells and wires for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty is a typical view only
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Bound every transition at 0.5 ns, as in the functional mode
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

# Scan chains, the first one on the AXI4-Lite flops
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [share 50 $shift_period] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [share 50 $shift_period] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axil -max [share 50 $shift_period] [get_ports {scan_in[0]}]
set_input_delay {*}$axil -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$axil -max [share 50 $shift_period] [get_ports {scan_out[0]}]
set_output_delay {*}$axil -min 0 [get_ports {scan_out[0]}]

# Core ports
set core_in [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*]
                        tdm_valid tdm_data[*] tdm_channel[*] tdm_word[*] rad_ready acm_req acm_req_profile[*]
                        scan_en test_mode}]
set core_out [get_ports {s_axis_tready tdm_ready rad_valid rad_sof rad_data[*] rad_profile[*]
                         acm_ack acm_ack_frame[*]}]
set_input_delay {*}$core -max [share 50 $shift_period] $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max [share 50 $shift_period] $core_out
set_output_delay {*}$core -min 0 $core_out

# Register access ports
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                        s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                         s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axil -max [share 50 $shift_period] $axil_in
set_input_delay {*}$axil -min 0 $axil_in
set_output_delay {*}$axil -max [share 50 $shift_period] $axil_out
set_output_delay {*}$axil -min 0 $axil_out

# Resets
set_input_delay {*}$core -max [share 50 $shift_period] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axil -max [share 50 $shift_period] [get_ports axil_rst_n]
set_input_delay {*}$axil -min 0 [get_ports axil_rst_n]
