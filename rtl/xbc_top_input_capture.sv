// ======================================================================
// xbc_top_input_capture.sv
// Beam input capture register at the pins
// ======================================================================

module xbc_top_input_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_tvalid,
  input  logic [19:0] s_tdata,
  input  logic [4:0]  s_tid,
  output logic        sample_valid,
  output logic [19:0] sample_data,
  output logic [4:0]  sample_context
);

  // Valid, cleared by the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= s_tvalid;
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    sample_data    <= s_tdata;
    sample_context <= s_tid;
  end

endmodule
