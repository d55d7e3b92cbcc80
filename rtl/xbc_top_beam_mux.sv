// ======================================================================
// xbc_top_beam_mux.sv
// Beam bus source, one beam per slot phase
// ======================================================================

module xbc_top_beam_mux (
  input  logic [2:0]       phase,
  input  logic [5:0]       head_valid,
  input  logic [5:0][4:0]  head_context,
  input  logic [5:0][19:0] head_data,
  output logic             word_valid,
  output logic [2:0]       word_beam,
  output logic [4:0]       word_context,
  output logic [19:0]      word_data
);

  // Phases 6 and 7 carry index 6 and 7, always invalid, so a neighbor
  // selection of 6 or 7 captures only invalid words in the slices.
  assign word_beam = phase;

  always_comb begin
    word_valid   = 1'b0;
    word_context = 5'd0;
    word_data    = 20'd0;
    for (int beam = 0; beam < 6; beam++) begin
      if (phase == 3'(beam)) begin
        word_valid   = head_valid[beam];
        word_context = head_context[beam];
        word_data    = head_data[beam];
      end
    end
  end

endmodule
