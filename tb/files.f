rtl/isar_axil_front.sv
rtl/isar_clock_gate.sv
rtl/isar_demod.sv
rtl/isar_event_counter.sv
rtl/isar_hyp_select.sv
rtl/isar_input_demux.sv
rtl/isar_interpolator.sv
rtl/isar_lane.sv
rtl/isar_lane_ctrl.sv
rtl/isar_output_packer.sv
rtl/isar_phase.sv
rtl/isar_phase_history.sv
rtl/isar_regs.sv
rtl/isar_reset_sync.sv
rtl/isar_sample_buffer.sv
rtl/isar_skid_buffer.sv
rtl/isar_sram_256x32.sv
rtl/isar_sram_512x32.sv
rtl/isar_window_search.sv
rtl/isar_write_fifo.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_fd_sc_hd__sdlclkp_4.v
tb/isar_demod_tb.sv
tb/isar_gate_check.sv
tb/isar_flush_check.sv
