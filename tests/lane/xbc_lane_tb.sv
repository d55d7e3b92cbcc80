// ======================================================================
// xbc_lane_tb.sv
// Self-checking lane bench against the reference model
// ======================================================================

`timescale 1ns/1ps

module xbc_lane_tb;

  import xbc_model_pkg::*;
  import xbc_tb_stimulus_pkg::xbc_random;
  import xbc_tb_stimulus_pkg::xbc_scene;

  // ====================================================================
  // Run settings
  // ====================================================================

  string test_name;
  string run_name;
  int    seed = 1;
  real   period = 0.0;
  real   limit_us = 0.0;
  int    errors = 0;

  // ====================================================================
  // Clock and design
  // ====================================================================

  logic        clk;
  bit          clock_stopped = 0;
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
  wire         out_valid;
  wire  [4:0]  out_ctx;
  wire  [31:0] out_data;
  wire         sts_drop;
  logic        scan_en;
  logic [5:0]  scan_in;
  wire  [5:0]  scan_out;

  xbc_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_slot        (in_slot),
    .in_valid       (in_valid),
    .in_ctx         (in_ctx),
    .in_own         (in_own),
    .in_nb0         (in_nb0),
    .in_nb1         (in_nb1),
    .in_param       (in_param),
    .in_clear       (in_clear),
    .in_clear_ctx   (in_clear_ctx),
    .in_clear_freq  (in_clear_freq),
    .cfg_ctx_enable (cfg_ctx_enable),
    .out_valid      (out_valid),
    .out_ctx        (out_ctx),
    .out_data       (out_data),
    .sts_drop       (sts_drop),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // A stopped clock rests low, so it stops after a falling edge and
  // restarts with a rising one
  initial begin
    clk = 0;
    wait (period > 0.0);
    forever begin
      #(period / 2.0);
      if (!clock_stopped || clk)
        clk = !clk;
    end
  end

  // ====================================================================
  // Model and bench state
  // ====================================================================

  typedef struct {
    bit        valid;
    int        context_id;
    bit [19:0] own;
    bit [19:0] neighbor0;
    bit [19:0] neighbor1;
    bit [31:0] param;
    bit        clear;
    int        clear_context;
    int        clear_frequency;
  } slot_item_t;

  xbc_lane_hypothesis model;
  xbc_random          rng;
  xbc_scene           scene;

  longint cycle = 0;
  longint slot_index = 0;
  longint drop_cycles[$];
  int     drops_seen = 0;
  int     drops_expected = 0;
  int     outputs_seen = 0;
  longint last_output_cycle = -1;
  bit     monitor_armed = 0;
  bit     payload_armed = 0;
  bit [4:0]  held_context;
  bit [31:0] held_data;
  bit [31:0] params [CONTEXTS];
  int     stream_index [CONTEXTS];
  bit     full_scale [CONTEXTS];
  int     last_context = 0;

  // cancelled samples at the negative limit, from the model's state
  int     negative_limit_real = 0;
  int     negative_limit_imag = 0;
  int     positive_limit_imag = 0;

  // throughput window
  bit     figure_window = 0;
  longint figure_first = 0;
  longint figure_last = 0;
  int     figure_count = 0;

  // delivered soft outputs per context, for convergence
  int     soft_real [CONTEXTS][$];
  int     soft_imag [CONTEXTS][$];

  function automatic void bench_error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR run %s at %0t, cycle %0d: %s", run_name, $time, cycle, text);
  endfunction

  function automatic bit [31:0] param_word(int mu_shift, int kp_shift, int ki_shift, bit psk8, bit freeze);
    return {18'd0, freeze, psk8, ki_shift[3:0], kp_shift[3:0], mu_shift[3:0]};
  endfunction

  // ====================================================================
  // Output monitor, once per cycle before the inputs change
  // ====================================================================

  task automatic monitor();
    lane_output_t expected;

    if ($isunknown({out_valid, sts_drop}))
      bench_error("control output unknown");

    // outputs, bit-exact and in order
    if (out_valid === 1'b1) begin
      if ($isunknown({out_ctx, out_data}))
        bench_error("output payload unknown");
      if (last_output_cycle >= 0 && cycle - last_output_cycle < 8)
        bench_error($sformatf("outputs %0d cycles apart", cycle - last_output_cycle));
      last_output_cycle = cycle;
      outputs_seen++;
      if (model.expected.size() == 0)
        bench_error($sformatf("output not expected: %s", format_data(int'(out_ctx), out_data)));
      else begin
        expected = model.expected.pop_front();
        if (expected.context_id != int'(out_ctx) || pack_output(expected) != out_data)
          bench_error($sformatf("expected %s, got %s", format_output(expected),
                                format_data(int'(out_ctx), out_data)));
        if (slot_index - expected.slot > 3)
          bench_error($sformatf("output of slot %0d delivered in slot %0d", expected.slot, slot_index));
      end
      soft_real[out_ctx].push_back(sign_extend(32'(out_data[11:0]), 12));
      soft_imag[out_ctx].push_back(sign_extend(32'(out_data[23:12]), 12));
      if (figure_window) begin
        if (figure_count == 0)
          figure_first = cycle;
        figure_last = cycle;
        figure_count++;
      end
      held_context  = out_ctx;
      held_data     = out_data;
      payload_armed = 1;
    end

    // the payload holds between outputs
    else if (payload_armed && (out_ctx !== held_context || out_data !== held_data))
      bench_error($sformatf("payload changed without out_valid: ctx %0d data %08h, held ctx %0d data %08h",
                            out_ctx, out_data, held_context, held_data));
    else if (!payload_armed) begin
      held_context  = out_ctx;
      held_data     = out_data;
      payload_armed = 1;
    end

    // drops, each in its own cycle
    if (drop_cycles.size() > 0 && drop_cycles[0] == cycle) begin
      void'(drop_cycles.pop_front());
      if (sts_drop !== 1'b1)
        bench_error("drop not signalled");
    end
    else if (sts_drop === 1'b1)
      bench_error("drop signalled without a dropped sample");
    if (sts_drop === 1'b1)
      drops_seen++;
  endtask

  // one cycle: the falling edge, then the checks of what the rising edge did
  task automatic step();
    @(negedge clk);
    cycle++;
    if (monitor_armed && rst_n === 1'b1)
      monitor();
  endtask

  // ====================================================================
  // Slot driver
  // ====================================================================

  function automatic void idle_inputs();
    in_slot       = 0;
    in_valid      = 0;
    in_clear      = 0;
    in_ctx        = 5'(rng.next());
    in_own        = 20'(rng.next());
    in_nb0        = 20'(rng.next());
    in_nb1        = 20'(rng.next());
    in_param      = 32'(rng.next());
    in_clear_ctx  = 5'(rng.next());
    in_clear_freq = 16'(rng.next());
  endfunction

  // cancelled sample of the specification's cancel step, to count saturation
  function automatic void cancelled_sample(context_state_t state, lane_input_t in,
                                           output longint cancelled_real, output longint cancelled_imag);
    int     chosen;
    longint sum_real;
    longint sum_imag;
    chosen = -1;
    for (int j = 2; j >= 0; j--)
      if (state.write_valid[j] && state.write_slot[j] <= in.slot - 3)
        chosen = j;
    sum_real = 0;
    sum_imag = 0;
    if (chosen >= 0)
      for (int e = 0; e < 2; e++)
        for (int k = 0; k < TAPS; k++) begin
          longint vector_real;
          longint vector_imag;
          longint tap_real;
          longint tap_imag;
          vector_real = (k == 0) ? in.neighbor_i[e] : (k <= state.fill) ? state.neighbor_i[e][k-1] : 0;
          vector_imag = (k == 0) ? in.neighbor_q[e] : (k <= state.fill) ? state.neighbor_q[e][k-1] : 0;
          tap_real    = state.write_i[chosen][e][k];
          tap_imag    = state.write_q[chosen][e][k];
          sum_real += tap_real * vector_real - tap_imag * vector_imag;
          sum_imag += tap_real * vector_imag + tap_imag * vector_real;
        end
    cancelled_real = round_shift(((state.fill >= 3) ? longint'(state.own_i[2]) <<< 12 : 0) - sum_real, 12);
    cancelled_imag = round_shift(((state.fill >= 3) ? longint'(state.own_q[2]) <<< 12 : 0) - sum_imag, 12);
  endfunction

  // a slot of 8 cycles, or the first cycles of one when a reset cuts it short
  task automatic drive_slot(slot_item_t item, int cycles = 8);
    lane_input_t input_item;

    in_slot       = 1;
    in_valid      = item.valid;
    in_ctx        = 5'(item.context_id);
    in_own        = item.own;
    in_nb0        = item.neighbor0;
    in_nb1        = item.neighbor1;
    in_param      = item.param;
    in_clear      = item.clear;
    in_clear_ctx  = 5'(item.clear_context);
    in_clear_freq = 16'(item.clear_frequency);

    // the clear comes before the sample of its slot
    if (item.clear)
      clear_context(model.state.contexts[item.clear_context], item.clear_frequency);
    model.state.enable = cfg_ctx_enable;
    model.state.params[item.context_id] = item.param;
    input_item.slot          = slot_index;
    input_item.valid         = item.valid;
    input_item.ambiguous     = 0;
    input_item.context_id    = item.context_id;
    input_item.own_i         = sign_extend(32'(item.own[9:0]), 10);
    input_item.own_q         = sign_extend(32'(item.own[19:10]), 10);
    input_item.neighbor_i[0] = sign_extend(32'(item.neighbor0[9:0]), 10);
    input_item.neighbor_q[0] = sign_extend(32'(item.neighbor0[19:10]), 10);
    input_item.neighbor_i[1] = sign_extend(32'(item.neighbor1[9:0]), 10);
    input_item.neighbor_q[1] = sign_extend(32'(item.neighbor1[19:10]), 10);
    if (item.valid && !cfg_ctx_enable[item.context_id]) begin
      drop_cycles.push_back(cycle + 2);
      drops_expected++;
    end
    if (item.valid && cfg_ctx_enable[item.context_id]) begin
      longint cancelled_real;
      longint cancelled_imag;
      cancelled_sample(model.state.contexts[item.context_id], input_item, cancelled_real, cancelled_imag);
      if (cancelled_real < -2048)
        negative_limit_real++;
      if (cancelled_imag < -2048)
        negative_limit_imag++;
      if (cancelled_imag > 2047)
        positive_limit_imag++;
    end
    model.process(input_item);
    slot_index++;

    step();
    idle_inputs();
    repeat (cycles - 1)
      step();
  endtask

  function automatic slot_item_t empty_item();
    slot_item_t item;
    item.valid           = 0;
    item.context_id      = rng.below(CONTEXTS);
    item.own             = 20'(rng.next());
    item.neighbor0       = 20'(rng.next());
    item.neighbor1       = 20'(rng.next());
    item.param           = 32'(rng.next());
    item.clear           = 0;
    item.clear_context   = rng.below(CONTEXTS);
    item.clear_frequency = rng.below(65536);
    return item;
  endfunction

  // next sample of a context: its own beam 0 with leakage from beams 4 and 5,
  // or full-scale noise
  function automatic slot_item_t sample_item(int context_id);
    slot_item_t item;
    item            = empty_item();
    item.valid      = 1;
    item.context_id = context_id;
    item.param      = params[context_id];
    if (full_scale[context_id]) begin
      item.own       = 20'(rng.next());
      item.neighbor0 = 20'(rng.next());
      item.neighbor1 = 20'(rng.next());
    end
    else begin
      item.own       = scene.sample(context_id, 0, stream_index[context_id]);
      item.neighbor0 = scene.sample(context_id, 4, stream_index[context_id]);
      item.neighbor1 = scene.sample(context_id, 5, stream_index[context_id]);
    end
    stream_index[context_id]++;
    return item;
  endfunction

  task automatic empty_slots(int count);
    repeat (count)
      drive_slot(empty_item());
  endtask

  // every sample delivered, every drop seen
  task automatic drain();
    empty_slots(5);
    if (model.expected.size() > 0)
      bench_error($sformatf("%0d expected outputs missing, next %s", model.expected.size(),
                            format_output(model.expected[0])));
    model.expected.delete();
    if (drop_cycles.size() > 0)
      bench_error($sformatf("%0d drops missing", drop_cycles.size()));
    drop_cycles.delete();
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // samples and drops in flight are lost, every context is cleared
  function automatic void reset_model();
    model.reset(1);
    drops_expected -= drop_cycles.size();
    drop_cycles.delete();
    payload_armed     = 0;
    last_output_cycle = -1;
  endfunction

  // from a falling edge: with the clock stopped, or in the low phase of a
  // running clock and released at a falling edge after 'length' cycles
  task automatic reset_lane(bit stop_clock, int length);
    if (stop_clock) begin
      clock_stopped = 1;
      #(period * 0.25);
      rst_n = 0;
      reset_model();
      #(period * length);
      rst_n = 1;
      #(period * 0.3);
      clock_stopped = 0;
    end
    else begin
      #(period * (0.05 + 0.4 * rng.uniform()));
      rst_n = 0;
      reset_model();
      repeat (length)
        step();
      rst_n = 1;
    end
  endtask

  // ====================================================================
  // Contexts
  // ====================================================================

  function automatic bit [31:0] random_param(int mu_low, int mu_high, bit allow_freeze);
    return param_word(rng.range(mu_low, mu_high), rng.range(3, 8), rng.range(7, 12), rng.below(2),
                      allow_freeze && rng.below(8) == 0);
  endfunction

  function automatic int random_frequency();
    int frequency;
    frequency = rng.range(40, 900);
    return rng.below(2) ? -frequency : frequency;
  endfunction

  // a clear with its initial frequency in a slot with a sample of another context
  task automatic clear_with_traffic(int context_id, int frequency, int other);
    slot_item_t item;
    item                 = sample_item(other);
    item.clear           = 1;
    item.clear_context   = context_id;
    item.clear_frequency = frequency & 16'hFFFF;
    drive_slot(item);
  endtask

  // ====================================================================
  // Checks on delivered samples
  // ====================================================================

  task automatic check_convergence(int context_id, real limit);
    int  count;
    real early;
    real late;
    int  early_count;
    int  late_count;
    bit  psk8;
    psk8        = params[context_id][12];
    count       = soft_real[context_id].size();
    early       = 0.0;
    late        = 0.0;
    early_count = 0;
    late_count  = 0;
    if (count < 300) begin
      bench_error($sformatf("context %0d delivered %0d outputs, too few to judge", context_id, count));
      return;
    end

    // outputs start on a symbol, so every even output is one
    for (int j = 0; j < count; j += 2) begin
      int  decision_real;
      int  decision_imag;
      real error;
      slice(soft_real[context_id][j], soft_imag[context_id][j], psk8, decision_real, decision_imag);
      error = (soft_real[context_id][j] - decision_real) ** 2 + (soft_imag[context_id][j] - decision_imag) ** 2;
      if (j < 60) begin
        early += error;
        early_count++;
      end
      if (j >= count - 200) begin
        late += error;
        late_count++;
      end
    end
    early = $sqrt(early / early_count);
    late  = $sqrt(late / late_count);
    $display("CONVERGENCE context %0d %s: error rms %0.2f first, %0.2f last (LSB)",
             context_id, psk8 ? "8PSK" : "QPSK", early, late);
    if (late > limit)
      bench_error($sformatf("context %0d residual %0.2f above %0.2f", context_id, late, limit));
    if (early < 2.0 * late)
      bench_error($sformatf("context %0d did not adapt (%0.2f to %0.2f)", context_id, early, late));
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  // one carrier filling the lane, then five interleaved, with throughput
  task automatic test_workload();
    real ratio;
    for (int c = 0; c < 6; c++) begin
      scene.add_context(c, c % 3 == 1, (c % 2 == 0) ? 0.0003 : -0.0002, 0.1);
      params[c] = param_word(3 + c % 2, 5 + c % 3, 10 + c % 2, c % 3 == 1, 0);
    end
    cfg_ctx_enable = 32'h3F;

    // context 0 in every slot
    clear_with_traffic(0, 0, 1);
    for (int j = 0; j < 700; j++)
      drive_slot(sample_item(0));

    // five carriers in random order, each past its fill before the window
    for (int c = 1; c < 6; c++)
      clear_with_traffic(c, (c % 2 == 0) ? 147 : 0, 0);
    for (int j = 0; j < 1400; j++) begin
      if (j == 100)
        figure_window = 1;
      drive_slot(sample_item(1 + rng.below(5)));
    end
    figure_window = 0;
    drain();

    ratio = real'(figure_last - figure_first) / real'(figure_count > 1 ? figure_count - 1 : 1);
    $display("%0d outputs in the window, %0.3f cycles per output", figure_count, ratio);
    $display("FIGURE lane_cycles_per_sample %0.3f", ratio);
    if (figure_count < 1250 || ratio > 8.0)
      bench_error($sformatf("throughput %0.3f cycles per output over %0d outputs", ratio, figure_count));
    check_convergence(0, 8.0);
  endtask

  // all 32 contexts, in turn and at random, bursts, enables and parameter changes
  task automatic test_contexts();
    for (int c = 0; c < CONTEXTS; c++) begin
      scene.add_context(c, c % 2, 0.00004 * ((c % 9) - 4), 0.08);
      params[c]     = random_param(1, 6, 1);
      full_scale[c] = (c % 5 == 3);
    end
    cfg_ctx_enable = 32'hFFFF_FFFF;
    for (int c = 0; c < CONTEXTS; c++)
      clear_with_traffic(c, random_frequency(), (c + 1) % CONTEXTS);

    // in turn, so every context fills
    for (int j = 0; j < CONTEXTS * 8; j++)
      drive_slot(sample_item(j % CONTEXTS));

    // at random, a context often meeting itself within the loop
    for (int j = 0; j < 1000; j++) begin
      slot_item_t item;
      int         context_id;
      if (j % 150 == 75)
        cfg_ctx_enable = 32'(rng.next()) | 32'(rng.next());
      if (j % 150 == 0)
        cfg_ctx_enable = 32'hFFFF_FFFF;
      if (j % 97 == 50)
        params[rng.below(CONTEXTS)] = random_param(0, 8, 1);
      context_id = (rng.below(3) == 0) ? last_context : rng.below(CONTEXTS);
      item = sample_item(context_id);
      if (rng.below(20) == 0)
        item.valid = 0;
      if (rng.below(40) == 0) begin
        item.clear           = 1;
        item.clear_context   = rng.below(CONTEXTS);
        item.clear_frequency = random_frequency() & 16'hFFFF;
      end
      last_context = context_id;
      drive_slot(item);
    end
    cfg_ctx_enable = 32'hFFFF_FFFF;
    drain();
    if (drops_expected == 0)
      bench_error("no sample of a disabled context");
  endtask

  // clears against samples of the same context in the same and the two
  // slots before, of idle contexts and in empty slots
  task automatic test_clear();
    int recent [2];
    for (int c = 0; c < 4; c++) begin
      scene.add_context(c, c % 2, 0.0002 * (c + 1), 0.08);
      params[c] = param_word(3 + c % 2, 5, 10, c % 2, 0);
    end
    params[9]      = param_word(4, 6, 10, 0, 0);
    cfg_ctx_enable = 32'h20F;
    for (int c = 0; c < 4; c++)
      clear_with_traffic(c, 8 * (c + 1), (c + 1) % 4);
    recent = '{0, 0};
    for (int j = 0; j < 900; j++) begin
      slot_item_t item;
      int         context_id;
      context_id = (rng.below(2) == 0) ? recent[0] : rng.below(4);
      item       = sample_item(context_id);
      if (rng.below(12) == 0) begin
        item.clear           = 1;
        item.clear_frequency = rng.range(-200, 200) & 16'hFFFF;
        case (rng.below(5))
          0       : item.clear_context = context_id;
          1       : item.clear_context = recent[0];
          2       : item.clear_context = recent[1];
          3       : item.clear_context = 9;
          default : begin
            item.clear_context = context_id;
            item.valid         = 0;
          end
        endcase
      end
      if (rng.below(30) == 0)
        item = sample_item(9);
      recent[1] = recent[0];
      recent[0] = context_id;
      drive_slot(item);
    end
    drain();
  endtask

  // full-scale samples, extreme shifts and initial frequencies, so the
  // cancelled samples, taps and outputs saturate
  task automatic test_saturation();
    int frequencies [8];
    frequencies = '{16'h8000, 16'h7FFF, 0, 300, -300, 16'h4000, 1, -1};
    for (int c = 0; c < 8; c++) begin
      scene.add_context(c, c % 2, 0.001, 0.3);
      scene.set_amplitude(c, 470.0);
      full_scale[c] = (c < 4);
    end
    params[0] = param_word(0, 0, 0, 0, 0);
    params[1] = param_word(0, 15, 15, 1, 0);
    params[2] = param_word(1, 2, 3, 1, 0);
    params[3] = param_word(0, 1, 4, 0, 1);
    params[4] = param_word(0, 0, 0, 1, 0);
    params[5] = param_word(15, 15, 15, 0, 0);
    params[6] = param_word(1, 0, 15, 1, 0);
    params[7] = param_word(0, 4, 0, 0, 0);
    cfg_ctx_enable = 32'hFF;
    for (int c = 0; c < 8; c++)
      clear_with_traffic(c, frequencies[c], (c + 1) % 8);
    for (int j = 0; j < 1200; j++) begin
      int context_id;
      context_id = (j < 400) ? j % 8 : rng.below(8);
      drive_slot(sample_item(context_id));
      if (j % 300 == 299)
        for (int c = 0; c < 8; c++)
          full_scale[c] = !full_scale[c];
    end
    drain();
    $display("FIGURE cancelled_negative_limit_real %0d", negative_limit_real);
    $display("FIGURE cancelled_negative_limit_imag %0d", negative_limit_imag);
    $display("FIGURE cancelled_positive_limit_imag %0d", positive_limit_imag);
    if (negative_limit_imag == 0 || negative_limit_real == 0 || positive_limit_imag == 0)
      bench_error("the cancelled samples never reached both limits");
  endtask

  // resets in mid-traffic, with the clock running or stopped, each followed
  // by a sample in the first slots and traffic on every context uncleared
  task automatic test_resets();
    for (int c = 0; c < CONTEXTS; c++) begin
      scene.add_context(c, c % 2, 0.00003 * ((c % 7) - 3), 0.08);
      params[c]     = random_param(2, 5, 0);
      full_scale[c] = (c % 4 == 1);
    end
    cfg_ctx_enable = ~32'h4002_0000;

    for (int episode = 0; episode < 12; episode++) begin
      bit    stop_clock;
      int    length;
      int    cut;
      int    offset;
      int    burst;
      string how;

      // every context with its own frequency and a loaded carrier loop
      for (int c = 0; c < CONTEXTS; c++)
        clear_with_traffic(c, random_frequency(), rng.below(CONTEXTS));
      for (int j = 0; j < 100 + rng.below(60); j++)
        drive_slot(sample_item((j < 64) ? j % CONTEXTS : rng.below(CONTEXTS)));

      // the reset, in any cycle of a slot
      stop_clock = (episode % 2 == 0);
      length     = (episode % 3 == 1) ? 24 + rng.below(8) : 1 + rng.below(4);
      cut        = rng.below(8);
      offset     = (episode % 4 == 0) ? 0 : rng.below(8);
      how        = stop_clock ? "clock stopped" : $sformatf("%0d cycles", length);
      $display("reset episode %0d: %s, in cycle %0d of a slot, first slot %0d cycles after",
               episode, how, cut, offset);
      drive_slot(sample_item(rng.below(CONTEXTS)), cut + 1);
      reset_lane(stop_clock, length);
      idle_inputs();
      repeat (offset)
        step();

      // a burst of one context from the first slot, then every context
      burst = rng.below(CONTEXTS);
      for (int j = 0; j < 6; j++)
        drive_slot(sample_item(burst));
      for (int j = 0; j < CONTEXTS * 5; j++)
        drive_slot(sample_item((j < CONTEXTS * 4) ? j % CONTEXTS : rng.below(CONTEXTS)));
      drain();
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin : watchdog
    wait (limit_us > 0.0);
    #(limit_us * 1000.0);
    $display("ERROR run %s: watchdog after %0.0f us, slot %0d", run_name, limit_us, slot_index);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    run_name = $sformatf("test=%s,seed=%0d", test_name, seed);
    rng      = new(seed);
    scene    = new(seed * 7 + 3);
    model    = new();
    scene.set_neighbors(0, 4, 5);
    for (int c = 0; c < CONTEXTS; c++) begin
      params[c]       = 0;
      stream_index[c] = 0;
      full_scale[c]   = 0;
    end

    // ports at rest, reset from the start
    rst_n          = 0;
    scan_en        = 0;
    scan_in        = 0;
    cfg_ctx_enable = 0;
    idle_inputs();
    case (test_name)
      "resets" : limit_us = 800.0;
      default  : limit_us = 400.0;
    endcase
    if (!$value$plusargs("period_ns=%f", period))
      period = 7.512;
    repeat (4)
      step();
    rst_n         = 1;
    monitor_armed = 1;
    repeat (1 + rng.below(8))
      step();

    case (test_name)
      "workload"   : test_workload();
      "contexts"   : test_contexts();
      "clear"      : test_clear();
      "saturation" : test_saturation();
      "resets"     : test_resets();
      default      : bench_error($sformatf("unknown test %s", test_name));
    endcase

    if (drops_seen != drops_expected)
      bench_error($sformatf("%0d drops signalled, %0d expected", drops_seen, drops_expected));
    $display("run %s: %0d outputs checked, %0d drops, %0d errors, %0d slots, %0t",
             run_name, outputs_seen, drops_seen, errors, slot_index, $time);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
