// Lane sample buffer

module isar_sample_buffer (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        clock_on,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [23:0] sample_iq,
  input  logic        payload_active,
  input  logic        payload_begin,
  input  logic        restart,
  input  logic [9:0]  start_index,
  input  logic        ring_read,
  output logic        accept,
  output logic [9:0]  accept_index,
  output logic        fifo_busy,
  output logic        drop,
  output logic        samples_ready,
  output logic        window_valid,
  output logic [23:0] window_iq
);

  localparam logic [9:0] RING_LIMIT = 10'd500;
  localparam logic [9:0] LOAD_LEAD = 10'd10;

  logic [9:0]  write_index;
  logic        fifo_full;
  logic [23:0] fifo_word;
  logic [9:0]  read_index;
  logic [9:0]  unread;
  logic        ring_full;
  logic        pop;

  logic        port_csb;
  logic        port_web;
  logic [8:0]  port_addr;
  logic [23:0] port_data;
  logic [31:0] ram_dout;
  logic        read_issued;
  logic        read_pending;

  // Ring occupancy
  assign unread = write_index - read_index;
  assign samples_ready = unread[9:2] != 8'd0;

  // Take a sample unless the lane is disabled or the FIFO or ring is full
  assign accept = sample_valid & enable & ~fifo_full & ~ring_full;

  // Drain one sample every other cycle, never in a frame's read cycle
  assign pop = clock_on & enable & fifo_busy & ~ring_read & (port_csb | port_web);

  // Sample counts on the free-running clock. The ring check is registered, so it is a cycle
  // old; it skips the begin cycle, in which the read pointer is still being reloaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_index <= '0;
      write_index <= '0;
      ring_full <= 1'b0;
      drop <= 1'b0;
    end else begin
      ring_full <= payload_active & ~payload_begin & (unread >= RING_LIMIT);
      drop <= sample_valid & ~accept;
      if (!enable) begin
        accept_index <= '0;
        write_index <= '0;
      end else begin
        if (accept) begin
          accept_index <= accept_index + 10'd1;
        end
        if (pop) begin
          write_index <= write_index + 10'd1;
        end
      end
    end
  end

  // Write FIFO. Its own pointers repeat the low bits of the two counts, so that only the
  // sample words and the handshake leave the FIFO's placement region.
  isar_write_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (~enable),
    .push      (accept),
    .push_data (sample_iq),
    .pop       (pop),
    .pop_data  (fifo_word),
    .full      (fifo_full),
    .busy      (fifo_busy)
  );

  // Port registers beside the macro pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_csb <= 1'b1;
      port_web <= 1'b1;
    end else begin
      port_csb <= ~(ring_read | pop);
      port_web <= ~pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ring_read) begin
      port_addr <= read_index[8:0];
    end else if (pop) begin
      port_addr <= write_index[8:0];
    end
    if (pop) begin
      port_data <= fifo_word;
    end
  end

  // Read pointer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (payload_begin) begin
      read_index <= start_index - LOAD_LEAD;
    end else if (ring_read) begin
      read_index <= read_index + 10'd1;
    end
  end

  isar_sram_512x32 u_sram (
    .clk         (clk),
    .clock_on    (clock_on),
    .test_enable (scan_en),
    .csb         (port_csb),
    .web         (port_web),
    .wmask       (4'hF),
    .addr        (port_addr),
    .din         ({8'd0, port_data}),
    .dout        (ram_dout)
  );

  // Read return: data is captured straight from the pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_pending <= 1'b0;
      window_valid <= 1'b0;
    end else if (restart) begin
      read_issued <= 1'b0;
      read_pending <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      read_issued <= ring_read;
      read_pending <= read_issued;
      window_valid <= read_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    window_iq <= ram_dout[23:0];
  end

endmodule
