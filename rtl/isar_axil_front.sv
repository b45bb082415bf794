// AXI4-Lite front end

module isar_axil_front #(
  parameter int WRITE_BITS = 8,
  parameter int READ_BITS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  response_rst_n,
  input  logic                  ready_rst_n,

  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic                  s_axil_bresp_error,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [READ_BITS-1:0]  s_axil_rdata,
  output logic                  s_axil_rresp_error,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  output logic                  request,
  output logic                  request_write,
  output logic [9:0]            request_addr,
  output logic [WRITE_BITS-1:0] request_data,
  output logic                  request_strb,
  input  logic                  acknowledge,
  input  logic [READ_BITS-1:0]  response_data
);

  logic clear;
  logic core_down;
  logic allow;

  // Synchronous resets of the entries and the request
  assign clear = !rst_n;
  assign core_down = !core_rst_n;
  assign allow = rst_n & core_rst_n;

  // Skid buffers
  logic                aw_valid;
  logic [9:0]          aw_addr;
  logic                aw_cut;
  logic                aw_pop;
  logic                w_valid;
  logic [WRITE_BITS:0] w_payload;
  logic                w_cut;
  logic                w_pop;
  logic                ar_valid;
  logic [9:0]          ar_addr;
  logic                ar_cut;
  logic                ar_pop;

  isar_skid_buffer #(.WIDTH(10)) u_aw (
    .clk       (clk),
    .rst_n     (ready_rst_n),
    .clear     (clear),
    .allow     (allow),
    .mark      (core_down),
    .in_valid  (s_axil_awvalid),
    .in_ready  (s_axil_awready),
    .in_data   (s_axil_awaddr[11:2]),
    .out_valid (aw_valid),
    .out_data  (aw_addr),
    .out_mark  (aw_cut),
    .out_pop   (aw_pop)
  );

  // Store only the write data bits that some register takes
  isar_skid_buffer #(.WIDTH(WRITE_BITS + 1)) u_w (
    .clk       (clk),
    .rst_n     (ready_rst_n),
    .clear     (clear),
    .allow     (allow),
    .mark      (core_down),
    .in_valid  (s_axil_wvalid),
    .in_ready  (s_axil_wready),
    .in_data   ({s_axil_wstrb[0], s_axil_wdata[WRITE_BITS-1:0]}),
    .out_valid (w_valid),
    .out_data  (w_payload),
    .out_mark  (w_cut),
    .out_pop   (w_pop)
  );

  isar_skid_buffer #(.WIDTH(10)) u_ar (
    .clk       (clk),
    .rst_n     (ready_rst_n),
    .clear     (clear),
    .allow     (allow),
    .mark      (core_down),
    .in_valid  (s_axil_arvalid),
    .in_ready  (s_axil_arready),
    .in_data   (s_axil_araddr[11:2]),
    .out_valid (ar_valid),
    .out_data  (ar_addr),
    .out_mark  (ar_cut),
    .out_pop   (ar_pop)
  );

  // Pick the next access, writes first
  logic request_q;
  logic request_write_q;
  logic idle;
  logic write_ready;
  logic read_ready;
  logic start_write;
  logic start_read;
  logic fail_write;
  logic fail_read;
  logic finish;
  logic cut_off;

  // The response valids fall at once with axil_rst_n, so a request can
  // still start at the first edge after the fall. The core half of the
  // hand-off is held clear by the time it samples that request.
  assign idle = !request_q & !acknowledge & !s_axil_bvalid & !s_axil_rvalid;
  assign write_ready = idle & aw_valid & w_valid;
  assign read_ready = idle & !(aw_valid & w_valid) & ar_valid;

  // An access taken in or just before a core reset never reaches the
  // core and is answered with SLVERR.
  assign start_write = write_ready & !(aw_cut | w_cut) & !core_down;
  assign fail_write = write_ready & (aw_cut | w_cut);
  assign start_read = read_ready & !ar_cut & !core_down;
  assign fail_read = read_ready & ar_cut;

  assign finish = request_q & acknowledge & !core_down;
  assign cut_off = request_q & core_down;

  // Hand-off request, held until the core answers
  always_ff @(posedge clk) begin
    if (clear) begin
      request_q <= 1'b0;
      request_write_q <= 1'b0;
    end else if (finish || cut_off) begin
      request_q <= 1'b0;
    end else if (start_write || start_read) begin
      request_q <= 1'b1;
      request_write_q <= start_write;
    end
  end

  assign request = request_q;
  assign request_write = request_write_q;
  assign request_addr = request_write_q ? aw_addr : ar_addr;
  assign request_data = w_payload[WRITE_BITS-1:0];
  assign request_strb = w_payload[WRITE_BITS];

  // Release the buffer entries of a finished access
  assign aw_pop = ((finish || cut_off) && request_write_q) || fail_write;
  assign w_pop = aw_pop;
  assign ar_pop = ((finish || cut_off) && !request_write_q) || fail_read;

  // Write response register
  logic b_event;
  logic b_error;

  assign b_event = aw_pop;
  assign b_error = (cut_off & request_write_q) | fail_write;

  always_ff @(posedge clk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp_error <= 1'b0;
    end else if (s_axil_bready || !s_axil_bvalid) begin
      s_axil_bvalid <= b_event;
      s_axil_bresp_error <= b_error;
    end
  end

  // Read response register
  logic r_event;
  logic r_error;

  assign r_event = ar_pop;
  assign r_error = (cut_off & !request_write_q) | fail_read;

  always_ff @(posedge clk or negedge response_rst_n) begin
    if (!response_rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp_error <= 1'b0;
      s_axil_rdata <= '0;
    end else if (s_axil_rready || !s_axil_rvalid) begin
      s_axil_rvalid <= r_event;
      s_axil_rresp_error <= r_error;
      s_axil_rdata <= (finish && !request_write_q) ? response_data : '0;
    end
  end

endmodule
