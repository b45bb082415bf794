// Reset synchronizer

module isar_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_n;
  logic second_n;

  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      // Sample the raw reset through both stages, so the output also
      // asserts on a clock edge and can drive synchronous clears.
      always_ff @(posedge clk) begin
        first_n <= rst_n;
        second_n <= first_n;
      end
    end else begin : g_async_assert
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first_n <= 1'b0;
          second_n <= 1'b0;
        end else begin
          first_n <= 1'b1;
          second_n <= first_n;
        end
      end
    end
  endgenerate

  // Bypass both stages in scan mode
  assign rst_out_n = scan_mode ? rst_n : second_n;

endmodule
