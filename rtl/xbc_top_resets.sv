// ======================================================================
// xbc_top_resets.sv
// Core and register-domain reset synchronizers
// ======================================================================

module xbc_top_resets (
  input  logic clk_core,
  input  logic clk_register,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic register_rst_n,
  output logic register_rst_core_n
);

  // Core: asserted at once, released after 2 clk_core edges
  xbc_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Register domain: assertion and release on clk_reg
  xbc_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_register (
    .clk        (clk_register),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (register_rst_n)
  );

  // Core half of the crossing: assertion and release on clk_core
  // Taken from the clk_reg side's reset, so the core half enters reset only
  // after that side has, and its cleared answer flag is never taken for an
  // answer by a transfer still open there.
  xbc_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_register_core (
    .clk        (clk_core),
    .rst_n      (register_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (register_rst_core_n)
  );

endmodule
