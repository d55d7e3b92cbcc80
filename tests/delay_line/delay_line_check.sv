// ======================================================================
// delay_line_check.sv
// Delay line against the reference shift register
// ======================================================================

module delay_line_check #(
  parameter int WIDTH = 20,
  parameter int BANKS = 4,
  parameter int DEPTH = 4,
  parameter int LEAD  = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in
);

  localparam int STAGES = LEAD + BANKS * DEPTH + 1;

  // Design and reference
  logic [WIDTH-1:0] design_out;
  logic [WIDTH-1:0] reference_out;

  xbc_lane_delay_line #(
    .WIDTH (WIDTH),
    .BANKS (BANKS),
    .DEPTH (DEPTH),
    .LEAD  (LEAD)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .data_in  (data_in),
    .data_out (design_out)
  );

  delay_line_reference #(
    .WIDTH  (WIDTH),
    .STAGES (STAGES)
  ) reference (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (reference_out)
  );

  // Clock toggles at every solver step
  logic clk_past;

  always_ff @($global_clock) begin
    clk_past <= clk;
  end

  always_comb begin
    assume (clk != clk_past);
  end

  // Edges since the last reset release
  // A release on the same step as a rising edge counts that edge, which
  // the design sees as its last edge in reset.
  logic                          armed = 1'b0;
  logic [$clog2(STAGES + 1)-1:0] edges;

  always_ff @($global_clock) begin
    if (!rst_n) begin
      armed <= 1'b1;
      edges <= '0;
    end else if (clk && !clk_past && edges < STAGES) begin
      edges <= edges + 1'b1;
    end
  end

  // Outputs agree once the line is full
  always_comb begin
    if (armed && rst_n && edges == STAGES) begin
      assert (design_out == reference_out);
    end
  end

endmodule
