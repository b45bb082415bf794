# Isar-Demod functional mode

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks

create_clock -name clk -period 9.523 [get_ports clk]

# The chip's clock controller divides axil_clk from clk and delivers both
# rising edges aligned at the east pins. Declaring it as a port clock with
# twice the period and the same rising edge gives exactly the relation of a
# divide-by-2 generated clock, without a master path that does not exist
# inside this block, so every crossing between the two is timed.
create_clock -name axil_clk -period 19.046 -waveform {0.0 9.523} [get_ports axil_clk]

set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -setup 0.5 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axil_clk}]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode

# Functional mode holds scan shift off, so only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
# Functional mode routes every reset through its synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# Derates

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, which stands in at every corner, so
# their cells get twice the OCV derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Electrical limits

# The cell library's own default limit, set on the design so that it also
# holds the ports and the SRAM pins whose views ask for 0.04 ns.
set_max_transition 1.5 [current_design]

# Drivers and loads

set sample_inputs [get_ports {s_axis_smp_tdata[*] s_axis_smp_tvalid s_axis_smp_tdest[*]}]
set sample_outputs [get_ports s_axis_smp_tready]
set decision_inputs [get_ports m_axis_dec_tready]
set decision_outputs [get_ports {m_axis_dec_tdata[*] m_axis_dec_tvalid m_axis_dec_tdest[*] m_axis_dec_tlast m_axis_dec_tuser}]
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set control_scan_input [get_ports {scan_in[15]}]
set control_scan_output [get_ports {scan_out[15]}]
set test_inputs [get_ports {scan_en scan_mode}]

# The chip's clock tree ends in a strong clock buffer, and each neighbour
# drives its pins from a small buffer. The AXI4-Lite pins see the longer
# wire to the distant fabric, so twice the load of the other outputs.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk axil_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 $control_outputs

# Port delays

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival axil_clk]

# Sample stream, south edge
# The channelizer abuts, so its 3.8 ns holds in both directions, tready
# included.
set_input_delay {*}$core -max 3.8 $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs
set_output_delay {*}$core -max 3.8 $sample_outputs
set_output_delay {*}$core -min 0.0 $sample_outputs

# Decision stream, north edge
# The 4.3 ns of the decision stream holds in both directions, tready
# included.
set_input_delay {*}$core -max 4.3 $decision_inputs
set_input_delay {*}$core -min 0.0 $decision_inputs
set_output_delay {*}$core -max 4.3 $decision_outputs
set_output_delay {*}$core -min 0.0 $decision_outputs

# AXI4-Lite control, north edge
set_input_delay {*}$control -max 9.5 $control_inputs
set_input_delay {*}$control -min 0.0 $control_inputs
set_output_delay {*}$control -max 9.5 $control_outputs
set_output_delay {*}$control -min 0.0 $control_outputs

# Scan and test pins, east edge, at half of their clock
set_input_delay {*}$core -max 4.762 [concat $core_scan_inputs $test_inputs]
set_input_delay {*}$core -min 0.0 [concat $core_scan_inputs $test_inputs]
set_output_delay {*}$core -max 4.762 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$control -max 9.523 $control_scan_input
set_input_delay {*}$control -min 0.0 $control_scan_input
set_output_delay {*}$control -max 9.523 $control_scan_output
set_output_delay {*}$control -min 0.0 $control_scan_output

# Resets, east edge

# Both resets assert asynchronously and are released through two-flop
# synchronizers in every domain. Their pins therefore carry no input delay and
# get a bound on wire and buffer delay to the synchronizers instead of a
# recovery check against the clock tree, and no removal check.
set_max_delay -ignore_clock_latency 9.523 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The same holds for the AXI4-Lite reset, against its own clock.
set_max_delay -ignore_clock_latency 19.046 -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
