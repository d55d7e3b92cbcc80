// ======================================================================
// lane_ports.sv
// Lane port model for the timed top simulation
// ======================================================================

// The timed cases need nothing inside a lane, so every output is held
// at zero.
module xbc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_slot,
  input  logic        in_valid,
  input  logic [4:0]  in_ctx,
  input  logic [19:0] in_own,
  input  logic [19:0] in_nb0,
  input  logic [19:0] in_nb1,
  input  logic [31:0] in_param,
  input  logic        in_clear,
  input  logic [4:0]  in_clear_ctx,
  input  logic [15:0] in_clear_freq,
  input  logic [31:0] cfg_ctx_enable,
  output logic        out_valid,
  output logic [4:0]  out_ctx,
  output logic [31:0] out_data,
  output logic        sts_drop,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  assign out_valid = 1'b0;
  assign out_ctx   = '0;
  assign out_data  = '0;
  assign sts_drop  = 1'b0;
  assign scan_out  = '0;

endmodule
