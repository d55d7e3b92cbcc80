// ======================================================================
// xbc_lane_output.sv
// Lane output boundary registers
// ======================================================================

module xbc_lane_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              load,
  input  logic              sample_output,
  input  logic              symbol,
  input  logic [4:0]        ctx,
  input  logic [11:0]       sample_real,
  input  logic [11:0]       sample_imag,
  input  logic [7:0]        timing_error,
  input  logic              drop,
  output logic              out_valid,
  output logic [4:0]        out_ctx,
  output logic [31:0]       out_data,
  output logic              sts_drop
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_ctx   <= 5'd0;
      out_data  <= 32'd0;
      sts_drop  <= 1'b0;
    end else begin
      out_valid <= load & sample_output;
      sts_drop  <= drop;
      if (load && sample_output) begin
        out_ctx  <= ctx;
        out_data <= {symbol ? timing_error : 8'd0, sample_imag, sample_real};
      end
    end
  end

endmodule
