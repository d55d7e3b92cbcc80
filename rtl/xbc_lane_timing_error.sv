// ======================================================================
// xbc_lane_timing_error.sv
// Per-context soft-output history for the timing error
// ======================================================================

module xbc_lane_timing_error (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [2:0]         phase,
  input  logic [4:0]         read_ctx,
  input  logic               history_valid,
  input  logic               write,
  input  logic [4:0]         write_ctx,
  input  logic signed [11:0] sample_real,
  input  logic signed [11:0] sample_imag,
  output logic signed [12:0] difference_real,
  output logic signed [12:0] difference_imag,
  output logic signed [11:0] last_real,
  output logic signed [11:0] last_imag
);

  localparam logic [2:0] PHASE_READ     = 3'd6;
  localparam logic [2:0] PHASE_WRITE    = 3'd7;

  // History z1 and z2 per context, I in the low half
  logic [23:0] last [32];
  logic [23:0] before_last [32];
  logic [23:0] last_read;
  logic [23:0] before_last_read;

  // Never-written words are masked by the fill count, so they need no reset.
  logic read_clk;

  xbc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (phase == PHASE_READ),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    last_read        <= history_valid ? last[read_ctx] : 24'd0;
    before_last_read <= history_valid ? before_last[read_ctx] : 24'd0;
  end

  for (genvar c = 0; c < 32; c++) begin : g_context
    logic gated_clk;

    xbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (phase == PHASE_WRITE) && (write_ctx == 5'(c))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [23:0] last_q;
    logic [23:0] before_last_q;

    always_ff @(posedge gated_clk) begin
      last_q        <= {sample_imag, sample_real};
      before_last_q <= last_read;
    end

    assign last[c]        = last_q;
    assign before_last[c] = before_last_q;
  end

  // Differences to z2, multiplied by z1 in the rotator
  always_ff @(posedge clk) begin
    if (phase == PHASE_WRITE) begin
      difference_real <= 13'(sample_real) - 13'($signed(before_last_read[11:0]));
      difference_imag <= 13'(sample_imag) - 13'($signed(before_last_read[23:12]));
      last_real       <= last_read[11:0];
      last_imag       <= last_read[23:12];
    end
  end

endmodule
