// ======================================================================
// xbc_top_beam_align.sv
// Slot capture and 8-entry alignment buffer of one beam
// ======================================================================

module xbc_top_beam_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,
  input  logic [2:0]  slot,
  input  logic [2:0]  align_delay,
  input  logic        sample_valid,
  input  logic [19:0] sample_data,
  input  logic [4:0]  sample_context,
  output logic        head_valid,
  output logic [4:0]  head_context,
  output logic [19:0] head_data,
  output logic        overrun
);

  logic        slot_end;
  logic        held_valid;
  logic [19:0] held_data;
  logic [4:0]  held_context;
  logic        push_valid;
  logic [19:0] push_data;
  logic [4:0]  push_context;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [7:0]  entry_valid;
  logic [19:0] entry_data    [8];
  logic [4:0]  entry_context [8];

  assign slot_end = (phase == 3'd7);

  // Slot capture register
  // The first sample of a slot is kept and a second one is an overrun.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      overrun    <= 1'b0;
    end else begin
      held_valid <= ~slot_end & (held_valid | sample_valid);
      overrun    <= sample_valid & held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && !held_valid) begin
      held_data    <= sample_data;
      held_context <= sample_context;
    end
  end

  // Push at the slot boundary, invalid when the slot had no sample
  assign push_valid   = held_valid | sample_valid;
  assign push_data    = held_valid ? held_data : sample_data;
  assign push_context = held_valid ? held_context : sample_context;
  assign write_index  = slot + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
    end else if (slot_end) begin
      entry_valid[write_index] <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      entry_data[write_index]    <= push_data;
      entry_context[write_index] <= push_context;
    end
  end

  // Head: the entry pushed align_delay slots ago
  assign read_index   = slot - align_delay;
  assign head_valid   = entry_valid[read_index];
  assign head_context = entry_context[read_index];
  assign head_data    = entry_data[read_index];

endmodule
