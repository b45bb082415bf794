# Isar-Demod flow settings

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Platform
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set flow_dir [setting FLOW_DIR build/flow]
set views_dir $flow_dir/views
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $views_dir/sky130_fd_sc_hd.lef
set sample_buffer_master sky130_sram_2kbyte_1rw1r_32x512_8
set hypothesis_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lefs [list $views_dir/$sample_buffer_master.lef $views_dir/$hypothesis_master.lef]
set slow_libs [list \
    $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $views_dir/${sample_buffer_master}_TT_1p8V_25C.lib \
    $views_dir/${hypothesis_master}_TT_1p8V_25C.lib]
set site unithd
# Cells that the final layout must not hold. and2_0 broke the kit's npc.2
# spacing against cells of the next row at eight places of the first full
# layout.
set barred_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__and2_0
}
# Repair may choose none of those, and no latch, clock gate or flop, which
# come only from the RTL and scan insertion.
set dont_use [concat $barred_cells {
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__df*
}]
set threads 8
set seed 1

# Design
set top isar_demod
set netlist [setting FLOW_NETLIST build/flow/synth/isar_demod.v]
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# Floorplan
set utilization 0.55
set aspect 4.0
set core_margin 10.0
set site_width 0.46
set row_height 2.72
set gcell_pitch 6.9
set macro_top_offset 0.8
set flush_tolerance 0.8
set min_channel 60.0
set macro_halo [setting MACRO_HALO 5.0]
set mouth_depth 30.0
set select_strip_width 340.0
set fifo_strip_offset 100.0
set fifo_strip_width 440.0
set min_box_depth 10.0
# The centre stage of the demultiplexer is small, and its strip must also
# hold the leaf buffers of its clock root.
set demux_box_depth 30.0
set region_target 0.55
set spare_channel_density [setting SPARE_CHANNEL_DENSITY 35]
set spare_region_target 0.53
set port_region_target 0.45
set region_density_limit 0.60
set region_placed_limit 0.70
set pin_layers_vertical {met2 met4}
set pin_layers_horizontal {met3}
set pin_edge_margin 5.0
set east_pin_span 240.0
set routing_layers met1-met4

# Unit patterns by placement region, as the synthesized netlist names them
set lane_pattern {g_lane\[([0-9]+)\]\.u_lane\.}
set band_patterns {g_lane*.u_lane.* *}
set select_units {u_select}
set phase_array_patterns {u_search.u_history.*}
# The write FIFO and the read capture registers of each sample buffer go in
# one strip along its data pins.
set fifo_patterns {u_buffer.u_fifo.* u_buffer.window_iq*}
# Only the centre stage of the demultiplexer; its lane stage registers go
# beside their lanes with the band, so that one bus leaves the centre.
set demux_patterns {u_demux.centre_* u_demux.ready_q* u_demux.bad_dest*}
# The synchronizers of the register block's resets stand with it, so that
# its clock tree stays small. The core's stay by the reset pins.
set control_patterns {u_packer.* u_regs.* u_rst_axil.* u_rst_core_axil.*}
set reset_patterns {u_rst_*}
set reset_width 30.0

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 112.0
set strap4_offset 13.6
set strap5_width 3.2
set strap5_step 45.0
set strap5_first 22.5

# Scan
set scan_chains 16
set control_chain 15
# The plan gives about 1,100 flops a chain. The 16,860 core flops of the
# mended detector need 1,124 in each of the 15 core chains.
set scan_chain_limit 1150
# Chains whose last flop lies farther than this from the scan output end on
# a flop of the last core chain.
set scan_end_reach 2000.0
set scan_column 60.0
set scan_repeat_step 800.0
set scan_repeat_spread 12.0
set scan_repeater sky130_fd_sc_hd__buf_4
set asynchronous_ports {rst_n axil_rst_n}

# Spare cells
set spare_cells {
    sky130_fd_sc_hd__nand2_2 4
    sky130_fd_sc_hd__nor2_2 4
    sky130_fd_sc_hd__inv_2 4
    sky130_fd_sc_hd__mux2_2 2
    sky130_fd_sc_hd__a21oi_2 2
    sky130_fd_sc_hd__o21ai_2 2
    sky130_fd_sc_hd__xor2_2 2
}
set spare_site 40.0
set spare_regions {select_* control}

# Placement
# The band's cells fill half of it. At a target of 0.60 the placer packed
# the window searches in clumps, whose wiring left a few tracks of global
# overflow beside the north centre SRAMs; near the band's own fill it
# spreads them.
set place_density [setting PLACE_DENSITY 0.52]
set place_overflow 0.10
set place_routability [setting PLACE_ROUTABILITY 0]

# Repair
set max_fanout 20
set reset_buffer sky130_fd_sc_hd__buf_16
set reset_trunk_step 700.0
set tie_cell sky130_fd_sc_hd__conb_1
set setup_margin 0.0

# Placed timing
set report_paths 40
set unit_slack 0.5
