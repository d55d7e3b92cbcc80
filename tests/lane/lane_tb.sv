// ======================================================================
// lane_tb.sv
// Lane smoke bench against a slot-level model
// ======================================================================

`timescale 1ns/1ps

module lane_tb;

  import xbc_trig_pkg::*;

  // clk_core at 6.667 ns, the grade that sign-off times. The bench checks
  // the lane against its model cycle by cycle, so the period does not
  // change its outcome.
  localparam real HIGH = 3.333;
  localparam real LOW  = 3.334;

  logic        clk;
  logic        rst_n;
  logic        in_slot;
  logic        in_valid;
  logic [4:0]  in_ctx;
  logic [19:0] in_own;
  logic [19:0] in_nb0;
  logic [19:0] in_nb1;
  logic [31:0] in_param;
  logic        in_clear;
  logic [4:0]  in_clear_ctx;
  logic [15:0] in_clear_freq;
  logic [31:0] cfg_ctx_enable;
  logic        out_valid;
  logic [4:0]  out_ctx;
  logic [31:0] out_data;
  logic        sts_drop;
  logic        scan_en;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;

  xbc_lane dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #(clk ? HIGH : LOW);
      clk = ~clk;
    end
  end

  // ------------------------------------------------------------------
  // Slot-level model of the specification
  // ------------------------------------------------------------------

  typedef struct {
    int slot;
    int taps [2][8][2];
  } pending_taps_t;

  typedef struct {
    int slot;
    int ctx;
    longint theta_step;
    longint frequency_step;
  } pending_carrier_t;

  typedef struct {
    int ctx;
    int data;
  } expected_t;

  int            model_taps [32][2][8][2];
  pending_taps_t model_pending [32][$];
  int            model_neighbor [32][2][8][2];
  int            model_own [32][4][2];
  int            model_fill [32];
  int            model_phase_bit [32];
  int            model_theta [32];
  int            model_frequency [32];
  int            model_last [32][2];
  int            model_before_last [32][2];
  pending_carrier_t model_carrier [$];
  expected_t     expected [$];
  int            expected_drops;

  function automatic longint rnd(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int signed_field(int value, int bits);
    return int'(longint'(value << (32 - bits)) >>> 0) >>> (32 - bits);
  endfunction

  function automatic void model_reset();
    for (int c = 0; c < 32; c++) model_clear(c, 0);
    model_carrier.delete();
  endfunction

  function automatic void model_clear(int c, int frequency);
    for (int e = 0; e < 2; e++)
      for (int k = 0; k < 8; k++) begin
        model_taps[c][e][k] = '{0, 0};
        model_neighbor[c][e][k] = '{0, 0};
      end
    for (int k = 0; k < 4; k++) model_own[c][k] = '{0, 0};
    model_pending[c].delete();
    model_fill[c] = 0;
    model_phase_bit[c] = 0;
    model_theta[c] = 0;
    model_frequency[c] = frequency & 16'hffff;
    model_last[c] = '{0, 0};
    model_before_last[c] = '{0, 0};
    for (int i = model_carrier.size() - 1; i >= 0; i--)
      if (model_carrier[i].ctx == c) model_carrier.delete(i);
  endfunction

  function automatic void model_slot(int t, bit valid, int c, int own[2], int neighbor[2][2],
                                     int param, bit clear, int clear_ctx, int clear_freq,
                                     bit enabled);
    int mu, kp, ki;
    bit psk8, freeze, symbol;
    int vector [2][8][2];
    longint estimate [2][2];
    longint x3 [2];
    longint y [2], z [2], d [2], e [2], b [2];
    int trig, cosine, sine, theta_lookup;
    longint phase_error, gradient, timing;
    int newest [2][8][2];
    pending_taps_t written;

    // Corrections of slot t-2, then the clear
    for (int i = model_carrier.size() - 1; i >= 0; i--)
      if (model_carrier[i].slot <= t - 2) begin
        int cc = model_carrier[i].ctx;
        model_theta[cc] = int'((longint'(model_theta[cc]) + model_carrier[i].theta_step) & 16'hffff);
        model_frequency[cc] = int'((longint'(model_frequency[cc]) + model_carrier[i].frequency_step) & 16'hffff);
        model_carrier.delete(i);
      end
    if (clear) model_clear(clear_ctx, clear_freq);

    // Write-backs of slot t-3 and earlier become filter taps
    for (int cc = 0; cc < 32; cc++)
      while (model_pending[cc].size() > 0 && model_pending[cc][0].slot <= t - 3) begin
        model_taps[cc] = model_pending[cc][0].taps;
        void'(model_pending[cc].pop_front());
      end

    if (valid && !enabled) expected_drops++;
    if (!(valid && enabled)) return;

    mu = param & 15;
    kp = (param >> 4) & 15;
    ki = (param >> 8) & 15;
    psk8 = param[12];
    freeze = param[13];

    // Carrier lookup
    theta_lookup = model_theta[c];
    model_theta[c] = (model_theta[c] + model_frequency[c]) & 16'hffff;

    // Neighbor vectors and filter
    for (int ne = 0; ne < 2; ne++) begin
      vector[ne][0] = neighbor[ne];
      for (int k = 1; k < 8; k++)
        vector[ne][k] = (k <= model_fill[c]) ? model_neighbor[c][ne][k] : '{0, 0};
      estimate[ne][0] = 0;
      estimate[ne][1] = 0;
      for (int k = 0; k < 8; k++) begin
        longint wi = model_taps[c][ne][k][0], wq = model_taps[c][ne][k][1];
        longint vi = vector[ne][k][0], vq = vector[ne][k][1];
        estimate[ne][0] += wi * vi - wq * vq;
        estimate[ne][1] += wi * vq + wq * vi;
      end
    end

    // Cancel and derotate
    for (int i = 0; i < 2; i++) begin
      x3[i] = (model_fill[c] >= 3) ? model_own[c][3][i] : 0;
      y[i] = sat(rnd(x3[i] * 4096 - estimate[0][i] - estimate[1][i], 12), 12);
    end
    trig = trig_entry(theta_lookup[15:8]);
    cosine = signed_field(trig & 12'hfff, 12);
    sine = signed_field((trig >> 12) & 12'hfff, 12);
    z[0] = sat(rnd(y[0] * cosine + y[1] * sine, 11), 12);
    z[1] = sat(rnd(y[1] * cosine - y[0] * sine, 11), 12);

    symbol = (model_fill[c] >= 3) && (model_phase_bit[c] == 1);

    // Slice
    if (!psk8) begin
      d[0] = (z[0] >= 0) ? 181 : -181;
      d[1] = (z[1] >= 0) ? 181 : -181;
    end else begin
      longint a = (z[0] < 0) ? -z[0] : z[0];
      longint bb = (z[1] < 0) ? -z[1] : z[1];
      if (128 * bb < 53 * a) begin
        d[0] = (z[0] >= 0) ? 256 : -256;
        d[1] = 0;
      end else if (128 * a < 53 * bb) begin
        d[0] = 0;
        d[1] = (z[1] >= 0) ? 256 : -256;
      end else begin
        d[0] = (z[0] >= 0) ? 181 : -181;
        d[1] = (z[1] >= 0) ? 181 : -181;
      end
    end
    e[0] = symbol ? z[0] - d[0] : 0;
    e[1] = symbol ? z[1] - d[1] : 0;

    // Carrier correction, seen two slots later
    if (symbol) begin
      pending_carrier_t pc;
      phase_error = z[1] * d[0] - z[0] * d[1];
      pc.slot = t;
      pc.ctx = c;
      pc.theta_step = phase_error >>> kp;
      pc.frequency_step = phase_error >>> ki;
      model_carrier.push_back(pc);
    end

    // Timing error and output
    timing = 0;
    if (symbol) begin
      gradient = (z[0] - model_before_last[c][0]) * model_last[c][0]
               + (z[1] - model_before_last[c][1]) * model_last[c][1];
      timing = sat(rnd(gradient, 10), 8);
    end
    if (model_fill[c] >= 3) begin
      expected_t ex;
      ex.ctx = c;
      ex.data = ((int'(timing) & 8'hff) << 24) | ((int'(z[1]) & 12'hfff) << 12) | (int'(z[0]) & 12'hfff);
      expected.push_back(ex);
      model_before_last[c] = model_last[c];
      model_last[c] = '{int'(z[0]), int'(z[1])};
    end

    // Back-rotation and tap update
    b[0] = sat(rnd(e[0] * cosine - e[1] * sine, 11), 14);
    b[1] = sat(rnd(e[0] * sine + e[1] * cosine, 11), 14);
    newest = (model_pending[c].size() > 0) ? model_pending[c][$].taps : model_taps[c];
    for (int ne = 0; ne < 2; ne++)
      for (int k = 0; k < 8; k++) begin
        longint vi = vector[ne][k][0], vq = vector[ne][k][1];
        longint gi = b[0] * vi + b[1] * vq;
        longint gq = b[1] * vi - b[0] * vq;
        longint si = (freeze || !symbol) ? 0 : rnd(gi, 6 + mu);
        longint sq = (freeze || !symbol) ? 0 : rnd(gq, 6 + mu);
        written.taps[ne][k][0] = int'(sat(newest[ne][k][0] + si, 14));
        written.taps[ne][k][1] = int'(sat(newest[ne][k][1] + sq, 14));
      end
    written.slot = t;
    model_pending[c].push_back(written);

    // Histories
    for (int ne = 0; ne < 2; ne++) begin
      for (int k = 7; k >= 2; k--) model_neighbor[c][ne][k] = model_neighbor[c][ne][k - 1];
      model_neighbor[c][ne][1] = neighbor[ne];
    end
    for (int k = 3; k >= 2; k--) model_own[c][k] = model_own[c][k - 1];
    model_own[c][1] = own;
    if (model_fill[c] < 7) model_fill[c]++;
    model_phase_bit[c] = 1 - model_phase_bit[c];
  endfunction

  // ------------------------------------------------------------------
  // Driver and checks
  // ------------------------------------------------------------------

  int slot_count;
  int errors;
  int outputs;
  int drops;
  int last_output_cycle;
  int cycle;
  real error_power_early;
  real error_power_late;
  int  error_count_early;
  int  error_count_late;
  bit  measure_context_enable;
  int  measure_context;
  int  measure_index;

  always @(posedge clk) cycle <= cycle + 1;

  // Output monitor
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown({out_valid, sts_drop})) begin
        $display("ERROR: unknown control output at cycle %0d", cycle);
        errors++;
      end
      if (out_valid === 1'b1) begin
        expected_t ex;
        if ($isunknown({out_ctx, out_data})) begin
          $display("ERROR: unknown output data at cycle %0d", cycle);
          errors++;
        end
        if (outputs > 0 && cycle - last_output_cycle < 8) begin
          $display("ERROR: two outputs within %0d cycles", cycle - last_output_cycle);
          errors++;
        end
        last_output_cycle = cycle;
        outputs++;
        if (expected.size() == 0) begin
          $display("ERROR: unexpected output ctx %0d data %08h", out_ctx, out_data);
          errors++;
        end else begin
          ex = expected.pop_front();
          if (ex.ctx != int'(out_ctx) || ex.data != int'(out_data)) begin
            if (errors < 20)
              $display("ERROR: output %0d ctx %0d data %08h, expected ctx %0d data %08h",
                       outputs, out_ctx, out_data, ex.ctx, ex.data);
            errors++;
          end
        end
        if (measure_context_enable && int'(out_ctx) == measure_context) begin
          int zi, zq, di, dq;
          real power;
          zi = signed_field(out_data[11:0], 12);
          zq = signed_field(out_data[23:12], 12);
          di = (zi >= 0) ? 181 : -181;
          dq = (zq >= 0) ? 181 : -181;
          power = real'((zi - di) * (zi - di) + (zq - dq) * (zq - dq));
          if (measure_index < 60) begin
            error_power_early += power;
            error_count_early++;
          end else if (measure_index >= 500) begin
            error_power_late += power;
            error_count_late++;
          end
          measure_index++;
        end
      end
      if (sts_drop === 1'b1) drops++;
    end
  end

  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // One slot: in_slot with the sample and clear, then 7 idle cycles
  task automatic drive_slot(bit valid, int c, int own[2], int neighbor[2][2], int param,
                            bit clear, int clear_ctx, int clear_freq);
    in_slot       <= 1'b1;
    in_valid      <= valid;
    in_ctx        <= 5'(c);
    in_own        <= {10'(own[1]), 10'(own[0])};
    in_nb0        <= {10'(neighbor[0][1]), 10'(neighbor[0][0])};
    in_nb1        <= {10'(neighbor[1][1]), 10'(neighbor[1][0])};
    in_param      <= 32'(param);
    in_clear      <= clear;
    in_clear_ctx  <= 5'(clear_ctx);
    in_clear_freq <= 16'(clear_freq);
    model_slot(slot_count, valid, c, own, neighbor, param, clear, clear_ctx, clear_freq,
               cfg_ctx_enable[c]);
    @(posedge clk);
    in_slot  <= 1'b0;
    in_valid <= 1'b0;
    in_clear <= 1'b0;
    in_own   <= 'x;
    in_nb0   <= 'x;
    in_nb1   <= 'x;
    in_param <= 'x;
    slot_count++;
    repeat (7) @(posedge clk);
  endtask

  task automatic empty_slot();
    int own[2] = '{0, 0};
    int neighbor[2][2] = '{'{0, 0}, '{0, 0}};
    drive_slot(1'b0, 0, own, neighbor, 0, 1'b0, 0, 0);
  endtask

  function automatic int qpsk(int amplitude);
    return ($urandom_range(0, 1) == 1) ? amplitude : -amplitude;
  endfunction

  // Scenario 1: one carrier fills the lane, leakage of neighbor 0 at 0.5
  task automatic scenario_leakage();
    int own[2];
    int neighbor[2][2];
    int param;
    int c = 5;
    $display("scenario: one context with leakage");
    measure_context_enable = 1'b1;
    measure_context = c;
    measure_index = 0;
    param = 4 | (15 << 4) | (15 << 8);
    for (int i = 0; i < 700; i++) begin
      int signal_i = qpsk(181);
      int signal_q = qpsk(181);
      neighbor[0] = '{qpsk(200) + $urandom_range(0, 20) - 10, qpsk(200) + $urandom_range(0, 20) - 10};
      neighbor[1] = '{$urandom_range(0, 40) - 20, $urandom_range(0, 40) - 20};
      own[0] = signal_i + neighbor[0][0] / 2;
      own[1] = signal_q + neighbor[0][1] / 2;
      drive_slot(1'b1, c, own, neighbor, param, i == 0, c, 0);
    end
    repeat (4) empty_slot();
    measure_context_enable = 1'b0;
  endtask

  // Scenario 2: interleaved contexts, clears and a disabled context
  task automatic scenario_interleaved(int slots);
    int own[2];
    int neighbor[2][2];
    int contexts[5] = '{1, 2, 3, 9, 30};
    int params[32];
    $display("scenario: interleaved contexts, %0d slots", slots);
    for (int i = 0; i < 32; i++)
      params[i] = $urandom_range(0, 15) | ($urandom_range(0, 15) << 4) | ($urandom_range(0, 15) << 8)
                | ($urandom_range(0, 1) << 12) | (($urandom_range(0, 7) == 0) << 13);
    for (int i = 0; i < slots; i++) begin
      bit valid = $urandom_range(0, 9) != 0;
      int c = contexts[$urandom_range(0, 4)];
      bit clear = $urandom_range(0, 24) == 0;
      int clear_ctx = ($urandom_range(0, 1) == 1) ? c : contexts[$urandom_range(0, 4)];
      int amplitude = ($urandom_range(0, 3) == 0) ? 511 : 200;
      if ($urandom_range(0, 1) == 1 && i > 0) c = contexts[i % 2];
      for (int ne = 0; ne < 2; ne++)
        neighbor[ne] = '{$urandom_range(0, 2 * amplitude) - amplitude, $urandom_range(0, 2 * amplitude) - amplitude};
      own = '{$urandom_range(0, 1023) - 512, $urandom_range(0, 1023) - 512};
      drive_slot(valid, c, own, neighbor, params[c], clear, clear_ctx, $urandom_range(0, 65535));
    end
    repeat (4) empty_slot();
  endtask

  // Scenario 3: 8PSK carrier with a frequency offset
  task automatic scenario_offset();
    int own[2];
    int neighbor[2][2];
    int param = 2 | (4 << 4) | (9 << 8) | (1 << 12);
    real angle = 0.0;
    $display("scenario: 8PSK with a frequency offset");
    for (int i = 0; i < 300; i++) begin
      int symbol = $urandom_range(0, 7);
      real phase = 2.0 * 3.14159265 * symbol / 8.0 + angle;
      angle += 0.01;
      own = '{int'(256.0 * $cos(phase)), int'(256.0 * $sin(phase))};
      neighbor[0] = '{$urandom_range(0, 100) - 50, $urandom_range(0, 100) - 50};
      neighbor[1] = '{$urandom_range(0, 100) - 50, $urandom_range(0, 100) - 50};
      drive_slot(1'b1, 17, own, neighbor, param, i == 0, 17, 100);
    end
    repeat (4) empty_slot();
  endtask

  initial begin
    errors = 0;
    outputs = 0;
    drops = 0;
    cycle = 0;
    slot_count = 0;
    expected_drops = 0;
    error_power_early = 0.0;
    error_power_late = 0.0;
    error_count_early = 0;
    error_count_late = 0;
    measure_context_enable = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_slot = 1'b0;
    in_valid = 1'b0;
    in_clear = 1'b0;
    in_ctx = '0;
    in_clear_ctx = '0;
    in_clear_freq = '0;
    in_own = 'x;
    in_nb0 = 'x;
    in_nb1 = 'x;
    in_param = 'x;
    cfg_ctx_enable = 32'hffff_ffff & ~(32'd1 << 30);
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    model_reset();
    idle_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    idle_cycles(3);

    scenario_leakage();
    scenario_interleaved(1500);
    scenario_offset();
    idle_cycles(40);

    if (expected.size() != 0) begin
      $display("ERROR: %0d expected outputs missing", expected.size());
      errors++;
    end
    if (drops != expected_drops) begin
      $display("ERROR: %0d drops, expected %0d", drops, expected_drops);
      errors++;
    end
    error_power_early /= (error_count_early > 0 ? error_count_early : 1);
    error_power_late /= (error_count_late > 0 ? error_count_late : 1);
    $display("FIGURE leakage_error_power_early %0.1f", error_power_early);
    $display("FIGURE leakage_error_power_late %0.1f", error_power_late);
    if (!(error_power_late < error_power_early / 4.0)) begin
      $display("ERROR: adaptation did not reduce the error");
      errors++;
    end
    $display("%0d outputs, %0d drops, %0d errors", outputs, drops, errors);
    if (errors == 0) begin
      $display("lane smoke: PASS");
      $finish;
    end else begin
      $display("lane smoke: FAIL");
      $fatal(1, "lane smoke failed");
    end
  end

endmodule
