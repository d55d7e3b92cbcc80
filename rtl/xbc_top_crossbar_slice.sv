// ======================================================================
// xbc_top_crossbar_slice.sv
// Six-beam bus stage and neighbor select of one lane
// ======================================================================

module xbc_top_crossbar_slice #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       phase,
  input  logic [5:0]       bus_valid_in,
  input  logic [5:0][4:0]  bus_context_in,
  input  logic [5:0][19:0] bus_data_in,
  output logic [5:0]       bus_valid,
  output logic [5:0][4:0]  bus_context,
  output logic [5:0][19:0] bus_data,
  input  logic [2:0]       select_0,
  input  logic [2:0]       select_1,
  input  logic [31:0]      table_data,
  input  logic             clear_pending,
  input  logic [1:0]       clear_lane,
  input  logic [4:0]       clear_context,
  input  logic [15:0]      clear_frequency,
  input  logic             sts_drop,
  output logic             in_slot,
  output logic             in_valid,
  output logic [4:0]       in_ctx,
  output logic [19:0]      in_own,
  output logic [19:0]      in_nb0,
  output logic [19:0]      in_nb1,
  output logic [31:0]      in_param,
  output logic             in_clear,
  output logic [4:0]       in_clear_ctx,
  output logic [15:0]      in_clear_freq,
  output logic [1:0]       mismatch,
  output logic             drop
);

  // The port registers load two cycles after this lane's table lookup,
  // which lies in slot phase 2L+2; the bus stage holds the same slot then.
  localparam logic [2:0] LOAD_PHASE = 3'((2 * LANE + 4) % 8);

  logic        load;
  logic        own_valid;
  logic [4:0]  own_context;
  logic [19:0] own_data;
  logic        present_0;
  logic        present_1;
  logic        match_0;
  logic        match_1;
  logic        mismatch_0;
  logic        mismatch_1;

  // Bus stage under this lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 6'd0;
    end else begin
      bus_valid <= bus_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    bus_context <= bus_context_in;
    bus_data    <= bus_data_in;
  end

  // Own head and neighbor selection
  assign own_valid   = bus_valid[LANE];
  assign own_context = bus_context[LANE];
  assign own_data    = bus_data[LANE];

  assign present_0 = (select_0 < 3'd6) && bus_valid[select_0];
  assign present_1 = (select_1 < 3'd6) && bus_valid[select_1];

  assign match_0    = own_valid && present_0 && (bus_context[select_0] == own_context);
  assign match_1    = own_valid && present_1 && (bus_context[select_1] == own_context);
  assign mismatch_0 = own_valid && present_0 && (bus_context[select_0] != own_context);
  assign mismatch_1 = own_valid && present_1 && (bus_context[select_1] != own_context);

  assign load = (phase == LOAD_PHASE);

  // Lane port registers, control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slot  <= 1'b0;
      in_valid <= 1'b0;
      in_clear <= 1'b0;
      mismatch <= 2'd0;
      drop     <= 1'b0;
    end else begin
      in_slot  <= load;
      in_valid <= load & own_valid;
      in_clear <= load & clear_pending & (clear_lane == 2'(LANE));
      mismatch <= load ? ({1'b0, mismatch_0} + {1'b0, mismatch_1}) : 2'd0;
      drop     <= sts_drop;
    end
  end

  // Lane port registers, payload
  // Loaded in every cycle; the lane reads them only with in_slot.
  always_ff @(posedge clk) begin
    in_ctx        <= own_context;
    in_own        <= own_data;
    in_nb0        <= match_0 ? bus_data[select_0] : 20'd0;
    in_nb1        <= match_1 ? bus_data[select_1] : 20'd0;
    in_param      <= table_data;
    in_clear_ctx  <= clear_context;
    in_clear_freq <= clear_frequency;
  end

endmodule
