// ======================================================================
// xbc_lane.sv
// Cross-beam canceller lane partition
// ======================================================================

module xbc_lane
  import xbc_lane_pkg::*;
#(
  parameter int TAP_ENGINES = 2
) (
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

  // Engine count
  if (TAP_ENGINES == 1) begin : g_one_engine
    $fatal(1, "TAP_ENGINES = 1 takes 16 cycles per sample and misses the 8-cycle slot");
  end else if (TAP_ENGINES == 3) begin : g_three_engines
    $fatal(1, "TAP_ENGINES = 3 needs 32 tap accesses in 6 cycles, two two-port macros give 24");
  end else if (TAP_ENGINES != 2) begin : g_engine_range
    $fatal(1, "TAP_ENGINES is 1 to 3, and only 2 is implemented");
  end

  // Scan chains are stitched in the layout
  logic [5:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 6'd0;

  // Input registers
  logic        slot;
  logic        sample_valid;
  logic [4:0]  sample_ctx;
  logic [19:0] sample_own;
  logic [19:0] sample_neighbor0;
  logic [19:0] sample_neighbor1;
  logic [13:0] sample_param;
  logic        clear;
  logic [4:0]  clear_ctx;
  logic [15:0] clear_freq;
  logic [31:0] ctx_enable;

  xbc_lane_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_slot          (in_slot),
    .in_valid         (in_valid),
    .in_ctx           (in_ctx),
    .in_own           (in_own),
    .in_nb0           (in_nb0),
    .in_nb1           (in_nb1),
    .in_param         (in_param),
    .in_clear         (in_clear),
    .in_clear_ctx     (in_clear_ctx),
    .in_clear_freq    (in_clear_freq),
    .cfg_ctx_enable   (cfg_ctx_enable),
    .slot             (slot),
    .sample_valid     (sample_valid),
    .sample_ctx       (sample_ctx),
    .sample_own       (sample_own),
    .sample_neighbor0 (sample_neighbor0),
    .sample_neighbor1 (sample_neighbor1),
    .sample_param     (sample_param),
    .clear            (clear),
    .clear_ctx        (clear_ctx),
    .clear_freq       (clear_freq),
    .ctx_enable       (ctx_enable)
  );

  // Context state and descriptors
  logic              start_active;
  logic [4:0]        start_ctx;
  logic [2:0]        start_position;
  logic [1:0]        start_tag;
  logic              current_active;
  logic [4:0]        current_ctx;
  logic [2:0]        current_position;
  logic [2:0]        current_fill;
  descriptor_t [3:0] ring;
  logic              drop;

  xbc_lane_context_state u_context_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot             (slot),
    .sample_valid     (sample_valid),
    .sample_ctx       (sample_ctx),
    .sample_param     (sample_param),
    .clear            (clear),
    .clear_ctx        (clear_ctx),
    .ctx_enable       (ctx_enable),
    .start_active     (start_active),
    .start_ctx        (start_ctx),
    .start_position   (start_position),
    .start_tag        (start_tag),
    .current_active   (current_active),
    .current_ctx      (current_ctx),
    .current_position (current_position),
    .current_fill     (current_fill),
    .ring             (ring),
    .drop             (drop)
  );

  // Sequencer
  logic [2:0] phase;
  logic       tap_read_enable;
  logic [7:0] tap_read_address;
  logic       history_read_enable;
  logic [7:0] history_read_address;
  logic       history_write_enable;
  logic [7:0] history_write_address;
  token_t     token_macro;
  token_t     token_read;
  token_t     token_product;
  token_t     token_accumulate;
  token_t     token_round;
  token_t     token_write;

  xbc_lane_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .slot                  (slot),
    .start_active          (start_active),
    .start_ctx             (start_ctx),
    .start_position        (start_position),
    .start_tag             (start_tag),
    .current_ctx           (current_ctx),
    .current_position      (current_position),
    .current_fill          (current_fill),
    .phase                 (phase),
    .tap_read_enable       (tap_read_enable),
    .tap_read_address      (tap_read_address),
    .history_read_enable   (history_read_enable),
    .history_read_address  (history_read_address),
    .history_write_enable  (history_write_enable),
    .history_write_address (history_write_address),
    .token_macro           (token_macro),
    .token_read            (token_read),
    .token_product         (token_product),
    .token_accumulate      (token_accumulate),
    .token_round           (token_round),
    .token_write           (token_write)
  );

  // Scalar stage tags, stage i loaded at phase 4 + i
  localparam int SCALAR_STAGES = 9;

  logic [1:0] scalar_tag [SCALAR_STAGES];
  logic       scalar_active [SCALAR_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SCALAR_STAGES; i++) begin
        scalar_tag[i]    <= 2'd0;
        scalar_active[i] <= 1'b0;
      end
    end else begin
      if (phase == 3'd4) begin
        scalar_tag[0]    <= token_accumulate.tag;
        scalar_active[0] <= token_accumulate.active;
      end
      for (int i = 1; i < SCALAR_STAGES; i++) begin
        if (phase == 3'(4 + i)) begin
          scalar_tag[i]    <= scalar_tag[i - 1];
          scalar_active[i] <= scalar_active[i - 1];
        end
      end
    end
  end


  // Tap engines, one per neighbor
  logic               taps_valid;
  logic               first_tap;
  logic               accumulate_first;
  logic [4:0]         round_shift;
  logic [4:0]         write_shift;
  logic               write_enable;
  logic [7:0]         write_address;
  logic signed [27:0] estimate_real [2];
  logic signed [27:0] estimate_imag [2];
  logic [9:0]         own_history [2];
  logic signed [13:0] error_real;
  logic signed [13:0] error_imag;

  // Read mask, registered beside the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= token_macro.active & ring[token_macro.tag].taps_valid;
    end
  end

  assign first_tap        = token_read.tap == 3'd0;
  assign accumulate_first = token_product.tap == 3'd0;
  assign round_shift      = 5'd6 + 5'(ring[token_round.tag].mu_shift);
  assign write_shift      = 5'd6 + 5'(ring[token_write.tag].mu_shift);
  assign write_enable     = token_write.active & ring[token_write.tag].live;
  assign write_address    = {ring[token_write.tag].ctx, token_write.tap};

  for (genvar e = 0; e < 2; e++) begin : g_engine
    xbc_lane_tap_engine u_engine (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .tap_read_enable       (tap_read_enable),
      .tap_read_address      (tap_read_address),
      .history_read_enable   (history_read_enable),
      .history_read_address  (history_read_address),
      .history_write_enable  (history_write_enable),
      .history_write_address (history_write_address),
      .slot                  (slot),
      .newest_neighbor       (e == 0 ? sample_neighbor0 : sample_neighbor1),
      .newest_own            (e == 0 ? sample_own[9:0] : sample_own[19:10]),
      .taps_valid            (taps_valid),
      .history_valid         (token_read.history_valid),
      .first_tap             (first_tap),
      .accumulate_first      (accumulate_first),
      .filter_real           (estimate_real[e]),
      .filter_imag           (estimate_imag[e]),
      .own_history           (own_history[e]),
      .error_real            (error_real),
      .error_imag            (error_imag),
      .round_shift           (round_shift),
      .write_shift           (write_shift),
      .write_enable          (write_enable),
      .write_address         (write_address),
      .forward_previous      (ring[token_write.tag].forward_previous),
      .forward_second        (ring[token_write.tag].forward_second)
    );
  end

  // Combiner
  logic signed [11:0] cancelled_real;
  logic signed [11:0] cancelled_imag;

  xbc_lane_combiner u_combiner (
    .clk              (clk),
    .capture_own      (token_read.tap == 3'd3),
    .own_valid        (token_read.history_valid),
    .own_real_history (own_history[0]),
    .own_imag_history (own_history[1]),
    .combine          (phase == 3'd4),
    .estimate0_real   (estimate_real[0]),
    .estimate0_imag   (estimate_imag[0]),
    .estimate1_real   (estimate_real[1]),
    .estimate1_imag   (estimate_imag[1]),
    .cancelled_real   (cancelled_real),
    .cancelled_imag   (cancelled_imag)
  );

  // Carrier state and table
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] derotated_real;
  logic signed [11:0] derotated_imag;
  logic signed [12:0] slicer_error_real;
  logic signed [12:0] slicer_error_imag;
  logic [1:0]         decision_real;
  logic [1:0]         decision_imag;
  logic signed [19:0] scaled_real;
  logic signed [19:0] scaled_imag;

  xbc_lane_carrier u_carrier (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .clear         (clear),
    .clear_ctx     (clear_ctx),
    .clear_freq    (clear_freq),
    .lookup        (current_active),
    .lookup_ctx    (current_ctx),
    .correct       (scalar_active[3] & ring[scalar_tag[3]].live & ring[scalar_tag[3]].symbol),
    .correct_ctx   (ring[scalar_tag[3]].ctx),
    .kp_shift      (ring[scalar_tag[3]].kp_shift),
    .ki_shift      (ring[scalar_tag[3]].ki_shift),
    .sample_real   (derotated_real),
    .sample_imag   (derotated_imag),
    .scaled_real   (scaled_real),
    .scaled_imag   (scaled_imag),
    .decision_real (decision_real),
    .decision_imag (decision_imag),
    .cosine        (cosine),
    .sine          (sine)
  );

  // Slicer
  xbc_lane_slicer u_slicer (
    .clk           (clk),
    .slice         (phase == 3'd7),
    .symbol        (ring[scalar_tag[2]].symbol),
    .psk8          (ring[scalar_tag[2]].psk8),
    .sample_real   (derotated_real),
    .sample_imag   (derotated_imag),
    .error_real    (slicer_error_real),
    .error_imag    (slicer_error_imag),
    .decision_real (decision_real),
    .decision_imag (decision_imag),
    .scaled_real   (scaled_real),
    .scaled_imag   (scaled_imag)
  );

  // Soft-output history
  logic signed [12:0] difference_real;
  logic signed [12:0] difference_imag;
  logic signed [11:0] last_real;
  logic signed [11:0] last_imag;

  xbc_lane_timing_error u_timing_error (
    .clk             (clk),
    .scan_en         (scan_en),
    .phase           (phase),
    .read_ctx        (ring[scalar_tag[1]].ctx),
    .history_valid   (ring[scalar_tag[1]].fill >= 3'd4),
    .write           (scalar_active[2] & ring[scalar_tag[2]].output_enable),
    .write_ctx       (ring[scalar_tag[2]].ctx),
    .sample_real     (derotated_real),
    .sample_imag     (derotated_imag),
    .difference_real (difference_real),
    .difference_imag (difference_imag),
    .last_real       (last_real),
    .last_imag       (last_imag)
  );

  // Derotation, back-rotation and timing error
  logic signed [7:0] timing_error;

  xbc_lane_rotator u_rotator (
    .clk             (clk),
    .scan_en         (scan_en),
    .phase           (phase),
    .freeze          (ring[scalar_tag[4]].freeze),
    .cancelled_real  (cancelled_real),
    .cancelled_imag  (cancelled_imag),
    .error_real      (slicer_error_real),
    .error_imag      (slicer_error_imag),
    .difference_real (difference_real),
    .difference_imag (difference_imag),
    .last_real       (last_real),
    .last_imag       (last_imag),
    .cosine          (cosine),
    .sine            (sine),
    .derotated_real  (derotated_real),
    .derotated_imag  (derotated_imag),
    .rotated_real    (error_real),
    .rotated_imag    (error_imag),
    .timing_error    (timing_error)
  );

  // Output registers
  xbc_lane_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (phase == 3'd5),
    .sample_output (scalar_active[8] & ring[scalar_tag[8]].output_enable),
    .symbol        (ring[scalar_tag[8]].symbol),
    .ctx           (ring[scalar_tag[8]].ctx),
    .sample_real   (derotated_real),
    .sample_imag   (derotated_imag),
    .timing_error  (timing_error),
    .drop          (drop),
    .out_valid     (out_valid),
    .out_ctx       (out_ctx),
    .out_data      (out_data),
    .sts_drop      (sts_drop)
  );

endmodule
