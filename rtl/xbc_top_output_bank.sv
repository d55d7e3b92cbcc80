// ======================================================================
// xbc_top_output_bank.sv
// Lane output register at the east edge
// ======================================================================

module xbc_top_output_bank #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chain_valid,
  input  logic [1:0]  chain_lane,
  input  logic [4:0]  chain_context,
  input  logic [31:0] chain_data,
  output logic        m_tvalid,
  output logic [31:0] m_tdata,
  output logic [4:0]  m_tid
);

  logic own_word;

  assign own_word = chain_valid & (chain_lane == 2'(LANE));

  // Valid and context, cleared by the core reset
  // The context is a control output and loads only with the own word,
  // so the reset keeps it known until the lane's first output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
      m_tid    <= 5'd0;
    end else begin
      m_tvalid <= own_word;
      if (own_word) begin
        m_tid <= chain_context;
      end
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (own_word) begin
      m_tdata <= chain_data;
    end
  end

endmodule
