// Control and status registers

module isar_regs #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  axil_clk,
  input  logic                  core_rst_n,
  input  logic                  axil_rst_core_n,
  input  logic                  axil_rst_n,
  input  logic                  core_rst_axil_n,
  input  logic                  axil_async_rst_n,
  input  logic                  ready_rst_n,

  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  output logic [LANES-1:0]      lane_enable,
  output logic [2:0]            leak,
  input  logic [LANES-1:0]      lane_busy,
  input  logic [LANES-1:0][2:0] lane_hypothesis,
  input  logic [LANES-1:0][9:0] lane_ref_phase,
  input  logic [LANES-1:0]      lane_drop,
  input  logic [LANES-1:0]      lane_packet_done,
  input  logic [LANES-1:0]      lane_packet_abort,
  input  logic                  bad_dest
);

  localparam logic [31:0] ID = 32'h15AD0100 + 32'(LANES);

  // Register bits above 26 are zero but for ID bit 28, which equals ID
  // bit 26, so the read path carries bits 26 to 0 only.
  localparam int READ_BITS = 27;
  localparam int WRITE_BITS = (LANES > 3) ? LANES : 3;

  // Front end in the axil_clk domain
  logic                  request;
  logic                  request_write;
  logic [9:0]            request_addr;
  logic [WRITE_BITS-1:0] request_data;
  logic                  request_strb;
  logic                  ack_q;
  logic [READ_BITS-1:0]  response_q;
  logic                  bresp_error;
  logic                  rresp_error;
  logic [READ_BITS-1:0]  rdata;

  isar_axil_front #(
    .WRITE_BITS (WRITE_BITS),
    .READ_BITS  (READ_BITS)
  ) u_front (
    .clk                (axil_clk),
    .rst_n              (axil_rst_n),
    .core_rst_n         (core_rst_axil_n),
    .response_rst_n     (axil_async_rst_n),
    .ready_rst_n        (ready_rst_n),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp_error (bresp_error),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (rdata),
    .s_axil_rresp_error (rresp_error),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .request            (request),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_data       (request_data),
    .request_strb       (request_strb),
    .acknowledge        (ack_q),
    .response_data      (response_q)
  );

  assign s_axil_bresp = {bresp_error, 1'b0};
  assign s_axil_rresp = {rresp_error, 1'b0};
  assign s_axil_rdata = {3'b000, rdata[26], 1'b0, rdata};

  // Core half of the hand-off. The request is a level held by the
  // front end until it sees the acknowledge, so both halves go idle
  // at zero and either reset can clear them in any order.
  logic                  handoff_rst_n;
  logic                  take;
  logic                  pending_q;
  logic                  write_q;
  logic [9:0]            addr_q;
  logic [WRITE_BITS-1:0] data_q;
  logic                  strb_q;

  assign handoff_rst_n = core_rst_n & axil_rst_core_n;
  assign take = request & !ack_q & !pending_q;

  always_ff @(posedge clk) begin
    if (!handoff_rst_n) begin
      pending_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      pending_q <= take;
      if (pending_q) begin
        ack_q <= 1'b1;
      end else if (!request) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Capture the whole request in one edge, so a front end cleared at
  // the same edge is either taken complete or not at all.
  always_ff @(posedge clk) begin
    if (take) begin
      write_q <= request_write;
      addr_q <= request_addr;
      data_q <= request_data;
      strb_q <= request_strb;
    end
  end

  // Decode the counter clears as the request is taken, so that each clear
  // comes from a flop in the cycle of the write strobe. Decoding addr_q in
  // front of the counters took more than the cycle.
  logic             clear_bad_dest_q;
  logic [LANES-1:0] clear_drops_q;
  logic [LANES-1:0] clear_packets_q;
  logic [LANES-1:0] clear_aborts_q;

  always_ff @(posedge clk) begin
    if (take) begin
      clear_bad_dest_q <= request_write && (request_addr == 10'h004);
      for (int lane = 0; lane < LANES; lane++) begin
        clear_drops_q[lane] <= request_write && (request_addr == {4'h1, 4'(lane), 2'd0});
        clear_packets_q[lane] <= request_write && (request_addr == {4'h1, 4'(lane), 2'd1});
        clear_aborts_q[lane] <= request_write && (request_addr == {4'h1, 4'(lane), 2'd2});
      end
    end
  end

  // Decode the word address
  logic             write_strobe;
  logic             global_page;
  logic             lane_page;
  logic [3:0]       lane_index;
  logic [1:0]       lane_reg;
  logic [LANES-1:0] lane_hit;

  assign write_strobe = pending_q & write_q;
  assign global_page = (addr_q[9:6] == 4'h0);
  assign lane_page = (addr_q[9:6] == 4'h1);
  assign lane_index = addr_q[5:2];
  assign lane_reg = addr_q[1:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
    assign lane_hit[lane] = lane_page & (lane_index == 4'(lane));
  end

  // Control registers. The register file takes the core reset with
  // synchronous assertion, so the read data register never samples a
  // register while it clears asynchronously.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_enable <= '0;
      leak <= 3'd3;
    end else if (write_strobe && global_page && strb_q) begin
      if (addr_q[5:0] == 6'd1) begin
        lane_enable <= data_q[LANES-1:0];
      end
      if (addr_q[5:0] == 6'd2) begin
        leak <= data_q[2:0];
      end
    end
  end

  // Counters
  logic [15:0]            bad_dest_count;
  logic [LANES-1:0][15:0] drop_count;
  logic [LANES-1:0][15:0] packet_count;
  logic [LANES-1:0][15:0] abort_count;

  isar_event_counter u_bad_dest (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .event_in (bad_dest),
    .clear    (pending_q && clear_bad_dest_q),
    .count    (bad_dest_count)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    isar_event_counter u_drops (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .event_in (lane_drop[lane]),
      .clear    (pending_q && clear_drops_q[lane]),
      .count    (drop_count[lane])
    );

    isar_event_counter u_packets (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .event_in (lane_packet_done[lane]),
      .clear    (pending_q && clear_packets_q[lane]),
      .count    (packet_count[lane])
    );

    isar_event_counter u_aborts (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .event_in (lane_packet_abort[lane]),
      .clear    (pending_q && clear_aborts_q[lane]),
      .count    (abort_count[lane])
    );
  end

  // Read multiplexer
  logic [31:0] global_data;
  logic [31:0] lane_data;
  logic [31:0] read_data;

  always_comb begin
    case (addr_q[5:0])
      6'd0: global_data = ID;
      6'd1: global_data = 32'(lane_enable);
      6'd2: global_data = 32'(leak);
      6'd3: global_data = 32'(lane_busy);
      6'd4: global_data = 32'(bad_dest_count);
      default: global_data = '0;
    endcase
  end

  always_comb begin
    lane_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_hit[lane]) begin
        case (lane_reg)
          2'd0: lane_data = 32'(drop_count[lane]);
          2'd1: lane_data = 32'(packet_count[lane]);
          2'd2: lane_data = 32'(abort_count[lane]);
          default: lane_data = {6'd0, lane_ref_phase[lane], 13'd0, lane_hypothesis[lane]};
        endcase
      end
    end
  end

  assign read_data = global_page ? global_data : lane_data;

  always_ff @(posedge clk) begin
    if (pending_q && !write_q) begin
      response_q <= read_data[READ_BITS-1:0];
    end
  end

endmodule
