// Hypothesis selection

module isar_hyp_select (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        clock_on,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        payload_begin,
  input  logic [2:0]  leak,
  input  logic [3:0]  short_symbols,
  input  logic        slot_start,
  input  logic [2:0]  slot_hyp,
  input  logic        result_valid,
  input  logic [2:0]  result_hyp,
  input  logic [11:0] result_metric,
  input  logic [2:0]  result_code,
  input  logic [8:0]  result_ref,
  input  logic [7:0]  result_change,
  input  logic        flush_release,
  output logic [2:0]  hypothesis,
  output logic [3:0]  backlog,
  output logic        selected,
  output logic        release_valid,
  output logic [2:0]  release_code,
  output logic [9:0]  release_ref,
  output logic        release_done
);

  localparam logic [2:0]  START_HYP = 3'd4;
  localparam logic [18:0] METRIC_MAX = '1;
  localparam logic [3:0]  DELAY = 4'd8;
  localparam logic [4:0]  LAST_ACQUISITION = 5'd9;
  localparam logic [1:0]  LAST_WIN = 2'd3;
  localparam logic [19:0] STEP_LEAD = 20'd8;
  localparam int TAIL = 6;

  logic [2:0]      leak_tag [8];
  logic [4:0]      frame_index;
  logic            many_frames;
  logic [7:0]      hyp_valid;
  logic            acquiring;

  logic            rmw_read;
  logic            rmw_wait;
  logic            rmw_data;
  logic            rmw_add;
  logic            rmw_written;
  logic [2:0]      rmw_leak;
  logic            rmw_acquire;
  logic            rmw_valid;
  logic [11:0]     rmw_metric;
  logic [12:0]     steady_metric;
  logic [18:0]     stored_metric;
  logic [18:0]     leaked;
  logic [19:0]     total;
  logic [18:0]     new_metric;
  logic [18:0]     written_metric;

  logic            released;
  logic            step_reach;
  logic            jump_reach;
  logic [19:0]     first_entry;
  logic [19:0]     best_before;
  logic            first_wins;
  logic [19:0]     best_after_first;
  logic            own_now;
  logic [19:0]     own_entry;
  logic [19:0]     best_pair;
  logic [2:0]      best_hyp;
  logic [19:0]     compare_pair;
  logic [19:0]     current_bar;
  logic            select_now;
  logic            jump_frame;
  logic            better;
  logic            same_way;
  logic            won;
  logic [1:0]      wins;
  logic            win_down;
  logic            move;
  logic            jump;
  logic            apply_flush;
  logic            apply;
  logic [2:0]      distance;
  logic            step_up;
  logic            step_down;
  logic [2:0]      next_hyp;
  logic            cross_up;
  logic            cross_down;
  logic [3:0]      decided;
  logic [1:0]      releases;
  logic [4:0]      next_index;
  logic [4:0]      first_index;
  logic            release_first;
  logic            release_second;
  logic [4:0]      second_index;

  logic            release_read;
  logic            release_wait;
  logic [TAIL-1:0] tail;

  logic            port_csb;
  logic            port_web;
  logic [7:0]      port_addr;
  logic [30:0]     port_din;
  logic [31:0]     ram_dout;
  logic [30:0]     read_data;

  // Leak as it stood when each slot started
  always_ff @(posedge clk) begin
    if (slot_start) begin
      leak_tag[slot_hyp] <= leak;
    end
  end

  // Metric read-modify-write: read, wait, data, add, write. The result registers of the
  // window search hold for the whole slot, so the steps read them directly, except where
  // they feed arithmetic: the window search sits across the band, so its metric and the
  // lookups by its hypothesis are taken into registers here first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_read <= 1'b0;
      rmw_wait <= 1'b0;
      rmw_data <= 1'b0;
      rmw_add <= 1'b0;
      rmw_written <= 1'b0;
      select_now <= 1'b0;
    end else if (restart) begin
      rmw_read <= 1'b0;
      rmw_wait <= 1'b0;
      rmw_data <= 1'b0;
      rmw_add <= 1'b0;
      rmw_written <= 1'b0;
      select_now <= 1'b0;
    end else begin
      rmw_read <= result_valid;
      rmw_wait <= rmw_read;
      rmw_data <= rmw_wait;
      rmw_add <= rmw_data;
      rmw_written <= rmw_add;
      select_now <= rmw_written & (result_hyp == 3'd7);
    end
  end

  // Frames 1 to 9 sum, without a leak, the window metrics less 16 times the change of the
  // slot's magnitude since the hypothesis's previous slot, each at least 0
  assign acquiring = ~many_frames & (frame_index <= LAST_ACQUISITION);
  assign steady_metric = {1'b0, result_metric} - {1'b0, result_change, 4'd0};

  always_ff @(posedge clk) begin
    if (rmw_read) begin
      rmw_acquire <= acquiring;
      rmw_leak <= leak_tag[result_hyp];
      rmw_valid <= hyp_valid[result_hyp];
      if (acquiring) begin
        rmw_metric <= steady_metric[12] ? 12'd0 : steady_metric[11:0];
      end else begin
        rmw_metric <= result_metric;
      end
    end
  end

  // A metric counts only once this payload has written it
  assign stored_metric = rmw_valid ? read_data[21:3] : '0;

  always_ff @(posedge clk) begin
    if (rmw_data) begin
      leaked <= rmw_acquire ? stored_metric : stored_metric - (stored_metric >> rmw_leak);
    end
  end

  assign total = {1'b0, leaked} + {8'd0, rmw_metric};
  assign new_metric = total[19] ? METRIC_MAX : total[18:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_valid <= '0;
    end else if (payload_begin) begin
      hyp_valid <= '0;
    end else if (rmw_add && !restart) begin
      hyp_valid[result_hyp] <= 1'b1;
    end
  end

  assign written_metric = port_din[21:3];

  // Candidates out of reach enter as zero. The jump takes hypotheses 1 to 7, whose timing lies
  // within 1.5 samples of hypothesis 4, and from frame 10 on only the two neighbours of the
  // current hypothesis compete, each with its metric.
  assign released = many_frames | (frame_index > LAST_ACQUISITION);
  assign step_reach = released & ((result_hyp == hypothesis + 3'd1) | (result_hyp == hypothesis - 3'd1));
  assign jump_reach = ~released & (result_hyp != 3'd0);
  assign first_entry = (step_reach | jump_reach) ? {1'b0, written_metric} : '0;

  // Best candidate, lowest first among equals
  assign best_before = (result_hyp == 3'd0) ? '0 : best_pair;
  assign first_wins = first_entry > best_before;
  assign best_after_first = first_wins ? first_entry : best_before;

  // The current hypothesis's own metric. From frame 10 on it is raised by 8, so a step's win
  // needs a lead of more than 8 points. Near the true timing the neighbours' window metrics
  // lie within a few points of it, and at leak 0 and a low input level the quantization of
  // the samples decides their order.
  assign own_now = result_hyp == hypothesis;
  assign own_entry = {1'b0, written_metric} + (released ? STEP_LEAD : 20'd0);

  always_ff @(posedge clk) begin
    if (rmw_written) begin
      if (own_now) begin
        compare_pair <= own_entry;
      end else if (result_hyp == 3'd0) begin
        compare_pair <= '0;
      end
      best_pair <= best_after_first;
      if (first_wins) begin
        best_hyp <= result_hyp;
      end
    end
  end

  // Compare in the cycle after hypothesis 7's write. The scores are 20 bits wide, so that a
  // margin can be added to the current one here, off the accumulation path.
  assign current_bar = compare_pair;
  assign better = best_pair > current_bar;

  // Jump once, after frame 9 or after the last frame of a shorter payload. Before it no
  // step is taken, so the lane still stands at hypothesis 4 and the jump never crosses 7/0.
  assign jump_frame = ~many_frames &
                      ((frame_index == LAST_ACQUISITION) | (frame_index == {1'b0, short_symbols}));

  // From frame 10 on, step after four wins in a row in one direction. A win is always a
  // neighbour of the current hypothesis, so distance[2] gives its direction. The count
  // takes the compare's result a cycle later, in the cycle of the step, so that only the
  // step itself follows the compare in its cycle, which leaves room for the margin there.
  assign same_way = (wins != 2'd0) & (win_down == distance[2]);

  always_ff @(posedge clk) begin
    if (select_now) begin
      won <= better;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wins <= '0;
      win_down <= 1'b0;
    end else if (payload_begin) begin
      wins <= '0;
      win_down <= 1'b0;
    end else if (selected && released && !restart) begin
      if (!won || (same_way && wins == LAST_WIN)) begin
        wins <= '0;
      end else if (same_way) begin
        wins <= wins + 2'd1;
      end else begin
        wins <= 2'd1;
        win_down <= distance[2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move <= 1'b0;
      jump <= 1'b0;
      apply_flush <= 1'b0;
    end else begin
      move <= select_now & better & released & same_way & (wins == LAST_WIN) & ~restart;
      jump <= select_now & better & jump_frame & ~restart;
      apply_flush <= flush_release & ~restart;
    end
  end

  // The frame's selection is applied in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else begin
      selected <= select_now & ~restart;
    end
  end

  // One step to the winning neighbour, or the jump to the best candidate
  assign apply = selected | apply_flush;
  assign distance = best_hyp - hypothesis;
  assign step_up = move & ~distance[2];
  assign step_down = move & distance[2];
  assign next_hyp = jump ? best_hyp : hypothesis + {2'd0, step_up} - {2'd0, step_down};

  // Release pointer p = frame index + 1 - backlog. A step from 7 to 0 moves p up by one, a
  // step from 0 to 7 down by one. The latter comes in frame 17 at the earliest, after the
  // first release, so p never falls below 1.
  assign cross_up = step_up & (hypothesis == 3'd7);
  assign cross_down = step_down & (hypothesis == 3'd0);
  assign decided = backlog + {3'd0, selected} + {3'd0, cross_down} - {3'd0, cross_up};

  // A frame releases the indices up to k - D, a flush step the next one
  always_comb begin
    if (apply_flush) begin
      releases = 2'd1;
    end else if (decided > DELAY) begin
      releases = 2'(decided - DELAY);
    end else begin
      releases = 2'd0;
    end
  end

  assign next_index = frame_index + {4'd0, selected};
  assign first_index = next_index - {1'b0, decided};
  assign release_first = apply & (releases != 2'd0);

  // Frame index, current hypothesis and backlog
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= 5'd1;
      many_frames <= 1'b0;
      hypothesis <= START_HYP;
      backlog <= '0;
    end else if (payload_begin) begin
      frame_index <= 5'd1;
      many_frames <= 1'b0;
      hypothesis <= START_HYP;
      backlog <= '0;
    end else if (apply && !restart) begin
      frame_index <= next_index;
      many_frames <= many_frames | next_index[4];
      hypothesis <= next_hyp;
      backlog <= decided - {2'd0, releases};
    end
  end

  // Release reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_second <= 1'b0;
      release_read <= 1'b0;
      release_wait <= 1'b0;
      release_valid <= 1'b0;
      tail <= '0;
    end else if (restart) begin
      release_second <= 1'b0;
      release_read <= 1'b0;
      release_wait <= 1'b0;
      release_valid <= 1'b0;
      tail <= '0;
    end else begin
      release_second <= apply & (releases == 2'd2);
      release_read <= release_first | release_second;
      release_wait <= release_read;
      release_valid <= release_wait;
      tail <= {tail[TAIL-2:0], select_now | flush_release};
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      second_index <= first_index + 5'd1;
    end
  end

  assign release_code = read_data[2:0];
  assign release_ref = {read_data[30], read_data[30:22]};
  assign release_done = tail[TAIL-1];

  // Port registers beside the macro pins; the reference phase fits 9 bits and is sign-extended at the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_csb <= 1'b1;
      port_web <= 1'b1;
    end else begin
      port_csb <= ~(result_valid | rmw_add | release_first | release_second);
      port_web <= ~rmw_add | result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      port_addr <= {result_hyp, frame_index - 5'd1};
    end else if (rmw_add) begin
      port_addr <= {result_hyp, frame_index};
    end else if (release_first) begin
      port_addr <= {next_hyp, first_index};
    end else if (release_second) begin
      port_addr <= {hypothesis, second_index};
    end
    if (rmw_add) begin
      port_din <= {result_ref, new_metric, result_code};
    end
  end

  isar_sram_256x32 u_sram (
    .clk         (core_clk),
    .clock_on    (clock_on),
    .test_enable (scan_en),
    .csb         (port_csb),
    .web         (port_web),
    .wmask       (4'hF),
    .addr        (port_addr),
    .din         ({port_din[30], port_din}),
    .dout        (ram_dout)
  );

  // Read data goes straight into the capture register; bit 31 repeats bit 30
  always_ff @(posedge clk) begin
    read_data <= ram_dout[30:0];
  end

endmodule
