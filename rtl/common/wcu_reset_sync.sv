// Reset synchronizer

module wcu_reset_sync #(
  parameter bit ASSERT_AT_ONCE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic stage;

  generate
    if (ASSERT_AT_ONCE) begin : g_async
      // Assert at once, release on the second edge
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          meta  <= 1'b0;
          stage <= 1'b0;
        end else begin
          meta  <= 1'b1;
          stage <= meta;
        end
      end
    end else begin : g_sync
      // Assert and release on the second edge, so that every flop reset from the output
      // sees the change at one edge
      always_ff @(posedge clk) begin
        meta  <= rst_n;
        stage <= meta;
      end
    end
  endgenerate

  // The scan flops have no asynchronous reset, so test mode takes the pin directly
  assign sync_rst_n = test_mode ? rst_n : stage;

endmodule
