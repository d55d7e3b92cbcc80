// ======================================================================
// xbc_reset_sync.sv
// Reset synchronizer with test-mode hold
// ======================================================================

module xbc_reset_sync #(
  // 1: asserted at once, released on the clock; 0: both on the clock
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  if (ASYNC_ASSERT) begin : g_async_assert
    logic clear_n;

    assign clear_n = rst_n | test_mode;

    xbc_sync #(
      .WIDTH        (1),
      .RESET_VALUE  (1'b0),
      .RESET_STAGES (2)
    ) u_sync (
      .clk   (clk),
      .rst_n (clear_n),
      .d     (1'b1),
      .q     (released)
    );
  end else begin : g_sync_assert
    xbc_sync #(
      .WIDTH        (1),
      .RESET_VALUE  (1'b0),
      .RESET_STAGES (0)
    ) u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (rst_n),
      .q     (released)
    );
  end

  // Scan shift holds the reset inactive
  assign rst_sync_n = released | test_mode;

endmodule
