// Isar-Demod top level

module isar_demod #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  input  logic [31:0] s_axis_smp_tdata,
  input  logic        s_axis_smp_tvalid,
  output logic        s_axis_smp_tready,
  input  logic [2:0]  s_axis_smp_tdest,

  output logic [7:0]  m_axis_dec_tdata,
  output logic        m_axis_dec_tvalid,
  input  logic        m_axis_dec_tready,
  output logic [2:0]  m_axis_dec_tdest,
  output logic        m_axis_dec_tlast,
  output logic        m_axis_dec_tuser,

  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Reset synchronizers. The lanes, demultiplexer and packer take the
  // core reset with asynchronous assertion. The register file and both
  // halves of the hand-off take resets whose assertion is synchronized
  // in their own domain, so they clear only on a clock edge. The
  // AXI4-Lite readies (either reset) and response valids (axil_rst_n)
  // take resets in axil_clk with asynchronous assertion, so the port
  // drops them at once.
  logic core_rst_n;
  logic core_sync_rst_n;
  logic axil_rst_core_n;
  logic axil_sync_rst_n;
  logic core_rst_axil_n;
  logic axil_async_rst_n;
  logic core_async_rst_axil_n;
  logic ready_rst_n;

  isar_reset_sync #(.SYNC_ASSERT(1'b0)) u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  isar_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_rst_n)
  );

  isar_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_axil_core (
    .clk       (clk),
    .rst_n     (axil_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axil_rst_core_n)
  );

  isar_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_axil (
    .clk       (axil_clk),
    .rst_n     (axil_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axil_sync_rst_n)
  );

  isar_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_core_axil (
    .clk       (axil_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_axil_n)
  );

  isar_reset_sync #(.SYNC_ASSERT(1'b0)) u_rst_axil_async (
    .clk       (axil_clk),
    .rst_n     (axil_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axil_async_rst_n)
  );

  isar_reset_sync #(.SYNC_ASSERT(1'b0)) u_rst_core_axil_async (
    .clk       (axil_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_async_rst_axil_n)
  );

  // Clear the readies on either reset
  assign ready_rst_n = axil_async_rst_n & core_async_rst_axil_n;

  // Sample stream to the lanes
  logic [LANES-1:0]       sample_valid;
  logic [LANES-1:0][26:0] sample_data;
  logic                   bad_dest;

  isar_input_demux #(.LANES(LANES)) u_demux (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tready (s_axis_smp_tready),
    .s_axis_smp_tdest  (s_axis_smp_tdest),
    .lane_valid        (sample_valid),
    .lane_data         (sample_data),
    .bad_dest          (bad_dest)
  );

  // Lanes
  logic [LANES-1:0]       lane_enable;
  logic [2:0]             leak;
  logic [LANES-1:0]       drop;
  logic [LANES-1:0]       dec_pop;
  logic [LANES-1:0]       dec_valid;
  logic [LANES-1:0][2:0]  dec_code;
  logic [LANES-1:0]       dec_mode;
  logic [LANES-1:0]       dec_last;
  logic [LANES-1:0]       dec_abort;
  logic [LANES-1:0]       busy;
  logic [LANES-1:0]       packet_done;
  logic [LANES-1:0]       packet_abort;
  logic [LANES-1:0][2:0]  hypothesis;
  logic [LANES-1:0][9:0]  ref_phase;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    isar_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .enable       (lane_enable[lane]),
      .leak         (leak),
      .sample_valid (sample_valid[lane]),
      .sample_data  ({5'd0, sample_data[lane]}),
      .drop         (drop[lane]),
      .dec_pop      (dec_pop[lane]),
      .dec_valid    (dec_valid[lane]),
      .dec_code     (dec_code[lane]),
      .dec_mode     (dec_mode[lane]),
      .dec_last     (dec_last[lane]),
      .dec_abort    (dec_abort[lane]),
      .busy         (busy[lane]),
      .packet_done  (packet_done[lane]),
      .packet_abort (packet_abort[lane]),
      .hypothesis   (hypothesis[lane]),
      .ref_phase    (ref_phase[lane])
    );
  end

  // Decision stream
  isar_output_packer #(.LANES(LANES)) u_packer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .dec_valid         (dec_valid),
    .dec_code          (dec_code),
    .dec_mode          (dec_mode),
    .dec_last          (dec_last),
    .dec_abort         (dec_abort),
    .dec_pop           (dec_pop),
    .m_axis_dec_tdata  (m_axis_dec_tdata),
    .m_axis_dec_tvalid (m_axis_dec_tvalid),
    .m_axis_dec_tready (m_axis_dec_tready),
    .m_axis_dec_tdest  (m_axis_dec_tdest),
    .m_axis_dec_tlast  (m_axis_dec_tlast),
    .m_axis_dec_tuser  (m_axis_dec_tuser)
  );

  // Registers
  isar_regs #(.LANES(LANES)) u_regs (
    .clk               (clk),
    .axil_clk          (axil_clk),
    .core_rst_n        (core_sync_rst_n),
    .axil_rst_core_n   (axil_rst_core_n),
    .axil_rst_n        (axil_sync_rst_n),
    .core_rst_axil_n   (core_rst_axil_n),
    .axil_async_rst_n  (axil_async_rst_n),
    .ready_rst_n       (ready_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .lane_enable       (lane_enable),
    .leak              (leak),
    .lane_busy         (busy),
    .lane_hypothesis   (hypothesis),
    .lane_ref_phase    (ref_phase),
    .lane_drop         (drop),
    .lane_packet_done  (packet_done),
    .lane_packet_abort (packet_abort),
    .bad_dest          (bad_dest)
  );

  // Scan insertion drives the chain outputs later
  assign scan_out = '0;

endmodule
