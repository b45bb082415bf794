// Four-entry sample FIFO

module isar_write_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [23:0] push_data,
  input  logic        pop,
  output logic [23:0] pop_data,
  output logic        full,
  output logic        busy
);

  logic [23:0] fifo_data [4];
  logic [2:0]  push_pointer;
  logic [2:0]  pop_pointer;
  logic [2:0]  used;

  // Occupancy
  assign used = push_pointer - pop_pointer;
  assign full = used[2];
  assign busy = push_pointer != pop_pointer;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pointer <= '0;
      pop_pointer <= '0;
    end else if (clear) begin
      push_pointer <= '0;
      pop_pointer <= '0;
    end else begin
      if (push) begin
        push_pointer <= push_pointer + 3'd1;
      end
      if (pop) begin
        pop_pointer <= pop_pointer + 3'd1;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[push_pointer[1:0]] <= push_data;
    end
  end

  assign pop_data = fifo_data[pop_pointer[1:0]];

endmodule
