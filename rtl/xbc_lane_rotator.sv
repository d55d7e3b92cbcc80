// ======================================================================
// xbc_lane_rotator.sv
// Shared complex multiplier for derotation, back-rotation, timing
// ======================================================================

module xbc_lane_rotator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         phase,
  input  logic               freeze,

  // Operands
  input  logic signed [11:0] cancelled_real,
  input  logic signed [11:0] cancelled_imag,
  input  logic signed [12:0] error_real,
  input  logic signed [12:0] error_imag,
  input  logic signed [12:0] difference_real,
  input  logic signed [12:0] difference_imag,
  input  logic signed [11:0] last_real,
  input  logic signed [11:0] last_imag,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,

  // Results
  output logic signed [11:0] derotated_real,
  output logic signed [11:0] derotated_imag,
  output logic signed [13:0] rotated_real,
  output logic signed [13:0] rotated_imag,
  output logic signed [7:0]  timing_error
);

  // Operations, one per slot each, first and second stage
  localparam logic [2:0] PHASE_DEROTATE      = 3'd5;
  localparam logic [2:0] PHASE_DEROTATE_DONE = 3'd6;
  localparam logic [2:0] PHASE_ROTATE        = 3'd0;
  localparam logic [2:0] PHASE_ROTATE_DONE   = 3'd1;
  localparam logic [2:0] PHASE_TIMING        = 3'd3;
  localparam logic [2:0] PHASE_TIMING_DONE   = 3'd4;

  logic               derotate;
  logic               rotate;
  logic               timing;
  logic               active;
  logic signed [12:0] operand_real;
  logic signed [12:0] operand_imag;
  logic signed [11:0] weight_real;
  logic signed [11:0] weight_imag;
  logic               conjugate_q;

  // Operation flags, decoded a cycle ahead
  always_ff @(posedge clk) begin
    derotate <= phase == PHASE_DEROTATE - 3'd1;
    rotate   <= phase == PHASE_ROTATE - 3'd1;
    timing   <= phase == PHASE_TIMING - 3'd1;
  end

  // Derotation y conj(w), back-rotation e w, timing (z - z2) conj(z1)
  assign active       = derotate | rotate | timing;
  assign operand_real = rotate ? error_real : timing ? difference_real : 13'(cancelled_real);
  assign operand_imag = rotate ? error_imag : timing ? difference_imag : 13'(cancelled_imag);
  assign weight_real  = timing ? last_real : cosine;
  assign weight_imag  = timing ? last_imag : sine;

  // Products
  logic signed [24:0] real_real;
  logic signed [24:0] imag_imag;
  logic signed [24:0] imag_real;
  logic signed [24:0] real_imag;

  logic product_clk;

  xbc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    real_real   <= operand_real * weight_real;
    imag_imag   <= operand_imag * weight_imag;
    imag_real   <= operand_imag * weight_real;
    real_imag   <= operand_real * weight_imag;
    conjugate_q <= ~rotate;
  end

  // Sums, rnd 11 for the rotations and rnd 10 for timing
  logic signed [27:0] round_constant;
  logic signed [27:0] sum_real;
  logic signed [27:0] sum_imag;
  logic signed [16:0] rounded_real;
  logic signed [16:0] rounded_imag;
  logic signed [17:0] rounded_timing;

  assign round_constant = (phase == PHASE_TIMING_DONE) ? 28'sd512 : 28'sd1024;
  assign sum_real       = conjugate_q ? 28'(real_real) + 28'(imag_imag) + round_constant
                                      : 28'(real_real) - 28'(imag_imag) + round_constant;
  assign sum_imag       = conjugate_q ? 28'(imag_real) - 28'(real_imag) + round_constant
                                      : 28'(imag_real) + 28'(real_imag) + round_constant;
  assign rounded_real   = 17'(sum_real >>> 11);
  assign rounded_imag   = 17'(sum_imag >>> 11);
  assign rounded_timing = 18'(sum_real >>> 10);

  // Results, each loaded once a sample through a gate of its own
  logic derotated_clk;
  logic rotated_clk;
  logic timing_clk;

  xbc_clock_gate u_derotated_gate (
    .clk         (clk),
    .enable      (phase == PHASE_DEROTATE_DONE),
    .test_enable (scan_en),
    .gated_clk   (derotated_clk)
  );

  xbc_clock_gate u_rotated_gate (
    .clk         (clk),
    .enable      (phase == PHASE_ROTATE_DONE),
    .test_enable (scan_en),
    .gated_clk   (rotated_clk)
  );

  xbc_clock_gate u_timing_gate (
    .clk         (clk),
    .enable      (phase == PHASE_TIMING_DONE),
    .test_enable (scan_en),
    .gated_clk   (timing_clk)
  );

  always_ff @(posedge derotated_clk) begin
    derotated_real <= 12'(saturate(rounded_real, 12));
    derotated_imag <= 12'(saturate(rounded_imag, 12));
  end

  always_ff @(posedge rotated_clk) begin
    rotated_real <= freeze ? 14'sd0 : 14'(saturate(rounded_real, 14));
    rotated_imag <= freeze ? 14'sd0 : 14'(saturate(rounded_imag, 14));
  end

  always_ff @(posedge timing_clk) begin
    timing_error <= 8'(saturate(18'(rounded_timing), 8));
  end

  function automatic logic signed [17:0] saturate(input logic signed [17:0] value, input int bits);
    logic signed [17:0] high;
    logic signed [17:0] low;
    high = (18'sd1 <<< (bits - 1)) - 18'sd1;
    low  = -(18'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end else if (value < low) begin
      return low;
    end else begin
      return value;
    end
  endfunction

endmodule
