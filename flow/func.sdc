# Mistley-FRM functional mode

# The flow aims at the rev B period by setting CLK_PERIOD_NS to 12.7. Sign-off
# reads this file with the default.
set clk_period 13.2
if {[info exists ::env(CLK_PERIOD_NS)] && $::env(CLK_PERIOD_NS) ne ""} {
    set clk_period $::env(CLK_PERIOD_NS)
}
set axil_period [expr {2 * $clk_period}]

proc share {percent period} {
    return [format %.3f [expr {$percent * $period / 100.0}]]
}

# Setup uncertainty: 3% of the period, and never below the specification's
# least figures, 0.396 ns on clk and 0.792 ns on axil_clk (3% of the rev A
# periods). Both revisions keep those: at 12.7 ns they stand 15 and 30 ps
# above 3% of the faster periods.
proc setup_uncertainty {period least} {
    return [format %.3f [expr {max(0.03 * $period, $least)}]]
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [setup_uncertainty $clk_period 0.396] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI4-Lite clock
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup [setup_uncertainty $axil_period 0.792] [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# Hold scan and test off in functional operation. The scan flops' shift
# inputs are still timed, so repair mends their hold with these held. The
# flow leaves both controls free and untimed instead, because a held net
# gets no slew, and repair would then leave the scan enable's tree to 5,000
# flops and the test mode's tree to the clock gates unbuffered (2.87 ns at ss
# in run r07). With test_mode free, each reset pin reaches every register of
# its domain through the scan bypass of its synchronizer; sign-off holds
# test_mode low in this mode and each reset pin inactive in shift mode, so the
# flow leaves the reset pins untimed too (their synchronizers stand beside
# the pins, see flow/pin_registers.tcl).
if {[info exists ::env(MISTLEY_FLOW)]} {
    set_false_path -from [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {rst_n axil_rst_n}]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# The core's read answer, three clk periods from the read address. The
# AXI4-Lite slave holds rd_addr from the axil_clk edge that loads it until
# the read ends, and takes the answer registers (rd_data and rd_err of the
# register file, rd_data of the counters, which load from rd_addr on every
# clk edge) at an axil_clk edge two or more after the one that loaded
# rd_addr: four clk edges or more, with axil_clk at half the core clock and
# rising edges aligned, so the register that the slave takes loaded three
# clk periods or more after rd_addr changed. tests/read_hold.sby proves for
# every input sequence of the slave that rd_addr does not change at the
# axil_clk edge before one that takes the answer (make check-read-hold). In
# run r18 this path crossed the die twice and missed 13.2 ns by 0.144 ns in
# sign-off.
set read_address [get_cells u_axil_slave/rd_addr*]
set read_answer [get_cells {u_regfile/rd_data* u_regfile/rd_err* u_counters/rd_data*}]
set_multicycle_path -setup -end 3 -from $read_address -to $read_answer
# Its hold check stays at the edge that launches rd_addr
set_multicycle_path -hold -end 2 -from $read_address -to $read_answer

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

# Bound every transition at 0.5 ns. The flow's SRAM Liberty has no limit on
# the address and mask pins (the kit's 0.04 ns is met by no cell at ss), so
# this bound, the macro's own default limit, holds them.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

# Packet ingress
set packet_in [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*]}]
set_input_delay {*}$core -max [share 40 $clk_period] $packet_in
set_input_delay {*}$core -min 0 $packet_in
set_output_delay {*}$core -max [share 40 $clk_period] [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# TDM ingress
set tdm_in [get_ports {tdm_valid tdm_data[*] tdm_channel[*] tdm_word[*]}]
set_input_delay {*}$core -max [share 40 $clk_period] $tdm_in
set_input_delay {*}$core -min 0 $tdm_in
set_output_delay {*}$core -max [share 40 $clk_period] [get_ports tdm_ready]
set_output_delay {*}$core -min 0 [get_ports tdm_ready]

# Radio egress
set radio_out [get_ports {rad_valid rad_sof rad_data[*] rad_profile[*]}]
set_output_delay {*}$core -max [share 50 $clk_period] $radio_out
set_output_delay {*}$core -min 0 $radio_out
set_input_delay {*}$core -max [share 50 $clk_period] [get_ports rad_ready]
set_input_delay {*}$core -min 0 [get_ports rad_ready]

# Capacity change
set acm_in [get_ports {acm_req acm_req_profile[*]}]
set acm_out [get_ports {acm_ack acm_ack_frame[*]}]
set_input_delay {*}$core -max [share 55 $clk_period] $acm_in
set_input_delay {*}$core -min 0 $acm_in
set_output_delay {*}$core -max [share 55 $clk_period] $acm_out
set_output_delay {*}$core -min 0 $acm_out

# Register access
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                        s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                         s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axil -max [share 45 $axil_period] $axil_in
set_input_delay {*}$axil -min 0 $axil_in
set_output_delay {*}$axil -max [share 45 $axil_period] $axil_out
set_output_delay {*}$axil -min 0 $axil_out

# Test controls
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [share 50 $clk_period] $test_in
set_input_delay {*}$core -min 0 $test_in

# Scan chains, the first one on the AXI4-Lite flops
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [share 50 $clk_period] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [share 50 $clk_period] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axil -max [share 50 $axil_period] [get_ports {scan_in[0]}]
set_input_delay {*}$axil -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$axil -max [share 50 $axil_period] [get_ports {scan_out[0]}]
set_output_delay {*}$axil -min 0 [get_ports {scan_out[0]}]

# Resets
set_input_delay {*}$core -max [share 50 $clk_period] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axil -max [share 50 $axil_period] [get_ports axil_rst_n]
set_input_delay {*}$axil -min 0 [get_ports axil_rst_n]

# Bound each reset input to one period of its clock and drop its hold check.
# Both enter asynchronously and pass a two-flop synchronizer, so only their
# arrival within a cycle is timed, never a race with a clock edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports axil_rst_n] $axil_period
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
