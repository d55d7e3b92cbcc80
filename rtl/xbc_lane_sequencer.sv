// ======================================================================
// xbc_lane_sequencer.sv
// Slot phase, tap tokens and macro addresses
// ======================================================================

module xbc_lane_sequencer
  import xbc_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot,
  input  logic        start_active,
  input  logic [4:0]  start_ctx,
  input  logic [2:0]  start_position,
  input  logic [1:0]  start_tag,
  input  logic [4:0]  current_ctx,
  input  logic [2:0]  current_position,
  input  logic [2:0]  current_fill,
  output logic [2:0]  phase,
  output logic        tap_read_enable,
  output logic [7:0]  tap_read_address,
  output logic        history_read_enable,
  output logic [7:0]  history_read_address,
  output logic        history_write_enable,
  output logic [7:0]  history_write_address,
  output token_t      token_macro,
  output token_t      token_read,
  output token_t      token_product,
  output token_t      token_accumulate,
  output token_t      token_round,
  output token_t      token_write
);

  localparam int LAST_STAGE = 19;

  token_t     token_address;
  token_t     token_address_next;
  token_t     tokens [LAST_STAGE + 1];
  logic [2:0] next_tap;
  logic       more_taps;

  // Slot phase, 0 in the cycle after the slot cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (slot) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Address-stage token
  assign next_tap  = token_address.tap + 3'd1;
  assign more_taps = token_address.active & (token_address.tap != 3'd7);

  always_comb begin
    token_address_next = token_address;
    if (slot) begin
      token_address_next.active        = start_active;
      token_address_next.tag           = start_tag;
      token_address_next.tap           = 3'd0;
      token_address_next.history_valid = start_active;
    end else begin
      token_address_next.active        = more_taps;
      token_address_next.tap           = next_tap;
      token_address_next.history_valid = more_taps & (next_tap <= current_fill);
    end
  end

  // Token pipeline, stage m holds tap k from edge m + k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_address <= '0;
      for (int m = 0; m <= LAST_STAGE; m++) begin
        tokens[m] <= '0;
      end
    end else begin
      token_address <= token_address_next;
      tokens[0]     <= token_address;
      for (int m = 1; m <= LAST_STAGE; m++) begin
        tokens[m] <= tokens[m - 1];
      end
    end
  end

  assign token_macro      = tokens[0];
  assign token_read       = tokens[1];
  assign token_product    = tokens[3];
  assign token_accumulate = tokens[4];
  assign token_round      = tokens[18];
  assign token_write      = tokens[19];

  // Macro addresses for the next cycle
  assign tap_read_enable      = token_address_next.active;
  assign tap_read_address     = slot ? {start_ctx, 3'd0} : {current_ctx, next_tap};
  assign history_read_enable   = ~slot & token_address_next.history_valid;
  assign history_read_address  = {current_ctx, current_position - next_tap};
  assign history_write_enable  = slot & start_active;
  assign history_write_address = {start_ctx, start_position};

endmodule
