// ======================================================================
// xbc_lane_carrier.sv
// Per-context carrier phase and frequency
// ======================================================================

module xbc_lane_carrier
  import xbc_trig_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [2:0]         phase,

  // Clear, lookup and correction
  input  logic               clear,
  input  logic [4:0]         clear_ctx,
  input  logic [15:0]        clear_freq,
  input  logic               lookup,
  input  logic [4:0]         lookup_ctx,
  input  logic               correct,
  input  logic [4:0]         correct_ctx,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,

  // Phase error inputs
  input  logic signed [11:0] sample_real,
  input  logic signed [11:0] sample_imag,
  input  logic signed [19:0] scaled_real,
  input  logic signed [19:0] scaled_imag,
  input  logic [1:0]         decision_real,
  input  logic [1:0]         decision_imag,

  // Table entry for the derotator and the back-rotation
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // Port cycles of the shared adders
  localparam logic [2:0] PHASE_CORRECT = 3'd1;
  localparam logic [2:0] PHASE_LOOKUP  = 3'd3;
  localparam logic [2:0] PHASE_TABLE   = 3'd4;
  localparam logic [2:0] PHASE_ERROR   = 3'd0;

  // Phase error, p = zQ dI - zI dQ
  function automatic logic signed [20:0] term(input logic signed [11:0] value,
                                              input logic signed [19:0] scaled,
                                              input logic negative,
                                              input logic [1:0] code);
    logic signed [20:0] magnitude;
    case (code)
      2'd1:    magnitude = 21'(scaled);
      2'd2:    magnitude = 21'(value) <<< 8;
      default: magnitude = 21'sd0;
    endcase
    return negative ? -magnitude : magnitude;
  endfunction

  logic signed [20:0] phase_error;

  always_ff @(posedge clk) begin
    if (phase == PHASE_ERROR) begin
      phase_error <= term(sample_imag, scaled_imag, sample_real[11], decision_real)
                   - term(sample_real, scaled_real, sample_imag[11], decision_imag);
    end
  end

  // Shared read port, operation and context registered a cycle ahead
  logic        do_clear;
  logic        do_lookup;
  logic        do_correct;
  logic        write;
  logic [4:0]  select_ctx;
  logic [15:0] clear_freq_q;
  logic [3:0]  kp_shift_q;
  logic [3:0]  ki_shift_q;
  logic [15:0] theta [32];
  logic [15:0] frequency [32];
  logic [15:0] theta_read;
  logic [15:0] frequency_read;
  logic [15:0] theta_step;
  logic [15:0] frequency_step;
  logic [15:0] theta_next;
  logic [15:0] frequency_next;

  // The clear is applied in the cycle after its slot cycle, phase 0, which
  // still falls between the lookups of the slots before and after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      do_clear   <= 1'b0;
      do_lookup  <= 1'b0;
      do_correct <= 1'b0;
      select_ctx <= 5'd0;
    end else begin
      do_clear   <= clear;
      do_lookup  <= lookup & (phase == PHASE_LOOKUP - 3'd1);
      do_correct <= correct & (phase == PHASE_CORRECT - 3'd1);
      if (clear) begin
        select_ctx <= clear_ctx;
      end else if (phase == PHASE_LOOKUP - 3'd1) begin
        select_ctx <= lookup_ctx;
      end else begin
        select_ctx <= correct_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      clear_freq_q <= clear_freq;
    end
    kp_shift_q <= kp_shift;
    ki_shift_q <= ki_shift;
  end

  assign write = do_clear | do_lookup | do_correct;

  assign theta_read     = theta[select_ctx];
  assign frequency_read = frequency[select_ctx];

  // Shared adders
  assign theta_step     = do_lookup ? frequency_read : 16'(phase_error >>> kp_shift_q);
  assign frequency_step = do_correct ? 16'(phase_error >>> ki_shift_q) : 16'd0;
  assign theta_next     = do_clear ? 16'd0 : theta_read + theta_step;
  assign frequency_next = do_clear ? clear_freq_q : frequency_read + frequency_step;

  // Context registers, one clock gate per context
  for (genvar c = 0; c < 32; c++) begin : g_context
    logic gated_clk;

    // The gate is open in reset, so the bank is also cleared by clock
    // edges when the reset has no falling edge, as from a random start.
    xbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && (select_ctx == 5'(c)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [15:0] theta_q;
    logic [15:0] frequency_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        theta_q     <= 16'd0;
        frequency_q <= 16'd0;
      end else begin
        theta_q     <= theta_next;
        frequency_q <= frequency_next;
      end
    end

    assign theta[c]     = theta_q;
    assign frequency[c] = frequency_q;
  end

  // Phase at the lookup, then table entry
  logic [7:0]  lookup_index;
  logic [23:0] entry;
  logic [23:0] entry_held;

  always_ff @(posedge clk) begin
    if (do_lookup) begin
      lookup_index <= theta_read[15:8];
    end
  end

  // The entry is copied at the next table cycle so that the derotator and
  // the back-rotation keep it while the next sample looks up its own.
  always_ff @(posedge clk) begin
    if (phase == PHASE_TABLE) begin
      entry      <= trig_entry(lookup_index);
      entry_held <= entry;
    end
  end

  assign cosine = entry_held[11:0];
  assign sine   = entry_held[23:12];

endmodule
