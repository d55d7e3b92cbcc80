// ======================================================================
// xbc_top_output_bank.sv
// Lane output register at the east edge
// ======================================================================

module xbc_top_output_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic [4:0]  out_ctx,
  input  logic [31:0] out_data,
  output logic        m_tvalid,
  output logic [31:0] m_tdata,
  output logic [4:0]  m_tid
);

  // Valid, cleared by the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
    end else begin
      m_tvalid <= out_valid;
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    m_tdata <= out_data;
    m_tid   <= out_ctx;
  end

endmodule
