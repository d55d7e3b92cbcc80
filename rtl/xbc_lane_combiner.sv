// ======================================================================
// xbc_lane_combiner.sv
// Own sample minus both leakage estimates
// ======================================================================

module xbc_lane_combiner (
  input  logic               clk,
  input  logic               capture_own,
  input  logic               own_valid,
  input  logic [9:0]         own_real_history,
  input  logic [9:0]         own_imag_history,
  input  logic               combine,
  input  logic signed [27:0] estimate0_real,
  input  logic signed [27:0] estimate0_imag,
  input  logic signed [27:0] estimate1_real,
  input  logic signed [27:0] estimate1_imag,
  output logic signed [11:0] cancelled_real,
  output logic signed [11:0] cancelled_imag
);

  logic signed [9:0]  own_real;
  logic signed [9:0]  own_imag;
  logic signed [29:0] difference_real;
  logic signed [29:0] difference_imag;
  logic signed [17:0] rounded_real;
  logic signed [17:0] rounded_imag;

  // Own sample three samples earlier
  always_ff @(posedge clk) begin
    if (capture_own) begin
      own_real <= own_valid ? own_real_history : 10'd0;
      own_imag <= own_valid ? own_imag_history : 10'd0;
    end
  end

  // Cancel, round and saturate
  assign difference_real = (30'(own_real) <<< 12) - 30'(estimate0_real) - 30'(estimate1_real) + 30'sd2048;
  assign difference_imag = (30'(own_imag) <<< 12) - 30'(estimate0_imag) - 30'(estimate1_imag) + 30'sd2048;
  assign rounded_real    = 18'(difference_real >>> 12);
  assign rounded_imag    = 18'(difference_imag >>> 12);

  always_ff @(posedge clk) begin
    if (combine) begin
      cancelled_real <= saturate12(rounded_real);
      cancelled_imag <= saturate12(rounded_imag);
    end
  end

  function automatic logic signed [11:0] saturate12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'sd2047;
    end else if (value < -18'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
