// ======================================================================
// delay_line_reference.sv
// Plain shift register model of the delay line
// ======================================================================

module delay_line_reference #(
  parameter int WIDTH  = 20,
  parameter int STAGES = 17
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i - 1];
    end
  end

  assign data_out = stage[STAGES - 1];

endmodule
