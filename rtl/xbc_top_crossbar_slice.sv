// ======================================================================
// xbc_top_crossbar_slice.sv
// Beam bus, neighbor capture and output chain of one lane
// ======================================================================

module xbc_top_crossbar_slice #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,

  // Beam bus
  input  logic        bus_valid_in,
  input  logic [2:0]  bus_beam_in,
  input  logic [4:0]  bus_context_in,
  input  logic [19:0] bus_data_in,
  output logic        bus_valid,
  output logic [2:0]  bus_beam,
  output logic [4:0]  bus_context,
  output logic [19:0] bus_data,

  // Context table lookup
  output logic        lookup_valid,
  output logic [4:0]  lookup_context,
  input  logic [31:0] table_data,

  // Configuration and clear
  input  logic [2:0]  select_0,
  input  logic [2:0]  select_1,
  input  logic        clear_pending,
  input  logic [1:0]  clear_lane,
  input  logic [4:0]  clear_context,
  input  logic [15:0] clear_frequency,

  // Lane ports
  input  logic        sts_drop,
  output logic        in_slot,
  output logic        in_valid,
  output logic [4:0]  in_ctx,
  output logic [19:0] in_own,
  output logic [19:0] in_nb0,
  output logic [19:0] in_nb1,
  output logic [31:0] in_param,
  output logic        in_clear,
  output logic [4:0]  in_clear_ctx,
  output logic [15:0] in_clear_freq,
  input  logic        out_valid,
  input  logic [4:0]  out_ctx,
  input  logic [31:0] out_data,

  // Output chain
  input  logic        chain_valid_in,
  input  logic [1:0]  chain_lane_in,
  input  logic [4:0]  chain_context_in,
  input  logic [31:0] chain_data_in,
  output logic        chain_valid,
  output logic [1:0]  chain_lane,
  output logic [4:0]  chain_context,
  output logic [31:0] chain_data,

  // Status
  output logic [1:0]  mismatch,
  output logic        drop
);

  // Stage A shows beam b in phase b + 2L + 1, so the captures of a slot
  // are complete from phase 2L + 7 and first overwritten in 2L + 10.
  localparam logic [2:0] LOAD_PHASE = 3'((2 * LANE) % 8);

  logic        stage_valid;
  logic [2:0]  stage_beam;
  logic [4:0]  stage_context;
  logic [19:0] stage_data;
  logic        own_valid;
  logic [4:0]  own_context;
  logic [19:0] own_data;
  logic [1:0]  neighbor_valid;
  logic [4:0]  neighbor_context [2];
  logic [19:0] neighbor_data    [2];
  logic [2:0]  select [2];
  logic        load;
  logic [1:0]  match;
  logic [1:0]  mismatch_flag;

  assign select[0] = select_0;
  assign select[1] = select_1;

  // ====================================================================
  // Beam bus
  // ====================================================================

  // Stage A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_beam  <= 3'd0;
    end else begin
      stage_valid <= bus_valid_in;
      stage_beam  <= bus_beam_in;
    end
  end

  always_ff @(posedge clk) begin
    stage_context <= bus_context_in;
    stage_data    <= bus_data_in;
  end

  // Stage B, driving the next slice
  if (LANE < LANES - 1) begin : g_stage_b
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bus_valid <= 1'b0;
        bus_beam  <= 3'd0;
      end else begin
        bus_valid <= stage_valid;
        bus_beam  <= stage_beam;
      end
    end

    always_ff @(posedge clk) begin
      bus_context <= stage_context;
      bus_data    <= stage_data;
    end
  end else begin : g_last
    assign bus_valid   = 1'b0;
    assign bus_beam    = 3'd0;
    assign bus_context = 5'd0;
    assign bus_data    = 20'd0;
  end

  // ====================================================================
  // Captures
  // ====================================================================

  // Words are captured whether valid or not, so an invalid head clears
  // the capture of the previous slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid      <= 1'b0;
      neighbor_valid <= 2'd0;
    end else begin
      if (stage_beam == 3'(LANE)) begin
        own_valid <= stage_valid;
      end
      for (int neighbor = 0; neighbor < 2; neighbor++) begin
        if (stage_beam == select[neighbor]) begin
          neighbor_valid[neighbor] <= stage_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_beam == 3'(LANE)) begin
      own_context <= stage_context;
      own_data    <= stage_data;
    end
    for (int neighbor = 0; neighbor < 2; neighbor++) begin
      if (stage_beam == select[neighbor]) begin
        neighbor_context[neighbor] <= stage_context;
        neighbor_data[neighbor]    <= stage_data;
      end
    end
  end

  // Lookup address, read by the table in phase 2L + 5
  assign lookup_valid   = own_valid;
  assign lookup_context = own_context;

  // ====================================================================
  // Lane port registers
  // ====================================================================

  // Neighbor rules
  for (genvar neighbor = 0; neighbor < 2; neighbor++) begin : g_neighbor
    assign match[neighbor]         = own_valid & neighbor_valid[neighbor] &
                                     (neighbor_context[neighbor] == own_context);
    assign mismatch_flag[neighbor] = own_valid & neighbor_valid[neighbor] &
                                     (neighbor_context[neighbor] != own_context);
  end

  assign load = (phase == LOAD_PHASE);

  // Control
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
      mismatch <= load ? ({1'b0, mismatch_flag[0]} + {1'b0, mismatch_flag[1]}) : 2'd0;
      drop     <= sts_drop;
    end
  end

  // Payload, loaded in every cycle and read by the lane with in_slot
  always_ff @(posedge clk) begin
    in_ctx        <= own_context;
    in_own        <= own_data;
    in_nb0        <= match[0] ? neighbor_data[0] : 20'd0;
    in_nb1        <= match[1] ? neighbor_data[1] : 20'd0;
    in_param      <= table_data;
    in_clear_ctx  <= clear_context;
    in_clear_freq <= clear_frequency;
  end

  // ====================================================================
  // Output chain
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= out_valid | chain_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      chain_lane    <= 2'(LANE);
      chain_context <= out_ctx;
      chain_data    <= out_data;
    end else begin
      chain_lane    <= chain_lane_in;
      chain_context <= chain_context_in;
      chain_data    <= chain_data_in;
    end
  end

  // Lanes insert in distinct phases
  always_ff @(posedge clk) begin
    if (out_valid) begin
      assert (!chain_valid_in)
        else $error("xbc_top_crossbar_slice: lane %0d output met a chain word of lane %0d", LANE, chain_lane_in);
    end
  end

endmodule
