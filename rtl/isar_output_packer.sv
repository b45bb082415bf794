// Decision packer

module isar_output_packer #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      dec_valid,
  input  logic [LANES-1:0][2:0] dec_code,
  input  logic [LANES-1:0]      dec_mode,
  input  logic [LANES-1:0]      dec_last,
  input  logic [LANES-1:0]      dec_abort,
  output logic [LANES-1:0]      dec_pop,

  output logic [7:0]            m_axis_dec_tdata,
  output logic                  m_axis_dec_tvalid,
  input  logic                  m_axis_dec_tready,
  output logic [2:0]            m_axis_dec_tdest,
  output logic                  m_axis_dec_tlast,
  output logic                  m_axis_dec_tuser
);

  // FIFO entry: abort, last, a flag for three bits, then the bits
  // with the first one lowest
  localparam int ENTRY = 6;

  logic [LANES-1:0]      slot_valid_q;
  logic [LANES-1:0][7:0] slot_data_q;
  logic [LANES-1:0]      slot_last_q;
  logic [LANES-1:0]      slot_user_q;
  logic [LANES-1:0]      grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ENTRY-1:0] fifo_q [8];
    logic [2:0]       write_ptr_q;
    logic [2:0]       read_ptr_q;
    logic [3:0]       level_q;
    logic [2:0]       gray;
    logic [ENTRY-1:0] head;
    logic             head_abort;
    logic             head_last;
    logic             head_three;
    logic [2:0]       head_bits;
    logic             not_empty;
    logic [9:0]       bits_q;
    logic [3:0]       count_q;
    logic             closing_q;
    logic             aborted_q;
    logic             emit_full;
    logic             emit_close;
    logic             emit_held;
    logic             emit;
    logic             consume;

    // Map the code to bits, first bit in bit 0
    always_comb begin
      if (dec_mode[lane]) begin
        case (dec_code[lane])
          3'd0: gray = 3'b000;
          3'd1: gray = 3'b100;
          3'd2: gray = 3'b110;
          3'd3: gray = 3'b010;
          3'd4: gray = 3'b011;
          3'd5: gray = 3'b111;
          3'd6: gray = 3'b101;
          default: gray = 3'b001;
        endcase
      end else begin
        case (dec_code[lane][2:1])
          2'd0: gray = 3'b000;
          2'd1: gray = 3'b010;
          2'd2: gray = 3'b011;
          default: gray = 3'b001;
        endcase
      end
    end

    // Store entries
    always_ff @(posedge clk) begin
      if (dec_valid[lane]) begin
        fifo_q[write_ptr_q] <= {dec_abort[lane], dec_last[lane], dec_mode[lane], gray};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
        level_q <= '0;
      end else begin
        if (dec_valid[lane]) begin
          write_ptr_q <= write_ptr_q + 3'd1;
        end
        if (consume) begin
          read_ptr_q <= read_ptr_q + 3'd1;
        end
        if (dec_valid[lane] && !consume) begin
          level_q <= level_q + 4'd1;
        end else if (!dec_valid[lane] && consume) begin
          level_q <= level_q - 4'd1;
        end
      end
    end

    assign head = fifo_q[read_ptr_q];
    assign head_abort = head[5];
    assign head_last = head[4];
    assign head_three = head[3];
    assign head_bits = head[2:0];
    assign not_empty = (level_q != 4'd0);

    // Choose this cycle's step. A byte that ends exactly on an entry
    // stays held until the next entry shows whether the packet goes on.
    assign emit_full = (count_q > 4'd8);
    assign emit_close = closing_q & !emit_full;
    assign emit_held = (count_q == 4'd8) & !closing_q & not_empty & !head_abort;
    assign emit = (emit_full | emit_close | emit_held) & !slot_valid_q[lane];
    assign consume = not_empty & !closing_q & ((count_q < 4'd8) | ((count_q == 4'd8) & head_abort));

    // Pack bits into the byte slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bits_q <= '0;
        count_q <= '0;
        closing_q <= 1'b0;
        aborted_q <= 1'b0;
      end else if (emit && emit_full) begin
        bits_q <= {8'd0, bits_q[9:8]};
        count_q <= count_q - 4'd8;
      end else if (emit) begin
        bits_q <= '0;
        count_q <= '0;
        closing_q <= 1'b0;
        aborted_q <= 1'b0;
      end else if (consume && head_abort) begin
        closing_q <= 1'b1;
        aborted_q <= 1'b1;
      end else if (consume) begin
        bits_q <= bits_q | (10'(head_bits) << count_q);
        count_q <= count_q + (head_three ? 4'd3 : 4'd2);
        closing_q <= head_last;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid_q[lane] <= 1'b0;
        slot_data_q[lane] <= '0;
        slot_last_q[lane] <= 1'b0;
        slot_user_q[lane] <= 1'b0;
      end else if (emit) begin
        slot_valid_q[lane] <= 1'b1;
        slot_data_q[lane] <= bits_q[7:0];
        slot_last_q[lane] <= emit_close;
        slot_user_q[lane] <= emit_close & aborted_q;
      end else if (grant[lane]) begin
        slot_valid_q[lane] <= 1'b0;
      end
    end

    // Return one credit for each entry taken
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dec_pop[lane] <= 1'b0;
      end else begin
        dec_pop[lane] <= consume;
      end
    end
  end

  // Serve lanes round-robin, starting after the lane in the staging
  // register, which is the last one served. The choice is registered:
  // the staging register takes a byte at most every other cycle, so the
  // choice made while it is busy is always fresh when it frees.
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] choice;
  logic [LANES-1:0] choice_q;
  logic [LANES-1:0] pick;
  logic             stage_free;
  logic             stage_tag_q;
  logic [7:0]       stage_data_q;
  logic [2:0]       stage_dest_q;
  logic             stage_last_q;
  logic             stage_user_q;
  logic             out_tag_q;
  logic [7:0]       pick_data;
  logic [2:0]       pick_dest;
  logic             pick_last;
  logic             pick_user;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      after_last[lane] = (3'(lane) > stage_dest_q);
    end
  end

  always_comb begin
    logic found_after;
    logic found_any;
    choice = '0;
    found_after = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_valid_q[lane] && after_last[lane] && !found_after) begin
        choice[lane] = 1'b1;
        found_after = 1'b1;
      end
    end
    found_any = found_after;
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_valid_q[lane] && !found_any) begin
        choice[lane] = 1'b1;
        found_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_q <= '0;
    end else begin
      choice_q <= choice;
    end
  end

  assign stage_free = (stage_tag_q == out_tag_q);
  assign pick = choice_q & {LANES{stage_free}};
  assign grant = pick;

  // Select the picked slot
  always_comb begin
    pick_data = '0;
    pick_dest = '0;
    pick_last = 1'b0;
    pick_user = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick_data = pick_data | (slot_data_q[lane] & {8{pick[lane]}});
      pick_dest = pick_dest | (3'(lane) & {3{pick[lane]}});
      pick_last = pick_last | (slot_last_q[lane] & pick[lane]);
      pick_user = pick_user | (slot_user_q[lane] & pick[lane]);
    end
  end

  // Staging register. It holds a byte until the output register has
  // copied its tag, so the ready input reaches no logic but the output
  // register's load enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_tag_q <= 1'b0;
      stage_data_q <= '0;
      stage_dest_q <= '0;
      stage_last_q <= 1'b0;
      stage_user_q <= 1'b0;
    end else if (|pick) begin
      stage_tag_q <= !stage_tag_q;
      stage_data_q <= pick_data;
      stage_dest_q <= pick_dest;
      stage_last_q <= pick_last;
      stage_user_q <= pick_user;
    end
  end

  // Output register
  logic load;

  assign load = m_axis_dec_tready | !m_axis_dec_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_dec_tvalid <= 1'b0;
      m_axis_dec_tdata <= '0;
      m_axis_dec_tdest <= '0;
      m_axis_dec_tlast <= 1'b0;
      m_axis_dec_tuser <= 1'b0;
      out_tag_q <= 1'b0;
    end else if (load) begin
      m_axis_dec_tvalid <= !stage_free;
      m_axis_dec_tdata <= stage_data_q;
      m_axis_dec_tdest <= stage_dest_q;
      m_axis_dec_tlast <= stage_last_q;
      m_axis_dec_tuser <= stage_user_q;
      out_tag_q <= stage_tag_q;
    end
  end

endmodule
