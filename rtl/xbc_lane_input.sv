// ======================================================================
// xbc_lane_input.sv
// Lane input boundary registers
// ======================================================================

module xbc_lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_slot,
  input  logic        in_valid,
  input  logic [4:0]  in_ctx,
  input  logic [19:0] in_own,
  input  logic [19:0] in_nb0,
  input  logic [19:0] in_nb1,
  input  logic [31:0] in_param,
  input  logic        in_clear,
  input  logic [4:0]  in_clear_ctx,
  input  logic [15:0] in_clear_freq,
  input  logic [31:0] cfg_ctx_enable,
  output logic        slot,
  output logic        sample_valid,
  output logic [4:0]  sample_ctx,
  output logic [19:0] sample_own,
  output logic [19:0] sample_neighbor0,
  output logic [19:0] sample_neighbor1,
  output logic [13:0] sample_param,
  output logic        clear,
  output logic [4:0]  clear_ctx,
  output logic [15:0] clear_freq,
  output logic [31:0] ctx_enable
);

  logic [17:0] unused_param_bits;

  assign unused_param_bits = in_param[31:14];

  // Control flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot         <= 1'b0;
      sample_valid <= 1'b0;
      clear        <= 1'b0;
      ctx_enable   <= '0;
    end else begin
      slot         <= in_slot;
      sample_valid <= in_valid & in_slot;
      clear        <= in_clear & in_slot;
      ctx_enable   <= cfg_ctx_enable;
    end
  end

  // Sample fields
  always_ff @(posedge clk) begin
    sample_ctx       <= in_ctx;
    sample_own       <= in_own;
    sample_neighbor0 <= in_nb0;
    sample_neighbor1 <= in_nb1;
    sample_param     <= in_param[13:0];
    clear_ctx        <= in_clear_ctx;
    clear_freq       <= in_clear_freq;
  end

endmodule
