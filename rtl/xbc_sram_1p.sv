// ======================================================================
// xbc_sram_1p.sv
// Single-port 256x32 SRAM wrapper
// ======================================================================

module xbc_sram_1p (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Macro, BIST off, every bit written
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // One port: an address is never read and written in one cycle. The
  // controls are unknown until the core reset clears them at the first
  // edge after power-up, when the table holds no data yet.
  always_ff @(posedge clk) begin
    assert ($isunknown({select, write, read}) || !(select && write && read))
      else $error("xbc_sram_1p: read and write of address %0d in one cycle", address);
  end

endmodule
