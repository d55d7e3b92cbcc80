// ======================================================================
// slgcp_model.sv
// Behavioural clock gate cell for formal runs
// ======================================================================

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic gate_latched;

  always_latch begin
    if (!CLK) begin
      gate_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & gate_latched;

endmodule
