// ======================================================================
// xbc_lane_slicer.sv
// QPSK and 8PSK decision and slicer error
// ======================================================================

module xbc_lane_slicer (
  input  logic               clk,
  input  logic               slice,
  input  logic               symbol,
  input  logic               psk8,
  input  logic signed [11:0] sample_real,
  input  logic signed [11:0] sample_imag,
  output logic signed [12:0] error_real,
  output logic signed [12:0] error_imag,
  output logic [1:0]         decision_real,
  output logic [1:0]         decision_imag,
  output logic signed [19:0] scaled_real,
  output logic signed [19:0] scaled_imag
);

  // Decision codes
  localparam logic [1:0] DECISION_ZERO = 2'd0;
  localparam logic [1:0] DECISION_DIAGONAL = 2'd1;
  localparam logic [1:0] DECISION_AXIS = 2'd2;

  logic        negative_real;
  logic        negative_imag;
  logic [11:0] magnitude_real;
  logic [11:0] magnitude_imag;
  logic        near_real_axis;
  logic        near_imag_axis;
  logic [1:0]  code_real;
  logic [1:0]  code_imag;

  assign negative_real  = sample_real[11];
  assign negative_imag  = sample_imag[11];
  assign magnitude_real = negative_real ? 12'(-sample_real) : 12'(sample_real);
  assign magnitude_imag = negative_imag ? 12'(-sample_imag) : 12'(sample_imag);

  // 8PSK sectors, 53/128 approximating tan(22.5 degrees)
  assign near_real_axis = (19'(magnitude_imag) << 7) < 19'(magnitude_real) * 19'd53;
  assign near_imag_axis = (19'(magnitude_real) << 7) < 19'(magnitude_imag) * 19'd53;

  always_comb begin
    code_real = DECISION_DIAGONAL;
    code_imag = DECISION_DIAGONAL;
    if (psk8 && near_real_axis) begin
      code_real = DECISION_AXIS;
      code_imag = DECISION_ZERO;
    end else if (psk8 && near_imag_axis) begin
      code_real = DECISION_ZERO;
      code_imag = DECISION_AXIS;
    end
  end

  // Error candidates, ready before the decision
  function automatic logic signed [12:0] error_of(input logic signed [11:0] value,
                                                  input logic negative,
                                                  input logic [1:0] code);
    logic signed [12:0] diagonal;
    logic signed [12:0] axis;
    diagonal = negative ? 13'(value) + 13'sd181 : 13'(value) - 13'sd181;
    axis     = negative ? 13'(value) + 13'sd256 : 13'(value) - 13'sd256;
    case (code)
      DECISION_DIAGONAL: return diagonal;
      DECISION_AXIS:     return axis;
      default:           return 13'(value);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (slice) begin
      error_real    <= symbol ? error_of(sample_real, negative_real, code_real) : 13'sd0;
      error_imag    <= symbol ? error_of(sample_imag, negative_imag, code_imag) : 13'sd0;
      decision_real <= code_real;
      decision_imag <= code_imag;
      scaled_real   <= 20'(sample_real) * 20'sd181;
      scaled_imag   <= 20'(sample_imag) * 20'sd181;
    end
  end

endmodule
