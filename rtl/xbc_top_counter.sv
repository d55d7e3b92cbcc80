// ======================================================================
// xbc_top_counter.sv
// Saturating 16-bit event counter, clear on write
// ======================================================================

module xbc_top_counter #(
  parameter int INCREMENT_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  output logic [15:0]                count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(increment);

  // Clear wins over an increment in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hffff;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
