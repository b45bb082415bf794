// Hypothesis selection

module isar_hyp_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        payload_begin,
  input  logic [2:0]  leak,
  input  logic        slot_start,
  input  logic [2:0]  slot_hyp,
  input  logic        result_valid,
  input  logic [2:0]  result_hyp,
  input  logic [11:0] result_metric,
  input  logic [2:0]  result_code,
  input  logic [8:0]  result_ref,
  output logic [2:0]  hypothesis,
  output logic        release_valid,
  output logic [2:0]  release_code,
  output logic [9:0]  release_ref,
  output logic        release_done
);

  localparam logic [2:0]  START_HYP = 3'd4;
  localparam logic [18:0] METRIC_MAX = '1;
  localparam int TAIL = 6;

  logic [2:0]      leak_tag [8];
  logic [4:0]      frame_index;
  logic [7:0]      hyp_valid;

  logic [2:0]      hold_hyp;
  logic [11:0]     hold_metric;
  logic [2:0]      hold_code;
  logic [8:0]      hold_ref;
  logic [2:0]      hold_leak;
  logic            hold_valid;
  logic            rmw_read;
  logic            rmw_wait;
  logic            rmw_data;
  logic            rmw_add;
  logic            rmw_written;
  logic [18:0]     stored_metric;
  logic [18:0]     leaked;
  logic [19:0]     total;
  logic [18:0]     new_metric;
  logic [18:0]     written_metric;

  logic [18:0]     best_metric;
  logic [2:0]      best_hyp;
  logic [18:0]     current_metric;
  logic            select_now;
  logic [2:0]      chosen;
  logic [2:0]      distance;
  logic            upward;
  logic            downward;

  logic [4:0]      release_frame;
  logic            issue_first;
  logic            issue_pair;
  logic            issue_second;
  logic            release_read;
  logic            release_wait;
  logic [TAIL-1:0] tail;

  logic            port_csb;
  logic            port_web;
  logic [7:0]      port_addr;
  logic [30:0]     port_din;
  logic [31:0]     ram_dout;
  logic [31:0]     read_data;

  // Leak as it stood when each slot started
  always_ff @(posedge clk) begin
    if (slot_start) begin
      leak_tag[slot_hyp] <= leak;
    end
  end

  // Metric read-modify-write: read, wait, data, add, write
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
      select_now <= rmw_written & (hold_hyp == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      hold_hyp <= result_hyp;
      hold_metric <= result_metric;
      hold_code <= result_code;
      hold_ref <= result_ref;
      hold_leak <= leak_tag[result_hyp];
      hold_valid <= hyp_valid[result_hyp];
    end
  end

  // A metric counts only once this payload has written it
  assign stored_metric = hold_valid ? read_data[21:3] : '0;

  always_ff @(posedge clk) begin
    if (rmw_data) begin
      leaked <= stored_metric - (stored_metric >> hold_leak);
    end
  end

  assign total = {1'b0, leaked} + {8'd0, hold_metric};
  assign new_metric = total[19] ? METRIC_MAX : total[18:0];

  // Valid bits and frame index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_valid <= '0;
      frame_index <= 5'd1;
    end else if (payload_begin) begin
      hyp_valid <= '0;
      frame_index <= 5'd1;
    end else begin
      if (rmw_add && !restart) begin
        hyp_valid[hold_hyp] <= 1'b1;
      end
      if (select_now && !restart) begin
        frame_index <= frame_index + 5'd1;
      end
    end
  end

  // Best new metric of the frame, lowest hypothesis first, from the word being written
  assign written_metric = port_din[21:3];

  always_ff @(posedge clk) begin
    if (rmw_written) begin
      if (hold_hyp == 3'd0 || written_metric > best_metric) begin
        best_metric <= written_metric;
        best_hyp <= hold_hyp;
      end
      if (hold_hyp == hypothesis) begin
        current_metric <= written_metric;
      end
    end
  end

  // Selection and the 7/0 crossing; four steps either way does not cross
  assign chosen = (best_metric > current_metric) ? best_hyp : hypothesis;
  assign distance = chosen - hypothesis;
  assign upward = (distance != 3'd0) && !distance[2] && (chosen < hypothesis);
  assign downward = distance[2] && (distance != 3'd4) && (chosen > hypothesis);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis <= START_HYP;
    end else if (payload_begin) begin
      hypothesis <= START_HYP;
    end else if (select_now && !restart) begin
      hypothesis <= chosen;
    end
  end

  // Release reads: index k, nothing, or index k - 1 then k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_first <= 1'b0;
      issue_pair <= 1'b0;
      issue_second <= 1'b0;
      release_read <= 1'b0;
      release_wait <= 1'b0;
      release_valid <= 1'b0;
      tail <= '0;
    end else if (restart) begin
      issue_first <= 1'b0;
      issue_pair <= 1'b0;
      issue_second <= 1'b0;
      release_read <= 1'b0;
      release_wait <= 1'b0;
      release_valid <= 1'b0;
      tail <= '0;
    end else begin
      issue_first <= select_now & ~upward;
      issue_pair <= select_now & downward;
      issue_second <= issue_pair;
      release_read <= issue_first | issue_second;
      release_wait <= release_read;
      release_valid <= release_wait;
      tail <= {tail[TAIL-2:0], select_now};
    end
  end

  always_ff @(posedge clk) begin
    if (select_now) begin
      release_frame <= frame_index;
    end
  end

  assign release_code = read_data[2:0];
  assign release_ref = read_data[31:22];
  assign release_done = tail[TAIL-1];

  // Port registers beside the macro pins; the reference phase fits 9 bits and is sign-extended at the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_csb <= 1'b1;
      port_web <= 1'b1;
    end else begin
      port_csb <= ~(result_valid | rmw_add | issue_first | issue_second);
      port_web <= ~rmw_add | result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      port_addr <= {result_hyp, frame_index - 5'd1};
    end else if (rmw_add) begin
      port_addr <= {hold_hyp, frame_index};
    end else if (issue_first && issue_pair) begin
      port_addr <= {hypothesis, release_frame - 5'd1};
    end else if (issue_first || issue_second) begin
      port_addr <= {hypothesis, release_frame};
    end
    if (rmw_add) begin
      port_din <= {hold_ref, new_metric, hold_code};
    end
  end

  isar_sram_256x32 u_sram (
    .clk   (clk),
    .csb   (port_csb),
    .web   (port_web),
    .wmask (4'hF),
    .addr  (port_addr),
    .din   ({port_din[30], port_din}),
    .dout  (ram_dout)
  );

  // Read data goes straight into the capture register
  always_ff @(posedge clk) begin
    read_data <= ram_dout;
  end

endmodule
