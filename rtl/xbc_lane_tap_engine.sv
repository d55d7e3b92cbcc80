// ======================================================================
// xbc_lane_tap_engine.sv
// One neighbor's taps, delay line, filter and update
// ======================================================================

module xbc_lane_tap_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Macro requests for the next cycle
  input  logic               tap_read_enable,
  input  logic [7:0]         tap_read_address,
  input  logic               history_read_enable,
  input  logic [7:0]         history_read_address,
  input  logic               history_write_enable,
  input  logic [7:0]         history_write_address,
  input  logic               slot,
  input  logic [19:0]        newest_neighbor,
  input  logic [9:0]         newest_own,

  // Read stage qualifiers
  input  logic               taps_valid,
  input  logic               history_valid,
  input  logic               first_tap,

  // Accumulate stage
  input  logic               accumulate_first,
  output logic signed [27:0] filter_real,
  output logic signed [27:0] filter_imag,
  output logic [9:0]         own_history,

  // Update stages
  input  logic signed [13:0] error_real,
  input  logic signed [13:0] error_imag,
  input  logic [4:0]         round_shift,
  input  logic [4:0]         write_shift,
  input  logic               write_enable,
  input  logic [7:0]         write_address,
  input  logic               forward_previous,
  input  logic               forward_second
);

  // Macro port registers
  logic        tap_read_enable_q;
  logic [7:0]  tap_read_address_q;
  logic        history_read_enable_q;
  logic [7:0]  history_read_address_q;
  logic        history_write_enable_q;
  logic [7:0]  history_write_address_q;
  logic [29:0] history_write_data_q;
  logic        tap_write_enable_q;
  logic [7:0]  tap_write_address_q;
  logic [27:0] tap_write_data_q;
  logic [31:0] tap_read_data;
  logic [31:0] history_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_read_enable_q      <= 1'b0;
      history_read_enable_q  <= 1'b0;
      history_write_enable_q <= 1'b0;
      tap_write_enable_q     <= 1'b0;
    end else begin
      tap_read_enable_q      <= tap_read_enable;
      history_read_enable_q  <= history_read_enable;
      history_write_enable_q <= history_write_enable;
      tap_write_enable_q     <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    tap_read_address_q     <= tap_read_address;
    history_read_address_q <= history_read_address;
  end

  // History write, loaded once a slot
  logic slot_clk;

  xbc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    history_write_address_q <= history_write_address;
    history_write_data_q    <= {newest_own, newest_neighbor};
  end

  // Tap and delay-line macros
  xbc_sram_2p u_taps (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (tap_read_enable_q),
    .read_address  (tap_read_address_q),
    .read_data     (tap_read_data),
    .write_enable  (tap_write_enable_q),
    .write_address (tap_write_address_q),
    .write_data    ({4'd0, tap_write_data_q})
  );

  xbc_sram_2p u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (history_read_enable_q),
    .read_address  (history_read_address_q),
    .read_data     (history_read_data),
    .write_enable  (history_write_enable_q),
    .write_address (history_write_address_q),
    .write_data    ({2'd0, history_write_data_q})
  );

  logic [3:0] unused_tap_bits;
  logic [1:0] unused_history_bits;

  assign unused_tap_bits     = tap_read_data[31:28];
  assign unused_history_bits = history_read_data[31:30];
  assign own_history         = history_read_data[29:20];

  // Read masks
  logic [27:0] tap_word;
  logic [19:0] vector_word;

  assign tap_word    = taps_valid ? tap_read_data[27:0] : 28'd0;
  assign vector_word = ~history_valid ? 20'd0 :
                       first_tap      ? history_write_data_q[19:0] :
                                        history_read_data[19:0];

  // Filter multiply, products then sums
  logic signed [13:0] tap_real;
  logic signed [13:0] tap_imag;
  logic signed [9:0]  vector_real;
  logic signed [9:0]  vector_imag;
  logic signed [23:0] tap_real_vector_real;
  logic signed [23:0] tap_imag_vector_imag;
  logic signed [23:0] tap_real_vector_imag;
  logic signed [23:0] tap_imag_vector_real;
  logic signed [24:0] product_real;
  logic signed [24:0] product_imag;

  assign tap_real    = tap_word[13:0];
  assign tap_imag    = tap_word[27:14];
  assign vector_real = vector_word[9:0];
  assign vector_imag = vector_word[19:10];

  always_ff @(posedge clk) begin
    tap_real_vector_real <= tap_real * vector_real;
    tap_imag_vector_imag <= tap_imag * vector_imag;
    tap_real_vector_imag <= tap_real * vector_imag;
    tap_imag_vector_real <= tap_imag * vector_real;
  end

  always_ff @(posedge clk) begin
    product_real <= 25'(tap_real_vector_real) - 25'(tap_imag_vector_imag);
    product_imag <= 25'(tap_real_vector_imag) + 25'(tap_imag_vector_real);
  end

  // Accumulate eight taps
  always_ff @(posedge clk) begin
    filter_real <= (accumulate_first ? 28'sd0 : filter_real) + 28'(product_real);
    filter_imag <= (accumulate_first ? 28'sd0 : filter_imag) + 28'(product_imag);
  end

  // Vectors and taps carried to the update, 16 and 18 stages, in
  // clock-gated banks in place of shift registers
  logic [19:0] update_vector;
  logic [27:0] delayed_tap;

  xbc_lane_delay_line #(
    .WIDTH (20),
    .BANKS (5),
    .DEPTH (3),
    .LEAD  (0)
  ) u_vector_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .data_in  (vector_word),
    .data_out (update_vector)
  );

  xbc_lane_delay_line #(
    .WIDTH (28),
    .BANKS (8),
    .DEPTH (2),
    .LEAD  (1)
  ) u_tap_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .data_in  (tap_word),
    .data_out (delayed_tap)
  );

  // Gradient, products then sums with the rounding constant of the step
  logic signed [9:0]  update_vector_real;
  logic signed [9:0]  update_vector_imag;
  logic signed [23:0] error_real_vector_real;
  logic signed [23:0] error_imag_vector_imag;
  logic signed [23:0] error_imag_vector_real;
  logic signed [23:0] error_real_vector_imag;
  logic signed [25:0] round_constant;
  logic signed [25:0] gradient_real;
  logic signed [25:0] gradient_imag;

  assign update_vector_real = update_vector[9:0];
  assign update_vector_imag = update_vector[19:10];

  always_ff @(posedge clk) begin
    error_real_vector_real <= error_real * update_vector_real;
    error_imag_vector_imag <= error_imag * update_vector_imag;
    error_imag_vector_real <= error_imag * update_vector_real;
    error_real_vector_imag <= error_real * update_vector_imag;
  end

  assign round_constant = 26'sd1 <<< (round_shift - 5'd1);

  always_ff @(posedge clk) begin
    gradient_real <= 26'(error_real_vector_real) + 26'(error_imag_vector_imag) + round_constant;
    gradient_imag <= 26'(error_imag_vector_real) - 26'(error_real_vector_imag) + round_constant;
  end

  // Newest tap value
  logic [27:0]        forward_previous_tap;
  logic [27:0]        forward_second_tap;
  logic [27:0]        newest_tap;
  logic signed [13:0] newest_real;
  logic signed [13:0] newest_imag;
  logic signed [19:0] step_real;
  logic signed [19:0] step_imag;
  logic signed [20:0] sum_real;
  logic signed [20:0] sum_imag;
  logic signed [13:0] updated_real;
  logic signed [13:0] updated_imag;

  // Writes of the two previous slots, 7 and 15 cycles behind the port register
  assign newest_tap  = forward_previous ? forward_previous_tap :
                       forward_second   ? forward_second_tap :
                                          delayed_tap;
  assign newest_real = newest_tap[13:0];
  assign newest_imag = newest_tap[27:14];

  assign step_real = 20'(gradient_real >>> write_shift);
  assign step_imag = 20'(gradient_imag >>> write_shift);
  assign sum_real  = 21'(newest_real) + 21'(step_real);
  assign sum_imag  = 21'(newest_imag) + 21'(step_imag);

  always_comb begin
    if (sum_real > 21'sd8191) begin
      updated_real = 14'sd8191;
    end else if (sum_real < -21'sd8192) begin
      updated_real = -14'sd8192;
    end else begin
      updated_real = sum_real[13:0];
    end
    if (sum_imag > 21'sd8191) begin
      updated_imag = 14'sd8191;
    end else if (sum_imag < -21'sd8192) begin
      updated_imag = -14'sd8192;
    end else begin
      updated_imag = sum_imag[13:0];
    end
  end

  // Write-back and forwarded values
  always_ff @(posedge clk) begin
    tap_write_address_q <= write_address;
    tap_write_data_q    <= {updated_imag, updated_real};
  end

  // Written values 7 and 15 stages behind the port register
  xbc_lane_delay_line #(
    .WIDTH (28),
    .BANKS (3),
    .DEPTH (2),
    .LEAD  (0)
  ) u_forward_previous (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .data_in  (tap_write_data_q),
    .data_out (forward_previous_tap)
  );

  xbc_lane_delay_line #(
    .WIDTH (28),
    .BANKS (3),
    .DEPTH (2),
    .LEAD  (1)
  ) u_forward_second (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .data_in  (forward_previous_tap),
    .data_out (forward_second_tap)
  );

endmodule
