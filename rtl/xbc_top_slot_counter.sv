// ======================================================================
// xbc_top_slot_counter.sv
// Slot phase and slot index counter
// ======================================================================

module xbc_top_slot_counter (
  input  logic       clk,
  input  logic       rst_n,
  output logic [2:0] phase,
  output logic [2:0] slot
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      slot  <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        slot <= slot + 3'd1;
      end
    end
  end

endmodule
