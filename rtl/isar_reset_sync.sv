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
  logic synced_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      // Retime the synchronized reset once more, so the output also asserts
      // on a clock edge and can drive synchronous clears. The raw reset
      // reaches no data pin, which keeps every endpoint timed.
      always_ff @(posedge clk) begin
        synced_n <= second_n;
      end
    end else begin : g_async_assert
      assign synced_n = second_n;
    end
  endgenerate

  // Bypass both stages in scan mode
  assign rst_out_n = scan_mode ? rst_n : synced_n;

endmodule
