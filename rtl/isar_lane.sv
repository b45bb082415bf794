// Demodulator lane

module isar_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [2:0]  leak,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        drop,
  input  logic        dec_pop,
  output logic        dec_valid,
  output logic [2:0]  dec_code,
  output logic        dec_mode,
  output logic        dec_last,
  output logic        dec_abort,
  output logic        busy,
  output logic        packet_done,
  output logic        packet_abort,
  output logic [2:0]  hypothesis,
  output logic [9:0]  ref_phase
);

  logic               gated_clk;
  logic               gate_enable;

  logic               accept;
  logic [9:0]         accept_index;
  logic               fifo_busy;
  logic               samples_ready;
  logic               window_valid;
  logic [23:0]        window_iq;

  logic               payload_begin;
  logic               restart;
  logic [9:0]         start_index;
  logic               mode;
  logic [3:0]         short_symbols;
  logic               ring_read;
  logic               slot_start;
  logic [2:0]         slot_hyp;
  logic               flush_release;

  logic               iq_valid;
  logic signed [13:0] i_value;
  logic signed [13:0] q_value;
  logic               phase_early;
  logic               phase_valid;
  logic [9:0]         phase;
  logic [7:0]         magnitude;

  logic               result_valid;
  logic [2:0]         result_hyp;
  logic [11:0]        result_metric;
  logic [2:0]         result_code;
  logic [8:0]         result_ref;
  logic [7:0]         result_change;

  logic               selected;
  logic [3:0]         backlog;
  logic               release_valid;
  logic [2:0]         release_code;
  logic [9:0]         release_ref;
  logic               release_done;

  // Clock gate
  isar_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sequencer, on both clocks
  isar_lane_ctrl u_ctrl (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .sample_valid   (sample_valid),
    .start_flag     (sample_data[24]),
    .mode_flag      (sample_data[25]),
    .end_flag       (sample_data[26]),
    .accept         (accept),
    .accept_index   (accept_index),
    .fifo_busy      (fifo_busy),
    .samples_ready  (samples_ready),
    .selected       (selected),
    .backlog        (backlog),
    .release_valid  (release_valid),
    .release_code   (release_code),
    .release_ref    (release_ref),
    .release_done   (release_done),
    .dec_pop        (dec_pop),
    .gate_enable    (gate_enable),
    .payload_active (busy),
    .payload_begin  (payload_begin),
    .restart        (restart),
    .start_index    (start_index),
    .mode           (mode),
    .short_symbols  (short_symbols),
    .ring_read      (ring_read),
    .slot_start     (slot_start),
    .slot_hyp       (slot_hyp),
    .flush_release  (flush_release),
    .dec_valid      (dec_valid),
    .dec_code       (dec_code),
    .dec_mode       (dec_mode),
    .dec_last       (dec_last),
    .dec_abort      (dec_abort),
    .packet_done    (packet_done),
    .packet_abort   (packet_abort),
    .ref_phase      (ref_phase)
  );

  // Write FIFO and sample ring, on both clocks
  isar_sample_buffer u_buffer (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .clock_on       (gate_enable),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_iq      (sample_data[23:0]),
    .payload_active (busy),
    .payload_begin  (payload_begin),
    .restart        (restart),
    .start_index    (start_index),
    .ring_read      (ring_read),
    .accept         (accept),
    .accept_index   (accept_index),
    .fifo_busy      (fifo_busy),
    .drop           (drop),
    .samples_ready  (samples_ready),
    .window_valid   (window_valid),
    .window_iq      (window_iq)
  );

  // Frame processing on the gated clock
  isar_interpolator u_interp (
    .clk          (gated_clk),
    .core_clk     (clk),
    .clock_on     (gate_enable),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .restart      (restart),
    .window_valid (window_valid),
    .window_iq    (window_iq),
    .slot_start   (slot_start),
    .slot_hyp     (slot_hyp),
    .iq_valid     (iq_valid),
    .i_out        (i_value),
    .q_out        (q_value)
  );

  isar_phase u_phase (
    .clk         (gated_clk),
    .core_clk    (clk),
    .clock_on    (gate_enable),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .restart     (restart),
    .in_valid    (iq_valid),
    .i_in        (i_value),
    .q_in        (q_value),
    .phase_early (phase_early),
    .phase_valid (phase_valid),
    .phase       (phase),
    .magnitude   (magnitude)
  );

  isar_window_search u_search (
    .clk           (gated_clk),
    .core_clk      (clk),
    .clock_on      (gate_enable),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .restart       (restart),
    .payload_begin (payload_begin),
    .mode          (mode),
    .phase_early   (phase_early),
    .phase_valid   (phase_valid),
    .phase         (phase),
    .magnitude     (magnitude),
    .result_valid  (result_valid),
    .result_hyp    (result_hyp),
    .result_metric (result_metric),
    .result_code   (result_code),
    .result_ref    (result_ref),
    .result_change (result_change)
  );

  isar_hyp_select u_select (
    .clk           (gated_clk),
    .core_clk      (clk),
    .clock_on      (gate_enable),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .restart       (restart),
    .payload_begin (payload_begin),
    .leak          (leak),
    .short_symbols (short_symbols),
    .slot_start    (slot_start),
    .slot_hyp      (slot_hyp),
    .result_valid  (result_valid),
    .result_hyp    (result_hyp),
    .result_metric (result_metric),
    .result_code   (result_code),
    .result_ref    (result_ref),
    .result_change (result_change),
    .flush_release (flush_release),
    .hypothesis    (hypothesis),
    .backlog       (backlog),
    .selected      (selected),
    .release_valid (release_valid),
    .release_code  (release_code),
    .release_ref   (release_ref),
    .release_done  (release_done)
  );

endmodule
