// ======================================================================
// xbc_lane_context_state.sv
// Fill counters, sample descriptors and clear handling
// ======================================================================

module xbc_lane_context_state
  import xbc_lane_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   slot,
  input  logic                   sample_valid,
  input  logic [4:0]             sample_ctx,
  input  logic [13:0]            sample_param,
  input  logic                   clear,
  input  logic [4:0]             clear_ctx,
  input  logic [31:0]            ctx_enable,
  output logic                   start_active,
  output logic [4:0]             start_ctx,
  output logic [2:0]             start_position,
  output logic [1:0]             start_tag,
  output logic                   current_active,
  output logic [4:0]             current_ctx,
  output logic [2:0]             current_position,
  output logic [2:0]             current_fill,
  output descriptor_t [3:0]      ring,
  output logic                   drop
);

  logic [2:0]  position [32];
  logic [31:0] full;
  logic [1:0]  tag;
  logic        enabled;
  logic        clear_hit;
  logic [2:0]  position_read;
  logic        full_read;
  logic [2:0]  fill;
  logic        match_previous;
  logic        match_second;
  logic [1:0]  in_flight;
  descriptor_t descriptor;

  // Sample acceptance
  assign enabled      = ctx_enable[sample_ctx];
  assign start_active = slot & sample_valid & enabled;
  assign start_ctx    = sample_ctx;
  assign start_tag    = tag + 2'd1;

  // Clear before the sample of its slot
  assign clear_hit     = clear & (clear_ctx == sample_ctx);
  assign position_read = clear_hit ? 3'd0 : position[sample_ctx];
  assign full_read     = clear_hit ? 1'b0 : full[sample_ctx];
  assign fill          = full_read ? 3'd7 : position_read;

  assign start_position = position_read;

  // Same-context samples of the two previous slots, after this slot's clear
  assign match_previous = ring[tag].valid & ring[tag].live & (ring[tag].ctx == sample_ctx) & ~clear_hit;
  assign match_second   = ring[tag - 2'd1].valid & ring[tag - 2'd1].live
                        & (ring[tag - 2'd1].ctx == sample_ctx) & ~clear_hit;
  assign in_flight      = {1'b0, match_previous} + {1'b0, match_second};

  // New descriptor
  always_comb begin
    descriptor                  = '0;
    descriptor.valid            = start_active;
    descriptor.live             = start_active;
    descriptor.ctx              = sample_ctx;
    descriptor.fill             = fill;
    descriptor.symbol           = (fill >= 3'd3) & position_read[0];
    descriptor.output_enable    = fill >= 3'd3;
    descriptor.taps_valid       = fill > {1'b0, in_flight};
    descriptor.forward_previous = match_previous;
    descriptor.forward_second   = match_second;
    descriptor.mu_shift         = sample_param[3:0];
    descriptor.kp_shift         = sample_param[7:4];
    descriptor.ki_shift         = sample_param[11:8];
    descriptor.psk8             = sample_param[12];
    descriptor.freeze           = sample_param[13];
  end

  // Registers loaded once a slot, behind one gate. The gate is open in
  // reset, so they are also cleared by clock edges when the reset has no
  // falling edge, as from a random start.
  logic slot_clk;

  xbc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (!rst_n || slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // Descriptor ring, one entry per slot
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag  <= 2'd0;
      ring <= '0;
    end else begin
      tag <= start_tag;
      for (int i = 0; i < 4; i++) begin
        if (2'(i) == start_tag) begin
          ring[i] <= descriptor;
        end else if (clear && (ring[i].ctx == clear_ctx)) begin
          ring[i].live <= 1'b0;
        end
      end
    end
  end

  // Sample position and fill per context
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        position[c] <= 3'd0;
      end
      full <= '0;
    end else begin
      if (clear) begin
        position[clear_ctx] <= 3'd0;
        full[clear_ctx]     <= 1'b0;
      end
      if (start_active) begin
        position[sample_ctx] <= position_read + 3'd1;
        full[sample_ctx]     <= full_read | (position_read == 3'd7);
      end
    end
  end

  // Current sample, held for its slot
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_active <= 1'b0;
    end else begin
      current_active <= start_active;
    end
  end

  always_ff @(posedge slot_clk) begin
    current_ctx      <= sample_ctx;
    current_position <= position_read;
    current_fill     <= fill;
  end

  // Drop of a disabled context
  assign drop = slot & sample_valid & ~enabled;

endmodule
