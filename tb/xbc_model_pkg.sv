// ======================================================================
// xbc_model_pkg.sv
// Bit-exact reference model of lanes and top
// ======================================================================

package xbc_model_pkg;

  import xbc_trig_pkg::*;

  localparam int LANES    = 4;
  localparam int BEAMS    = 6;
  localparam int CONTEXTS = 32;
  localparam int TAPS     = 8;

  localparam bit [31:0] ID_VALUE = 32'h5842_4331;

  // ====================================================================
  // Fixed-point arithmetic
  // ====================================================================

  function automatic longint round_shift(longint value, int shift);
    if (shift <= 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int sign_extend(bit [31:0] value, int bits);
    bit [31:0] masked;
    masked = value & ((32'd1 << bits) - 1);
    if (masked[bits - 1])
      return int'(masked) - (1 << bits);
    return int'(masked);
  endfunction

  function automatic int wrap16(longint value);
    return int'(value & 64'hFFFF);
  endfunction

  // ====================================================================
  // Records
  // ====================================================================

  typedef struct {
    longint slot;
    bit     valid;
    bit     ambiguous;
    int     context_id;
    int     own_i;
    int     own_q;
    int     neighbor_i [2];
    int     neighbor_q [2];
  } lane_input_t;

  typedef struct {
    int     context_id;
    int     soft_i;
    int     soft_q;
    int     timing;
    longint slot;
    int     sample;
  } lane_output_t;

  typedef struct {
    bit     write_valid [3];
    longint write_slot  [3];
    int     write_i     [3][2][TAPS];
    int     write_q     [3][2][TAPS];
    int     neighbor_i  [2][TAPS-1];
    int     neighbor_q  [2][TAPS-1];
    int     own_i       [3];
    int     own_q       [3];
    int     fill;
    int     symbol_phase;
    int     theta;
    int     freq;
    bit     correction_valid [2];
    longint correction_slot  [2];
    int     correction_theta [2];
    int     correction_freq  [2];
    int     z1_i;
    int     z1_q;
    int     z2_i;
    int     z2_q;
    int     samples;
  } context_state_t;

  typedef struct {
    context_state_t contexts [CONTEXTS];
    bit [31:0]      enable;
    bit [31:0]      params [CONTEXTS];
    int             drop_count;
  } lane_state_t;

  typedef enum int {
    EVENT_CLEAR,
    EVENT_PARAM,
    EVENT_ENABLE,
    EVENT_DROP_CLEAR
  } lane_event_kind_t;

  typedef struct {
    lane_event_kind_t kind;
    int               context_id;
    bit [31:0]        value;
    longint           first_slot;
    longint           last_slot;
    int               serial;
  } lane_event_t;

  // ====================================================================
  // Context clear
  // ====================================================================

  function automatic void clear_context(ref context_state_t state, input int freq_init);
    for (int j = 0; j < 3; j++) begin
      state.write_valid[j] = 0;
      state.write_slot[j]  = 0;
      for (int e = 0; e < 2; e++)
        for (int k = 0; k < TAPS; k++) begin
          state.write_i[j][e][k] = 0;
          state.write_q[j][e][k] = 0;
        end
    end
    for (int e = 0; e < 2; e++)
      for (int k = 0; k < TAPS - 1; k++) begin
        state.neighbor_i[e][k] = 0;
        state.neighbor_q[e][k] = 0;
      end
    for (int j = 0; j < 3; j++) begin
      state.own_i[j] = 0;
      state.own_q[j] = 0;
    end
    state.fill         = 0;
    state.symbol_phase = 0;
    state.theta        = 0;
    state.freq         = freq_init & 16'hFFFF;
    for (int j = 0; j < 2; j++) begin
      state.correction_valid[j] = 0;
      state.correction_slot[j]  = 0;
      state.correction_theta[j] = 0;
      state.correction_freq[j]  = 0;
    end
    state.z1_i    = 0;
    state.z1_q    = 0;
    state.z2_i    = 0;
    state.z2_q    = 0;
    state.samples = 0;
  endfunction

  // ====================================================================
  // Slicer
  // ====================================================================

  function automatic void slice(input int z_i, input int z_q, input bit psk8,
                                output int d_i, output int d_q);
    int a;
    int b;
    if (!psk8) begin
      d_i = (z_i >= 0) ? 181 : -181;
      d_q = (z_q >= 0) ? 181 : -181;
      return;
    end
    a = (z_i < 0) ? -z_i : z_i;
    b = (z_q < 0) ? -z_q : z_q;
    if (128 * b < 53 * a) begin
      d_i = (z_i >= 0) ? 256 : -256;
      d_q = 0;
    end
    else if (128 * a < 53 * b) begin
      d_i = 0;
      d_q = (z_q >= 0) ? 256 : -256;
    end
    else begin
      d_i = (z_i >= 0) ? 181 : -181;
      d_q = (z_q >= 0) ? 181 : -181;
    end
  endfunction

  // ====================================================================
  // One sample of one context
  // ====================================================================

  function automatic void process_sample(ref context_state_t state,
                                         input bit [31:0] param,
                                         input lane_input_t in,
                                         output bit produced,
                                         output lane_output_t out);
    int        mu_shift;
    int        kp_shift;
    int        ki_shift;
    bit        psk8;
    bit        freeze;
    int        theta_used;
    int        v_i [2][TAPS];
    int        v_q [2][TAPS];
    int        filter_i [2][TAPS];
    int        filter_q [2][TAPS];
    int        newest_i [2][TAPS];
    int        newest_q [2][TAPS];
    int        chosen;
    longint    sum_i;
    longint    sum_q;
    int        x3_i;
    int        x3_q;
    int        y_i;
    int        y_q;
    bit [23:0] entry;
    int        cosine;
    int        sine;
    int        z_i;
    int        z_q;
    bit        symbol;
    int        d_i;
    int        d_q;
    int        e_i;
    int        e_q;
    longint    phase_error;
    longint    gardner;
    int        timing;
    int        b_i;
    int        b_q;
    longint    g_i;
    longint    g_q;
    longint    step_i;
    longint    step_q;
    int        slot_free;

    mu_shift = param[3:0];
    kp_shift = param[7:4];
    ki_shift = param[11:8];
    psk8     = param[12];
    freeze   = param[13];

    // corrections due by this slot
    for (int j = 0; j < 2; j++)
      if (state.correction_valid[j] && state.correction_slot[j] <= in.slot - 2) begin
        state.theta = wrap16(state.theta + state.correction_theta[j]);
        state.freq  = wrap16(state.freq + state.correction_freq[j]);
        state.correction_valid[j] = 0;
      end

    // carrier lookup
    theta_used  = state.theta;
    state.theta = wrap16(state.theta + state.freq);

    // neighbor vectors
    for (int e = 0; e < 2; e++) begin
      v_i[e][0] = in.neighbor_i[e];
      v_q[e][0] = in.neighbor_q[e];
      for (int k = 1; k < TAPS; k++) begin
        v_i[e][k] = (k <= state.fill) ? state.neighbor_i[e][k-1] : 0;
        v_q[e][k] = (k <= state.fill) ? state.neighbor_q[e][k-1] : 0;
      end
    end

    // filter taps, three slots back
    chosen = -1;
    for (int j = 2; j >= 0; j--)
      if (state.write_valid[j] && state.write_slot[j] <= in.slot - 3)
        chosen = j;
    for (int e = 0; e < 2; e++)
      for (int k = 0; k < TAPS; k++) begin
        filter_i[e][k] = (chosen >= 0) ? state.write_i[chosen][e][k] : 0;
        filter_q[e][k] = (chosen >= 0) ? state.write_q[chosen][e][k] : 0;
        newest_i[e][k] = state.write_valid[0] ? state.write_i[0][e][k] : 0;
        newest_q[e][k] = state.write_valid[0] ? state.write_q[0][e][k] : 0;
      end

    // filter
    sum_i = 0;
    sum_q = 0;
    for (int e = 0; e < 2; e++)
      for (int k = 0; k < TAPS; k++) begin
        sum_i += longint'(filter_i[e][k]) * v_i[e][k] - longint'(filter_q[e][k]) * v_q[e][k];
        sum_q += longint'(filter_i[e][k]) * v_q[e][k] + longint'(filter_q[e][k]) * v_i[e][k];
      end

    // cancel
    x3_i = (state.fill >= 3) ? state.own_i[2] : 0;
    x3_q = (state.fill >= 3) ? state.own_q[2] : 0;
    y_i  = int'(saturate(round_shift((longint'(x3_i) <<< 12) - sum_i, 12), 12));
    y_q  = int'(saturate(round_shift((longint'(x3_q) <<< 12) - sum_q, 12), 12));

    // derotate
    entry  = trig_entry(theta_used[15:8]);
    cosine = sign_extend(32'(entry[11:0]), 12);
    sine   = sign_extend(32'(entry[23:12]), 12);
    z_i = int'(saturate(round_shift(longint'(y_i) * cosine + longint'(y_q) * sine, 11), 12));
    z_q = int'(saturate(round_shift(longint'(y_q) * cosine - longint'(y_i) * sine, 11), 12));

    // output decision
    produced = (state.fill >= 3);
    symbol   = (state.fill >= 3) && (state.symbol_phase == 1);

    // slice and error
    slice(z_i, z_q, psk8, d_i, d_q);
    e_i = symbol ? z_i - d_i : 0;
    e_q = symbol ? z_q - d_q : 0;

    // carrier correction, landing two slots later
    if (symbol) begin
      phase_error = longint'(z_q) * d_i - longint'(z_i) * d_q;
      slot_free = (state.correction_valid[0]) ? 1 : 0;
      state.correction_valid[slot_free] = 1;
      state.correction_slot[slot_free]  = in.slot;
      state.correction_theta[slot_free] = wrap16(phase_error >>> kp_shift);
      state.correction_freq[slot_free]  = wrap16(phase_error >>> ki_shift);
    end

    // timing error
    timing = 0;
    if (symbol) begin
      gardner = longint'(z_i - state.z2_i) * state.z1_i + longint'(z_q - state.z2_q) * state.z1_q;
      timing  = int'(saturate(round_shift(gardner, 10), 8));
    end

    // timing history
    if (produced) begin
      state.z2_i = state.z1_i;
      state.z2_q = state.z1_q;
      state.z1_i = z_i;
      state.z1_q = z_q;
    end

    // back-rotation
    b_i = int'(saturate(round_shift(longint'(e_i) * cosine - longint'(e_q) * sine, 11), 14));
    b_q = int'(saturate(round_shift(longint'(e_i) * sine + longint'(e_q) * cosine, 11), 14));

    // tap update onto the newest value
    for (int j = 2; j > 0; j--) begin
      state.write_valid[j] = state.write_valid[j-1];
      state.write_slot[j]  = state.write_slot[j-1];
      state.write_i[j]     = state.write_i[j-1];
      state.write_q[j]     = state.write_q[j-1];
    end
    state.write_valid[0] = 1;
    state.write_slot[0]  = in.slot;
    for (int e = 0; e < 2; e++)
      for (int k = 0; k < TAPS; k++) begin
        g_i = longint'(b_i) * v_i[e][k] + longint'(b_q) * v_q[e][k];
        g_q = longint'(b_q) * v_i[e][k] - longint'(b_i) * v_q[e][k];
        step_i = (freeze || !symbol) ? 0 : round_shift(g_i, 6 + mu_shift);
        step_q = (freeze || !symbol) ? 0 : round_shift(g_q, 6 + mu_shift);
        state.write_i[0][e][k] = int'(saturate(newest_i[e][k] + step_i, 14));
        state.write_q[0][e][k] = int'(saturate(newest_q[e][k] + step_q, 14));
      end

    // histories
    for (int e = 0; e < 2; e++) begin
      for (int k = TAPS - 2; k > 0; k--) begin
        state.neighbor_i[e][k] = state.neighbor_i[e][k-1];
        state.neighbor_q[e][k] = state.neighbor_q[e][k-1];
      end
      state.neighbor_i[e][0] = in.neighbor_i[e];
      state.neighbor_q[e][0] = in.neighbor_q[e];
    end
    state.own_i[2] = state.own_i[1];
    state.own_q[2] = state.own_q[1];
    state.own_i[1] = state.own_i[0];
    state.own_q[1] = state.own_q[0];
    state.own_i[0] = in.own_i;
    state.own_q[0] = in.own_q;
    state.fill = (state.fill < 7) ? state.fill + 1 : 7;
    state.symbol_phase = 1 - state.symbol_phase;

    out.context_id = in.context_id;
    out.soft_i  = z_i;
    out.soft_q  = z_q;
    out.timing  = timing;
    out.slot    = in.slot;
    out.sample  = state.samples;
    state.samples++;
  endfunction

  function automatic bit [31:0] pack_output(lane_output_t out);
    return {out.timing[7:0], out.soft_q[11:0], out.soft_i[11:0]};
  endfunction

  function automatic string format_output(lane_output_t out);
    return $sformatf("ctx %0d I %0d Q %0d T %0d (slot %0d, sample %0d)",
                     out.context_id, out.soft_i, out.soft_q, out.timing, out.slot, out.sample);
  endfunction

  function automatic string format_data(int context_id, bit [31:0] data);
    return $sformatf("ctx %0d I %0d Q %0d T %0d", context_id,
                     sign_extend(32'(data[11:0]), 12), sign_extend(32'(data[23:12]), 12),
                     sign_extend(32'(data[31:24]), 8));
  endfunction

  // ====================================================================
  // One outcome of a lane's history
  // ====================================================================

  class xbc_lane_hypothesis;

    lane_state_t  state;
    lane_event_t  pending[$];
    lane_output_t expected[$];
    longint       matched;
    bit           failed;
    string        failure;

    function new();
      matched = 0;
      failed  = 0;
      reset(0);
    endfunction

    function xbc_lane_hypothesis copy();
      xbc_lane_hypothesis other;
      other = new this;
      return other;
    endfunction

    // lane reset: every context cleared with zero frequency
    function void reset(bit keep_params);
      for (int c = 0; c < CONTEXTS; c++) begin
        clear_context(state.contexts[c], 0);
        if (!keep_params)
          state.params[c] = 0;
      end
      state.enable     = 0;
      state.drop_count = 0;
      pending.delete();
      expected.delete();
      failed = 0;
    endfunction

    function void apply(lane_event_t event_item);
      case (event_item.kind)
        EVENT_CLEAR      : clear_context(state.contexts[event_item.context_id], int'(event_item.value[15:0]));
        EVENT_PARAM      : state.params[event_item.context_id] = event_item.value;
        EVENT_ENABLE     : state.enable = event_item.value;
        EVENT_DROP_CLEAR : state.drop_count = 0;
        default          : ;
      endcase
    endfunction

    function bit affects(lane_event_t event_item, int context_id);
      case (event_item.kind)
        EVENT_CLEAR      : return event_item.context_id == context_id;
        EVENT_PARAM      : return event_item.context_id == context_id &&
                                  event_item.value != state.params[context_id];
        EVENT_ENABLE     : return event_item.value[context_id] != state.enable[context_id];
        EVENT_DROP_CLEAR : return !state.enable[context_id];
        default          : return 0;
      endcase
    endfunction

    // events whose window has closed
    function void settle(longint slot);
      while (pending.size() > 0 && pending[0].last_slot < slot) begin
        apply(pending[0]);
        void'(pending.pop_front());
      end
    endfunction

    function void process(lane_input_t in);
      bit           produced;
      lane_output_t out;
      if (!in.valid)
        return;
      if (!state.enable[in.context_id]) begin
        state.drop_count++;
        return;
      end
      process_sample(state.contexts[in.context_id], state.params[in.context_id], in, produced, out);
      if (produced)
        expected.push_back(out);
    endfunction

    function longint unsigned signature();
      longint unsigned value;
      value = 64'hCBF2_9CE4_8422_2325;
      for (int c = 0; c < CONTEXTS; c++) begin
        value = (value ^ longint'(state.contexts[c].theta)) * 64'h100_0000_01B3;
        value = (value ^ longint'(state.contexts[c].freq)) * 64'h100_0000_01B3;
        value = (value ^ longint'(state.contexts[c].fill)) * 64'h100_0000_01B3;
        value = (value ^ longint'(state.contexts[c].samples)) * 64'h100_0000_01B3;
        value = (value ^ longint'(state.contexts[c].z1_i)) * 64'h100_0000_01B3;
        value = (value ^ longint'(state.contexts[c].own_i[0])) * 64'h100_0000_01B3;
        value = (value ^ longint'(state.contexts[c].own_q[2])) * 64'h100_0000_01B3;
        value = (value ^ longint'(state.contexts[c].z2_q)) * 64'h100_0000_01B3;
        value = (value ^ longint'(state.contexts[c].neighbor_i[0][0])) * 64'h100_0000_01B3;
        value = (value ^ longint'(state.contexts[c].neighbor_q[1][6])) * 64'h100_0000_01B3;
        for (int j = 0; j < 3; j++) begin
          value = (value ^ longint'(state.contexts[c].write_valid[j])) * 64'h100_0000_01B3;
          value = (value ^ state.contexts[c].write_slot[j]) * 64'h100_0000_01B3;
          for (int e = 0; e < 2; e++)
            for (int k = 0; k < TAPS; k++)
              value = (value ^ longint'(state.contexts[c].write_i[j][e][k] * 3 + state.contexts[c].write_q[j][e][k])) * 64'h100_0000_01B3;
        end
        for (int j = 0; j < 2; j++) begin
          value = (value ^ longint'(state.contexts[c].correction_valid[j])) * 64'h100_0000_01B3;
          value = (value ^ longint'(state.contexts[c].correction_theta[j] + 7 * state.contexts[c].correction_freq[j])) * 64'h100_0000_01B3;
        end
        value = (value ^ longint'(state.params[c])) * 64'h100_0000_01B3;
      end
      value = (value ^ longint'(state.enable)) * 64'h100_0000_01B3;
      value = (value ^ longint'(state.drop_count)) * 64'h100_0000_01B3;
      foreach (expected[j])
        value = (value ^ longint'(pack_output(expected[j]))) * 64'h100_0000_01B3;
      value = (value ^ longint'(expected.size())) * 64'h100_0000_01B3;
      value = (value ^ matched) * 64'h100_0000_01B3;
      foreach (pending[j])
        value = (value ^ longint'(pending[j].serial)) * 64'h100_0000_01B3;
      value = (value ^ longint'(pending.size())) * 64'h100_0000_01B3;
      return value;
    endfunction

  endclass

  // ====================================================================
  // Lane scoreboard over every allowed outcome
  // ====================================================================

  // Samples are modelled LAG slots after the bench forms them, so that a
  // register access is known before any slot that it may reach. Delivered
  // outputs wait in a queue until every outcome has caught up with them.
  localparam int LAG = 4;

  class xbc_lane_model;

    int                 lane;
    string              run_name;
    xbc_lane_hypothesis hypotheses[$];
    lane_input_t        waiting[$];
    int                 received_context[$];
    bit [31:0]          received_data[$];
    longint             received_base;
    int                 outputs_seen;
    int                 errors;
    int                 report_limit;
    int                 max_hypotheses;

    function new(int lane_index, string name);
      xbc_lane_hypothesis first;
      lane           = lane_index;
      run_name       = name;
      first          = new();
      hypotheses.push_back(first);
      received_base  = 0;
      outputs_seen   = 0;
      errors         = 0;
      report_limit   = 8;
      max_hypotheses = 1;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= report_limit)
        $display("MISMATCH run %s lane %0d: %s", run_name, lane, text);
    endfunction

    function longint received_total();
      return received_base + received_context.size();
    endfunction

    // lane reset: outputs still in the lane are lost, the table words stay
    function void reset();
      xbc_lane_hypothesis first;
      flush();
      foreach (hypotheses[h])
        if (hypotheses[h].matched < received_total()) begin
          hypotheses[h].failed  = 1;
          hypotheses[h].failure = $sformatf("output %0d before the reset: expected none", hypotheses[h].matched);
        end
      prune();
      first = hypotheses[0];
      first.reset(1);
      first.matched  = 0;
      received_base  = 0;
      received_context.delete();
      received_data.delete();
      hypotheses.delete();
      hypotheses.push_back(first);
    endfunction

    function void set_params(int context_id, bit [31:0] value);
      foreach (hypotheses[h])
        hypotheses[h].state.params[context_id] = value;
    endfunction

    // an event is known from its request; its window closes with the answer
    function void add_event(lane_event_kind_t kind, int context_id, bit [31:0] value,
                            longint first_slot, longint last_slot, int serial);
      lane_event_t event_item;
      event_item.kind       = kind;
      event_item.context_id = context_id;
      event_item.value      = value;
      event_item.first_slot = first_slot;
      event_item.last_slot  = last_slot;
      event_item.serial     = serial;
      foreach (hypotheses[h])
        hypotheses[h].pending.push_back(event_item);
    endfunction

    function void close_event(int serial, longint last_slot);
      foreach (hypotheses[h])
        foreach (hypotheses[h].pending[j])
          if (hypotheses[h].pending[j].serial == serial)
            hypotheses[h].pending[j].last_slot = last_slot;
    endfunction

    function void cancel_event(int serial);
      foreach (hypotheses[h])
        for (int j = hypotheses[h].pending.size() - 1; j >= 0; j--)
          if (hypotheses[h].pending[j].serial == serial)
            hypotheses[h].pending.delete(j);
      merge();
    endfunction

    function void settle(longint slot);
      foreach (hypotheses[h])
        hypotheses[h].settle(slot);
      merge();
    endfunction

    function void push(lane_input_t in);
      waiting.push_back(in);
      while (waiting.size() > 0 && waiting[0].slot <= in.slot - LAG)
        process_input(waiting.pop_front());
    endfunction

    function void flush();
      while (waiting.size() > 0)
        process_input(waiting.pop_front());
      match();
    endfunction

    function void process_input(lane_input_t in);
      xbc_lane_hypothesis next[$];
      foreach (hypotheses[h]) begin
        xbc_lane_hypothesis base;
        base = hypotheses[h];
        base.settle(in.slot);

        // sample that may have been dropped at the port
        if (in.ambiguous && in.valid) begin
          xbc_lane_hypothesis skipped;
          skipped = base.copy();
          next.push_back(skipped);
        end

        // open events: apply none, or every one up to an affecting event
        if (in.valid && base.pending.size() > 0) begin
          xbc_lane_hypothesis branch;
          branch = base.copy();
          for (int j = 0; j < base.pending.size(); j++) begin
            if (base.pending[j].first_slot > in.slot)
              break;
            if (branch.affects(base.pending[j], in.context_id)) begin
              xbc_lane_hypothesis applied;
              applied = branch.copy();
              applied.apply(base.pending[j]);
              for (int drop = 0; drop <= j; drop++)
                void'(applied.pending.pop_front());
              applied.process(in);
              next.push_back(applied);
            end
            branch.apply(base.pending[j]);
          end
        end
        base.process(in);
        next.push_back(base);
      end
      hypotheses = next;
      merge();
      match();
    endfunction

    // identical outcomes are kept once
    function void merge();
      xbc_lane_hypothesis kept[$];
      longint unsigned    seen[$];
      foreach (hypotheses[h]) begin
        longint unsigned value;
        bit              found;
        value = hypotheses[h].signature();
        found = 0;
        foreach (seen[j])
          if (seen[j] == value)
            found = 1;
        if (!found) begin
          seen.push_back(value);
          kept.push_back(hypotheses[h]);
        end
      end
      hypotheses = kept;
      if (hypotheses.size() > max_hypotheses)
        max_hypotheses = hypotheses.size();
      if (hypotheses.size() > 256) begin
        error($sformatf("%0d open outcomes, bench limit exceeded", hypotheses.size()));
        while (hypotheses.size() > 64)
          void'(hypotheses.pop_back());
      end
    endfunction

    // failed outcomes leave; when none is left the first one is reported and kept
    function void prune();
      xbc_lane_hypothesis survivors[$];
      foreach (hypotheses[h])
        if (!hypotheses[h].failed)
          survivors.push_back(hypotheses[h]);
      if (survivors.size() == 0) begin
        error(hypotheses[0].failure);
        hypotheses[0].failed = 0;
        survivors.push_back(hypotheses[0]);
      end
      hypotheses = survivors;
    endfunction

    function void match();
      bit progress;
      progress = 1;
      while (progress) begin
        longint oldest;
        progress = 0;
        foreach (hypotheses[h]) begin
          xbc_lane_hypothesis hypothesis;
          hypothesis = hypotheses[h];
          while (!hypothesis.failed && hypothesis.expected.size() > 0 &&
                 hypothesis.matched < received_total()) begin
            int        index;
            int        context_id;
            bit [31:0] data;
            index      = int'(hypothesis.matched - received_base);
            context_id = received_context[index];
            data       = received_data[index];
            if (hypothesis.expected[0].context_id == context_id &&
                pack_output(hypothesis.expected[0]) == data) begin
              void'(hypothesis.expected.pop_front());
              hypothesis.matched++;
            end
            else begin
              hypothesis.failed  = 1;
              hypothesis.failure = $sformatf("output %0d: expected %s, got %s", hypothesis.matched,
                                             format_output(hypothesis.expected[0]),
                                             format_data(context_id, data));
            end
          end
        end
        foreach (hypotheses[h])
          if (hypotheses[h].failed)
            progress = 1;
        if (progress) begin
          prune();
          // a reported outcome goes on past the output that it missed
          foreach (hypotheses[h])
            if (hypotheses[h].failed == 0 && hypotheses[h].failure.len() > 0 &&
                hypotheses[h].expected.size() > 0 && hypotheses[h].matched < received_total()) begin
              void'(hypotheses[h].expected.pop_front());
              hypotheses[h].matched++;
              hypotheses[h].failure = "";
            end
          progress = 0;
          foreach (hypotheses[h])
            if (hypotheses[h].expected.size() > 0 && hypotheses[h].matched < received_total())
              progress = 1;
        end
        oldest = received_total();
        foreach (hypotheses[h])
          if (hypotheses[h].matched < oldest)
            oldest = hypotheses[h].matched;
        while (received_base < oldest) begin
          void'(received_context.pop_front());
          void'(received_data.pop_front());
          received_base++;
        end
      end
    endfunction

    function void check_output(int context_id, bit [31:0] data);
      received_context.push_back(context_id);
      received_data.push_back(data);
      outputs_seen++;
      match();
    endfunction

    // every expected output has been delivered, and no other
    function void check_drained(longint slot);
      flush();
      settle(slot);
      foreach (hypotheses[h]) begin
        if (hypotheses[h].expected.size() > 0) begin
          hypotheses[h].failed  = 1;
          hypotheses[h].failure = $sformatf("after output %0d: %0d expected outputs missing, next %s",
                                            hypotheses[h].matched, hypotheses[h].expected.size(),
                                            format_output(hypotheses[h].expected[0]));
        end
        else if (hypotheses[h].matched < received_total()) begin
          int        index;
          int        context_id;
          bit [31:0] data;
          index      = int'(hypotheses[h].matched - received_base);
          context_id = received_context[index];
          data       = received_data[index];
          hypotheses[h].failed  = 1;
          hypotheses[h].failure = $sformatf("output %0d: expected none, got %s", hypotheses[h].matched,
                                            format_data(context_id, data));
        end
      end
      prune();
      hypotheses[0].expected.delete();
      hypotheses[0].failure = "";
      received_base = received_total();
      received_context.delete();
      received_data.delete();
      foreach (hypotheses[h])
        hypotheses[h].matched = received_base;
    endfunction

    function bit drop_count_allowed(int value);
      foreach (hypotheses[h])
        if (hypotheses[h].state.drop_count == value)
          return 1;
      return 0;
    endfunction

    function void keep_drop_count(int value);
      xbc_lane_hypothesis survivors[$];
      foreach (hypotheses[h])
        if (hypotheses[h].state.drop_count == value)
          survivors.push_back(hypotheses[h]);
      if (survivors.size() > 0)
        hypotheses = survivors;
    endfunction

  endclass

  // ====================================================================
  // Register map
  // ====================================================================

  typedef enum int {
    ADDRESS_ID,
    ADDRESS_MODE,
    ADDRESS_ALIGN,
    ADDRESS_SELECT,
    ADDRESS_ENABLE,
    ADDRESS_CLEAR,
    ADDRESS_OVERRUN,
    ADDRESS_DROP,
    ADDRESS_MISMATCH,
    ADDRESS_CONTEXT,
    ADDRESS_UNMAPPED
  } address_kind_t;

  function automatic address_kind_t decode_address(bit [15:0] address, output int index);
    index = 0;
    if (address == 16'h0000)
      return ADDRESS_ID;
    if (address == 16'h0001)
      return ADDRESS_MODE;
    if (address >= 16'h0010 && address <= 16'h0015) begin
      index = address - 16'h0010;
      return ADDRESS_ALIGN;
    end
    if (address >= 16'h0020 && address <= 16'h0023) begin
      index = address - 16'h0020;
      return ADDRESS_SELECT;
    end
    if (address >= 16'h0024 && address <= 16'h0027) begin
      index = address - 16'h0024;
      return ADDRESS_ENABLE;
    end
    if (address == 16'h0028)
      return ADDRESS_CLEAR;
    if (address >= 16'h0030 && address <= 16'h0035) begin
      index = address - 16'h0030;
      return ADDRESS_OVERRUN;
    end
    if (address >= 16'h0038 && address <= 16'h003B) begin
      index = address - 16'h0038;
      return ADDRESS_DROP;
    end
    if (address >= 16'h003C && address <= 16'h003F) begin
      index = address - 16'h003C;
      return ADDRESS_MISMATCH;
    end
    if (address >= 16'h0100 && address <= 16'h01FF) begin
      index = address - 16'h0100;
      return ADDRESS_CONTEXT;
    end
    return ADDRESS_UNMAPPED;
  endfunction

  function automatic bit crossing_address(address_kind_t kind);
    return !(kind == ADDRESS_ID || kind == ADDRESS_MODE || kind == ADDRESS_UNMAPPED);
  endfunction

  // ====================================================================
  // Top: alignment buffers, crossbar, registers and counters
  // ====================================================================

  typedef struct {
    bit     valid;
    bit     ambiguous;
    int     context_id;
    int     data_i;
    int     data_q;
    longint tag;
  } beam_entry_t;

  class xbc_top_model;

    int            align_delay [BEAMS];
    bit [31:0]     lane_select [LANES];
    bit [31:0]     ctx_enable  [LANES];
    bit [31:0]     table_word  [256];
    bit            table_known [256];
    bit            mode;
    int            overrun_count [BEAMS];
    int            mismatch_low  [LANES];
    int            mismatch_high [LANES];
    beam_entry_t   captured [BEAMS];
    beam_entry_t   early [BEAMS];
    beam_entry_t   ring [BEAMS][16];

    function new();
      mode = 0;
      foreach (table_known[w])
        table_known[w] = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int b = 0; b < BEAMS; b++) begin
        align_delay[b]   = 0;
        overrun_count[b] = 0;
        captured[b].valid = 0;
        early[b].valid    = 0;
        for (int j = 0; j < 16; j++) begin
          ring[b][j].valid = 0;
          ring[b][j].tag   = -1;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        lane_select[l]   = 32'h77;
        ctx_enable[l]    = 0;
        mismatch_low[l]  = 0;
        mismatch_high[l] = 0;
      end
    endfunction

    // first sample of a beam in a slot
    function void capture(int beam, int context_id, bit [19:0] data, bit ambiguous);
      captured[beam].valid     = 1;
      captured[beam].ambiguous = ambiguous;
      captured[beam].context_id   = context_id;
      captured[beam].data_i    = sign_extend(32'(data[9:0]), 10);
      captured[beam].data_q    = sign_extend(32'(data[19:10]), 10);
    endfunction

    function void overrun(int beam);
      if (overrun_count[beam] < 16'hFFFF)
        overrun_count[beam]++;
    endfunction

    // a sample at the pins in phase 7 arrives in the next slot, and the first of a slot is kept
    function void arrive(int beam, int context_id, bit [19:0] data, int phase);
      beam_entry_t entry;
      entry.valid      = 1;
      entry.ambiguous  = 0;
      entry.context_id = context_id;
      entry.data_i     = sign_extend(32'(data[9:0]), 10);
      entry.data_q     = sign_extend(32'(data[19:10]), 10);
      entry.tag        = -1;
      if (phase == 7) begin
        if (early[beam].valid)
          overrun(beam);
        else
          early[beam] = entry;
      end
      else begin
        if (captured[beam].valid)
          overrun(beam);
        else
          captured[beam] = entry;
      end
    endfunction

    function beam_entry_t head(int beam, longint slot);
      beam_entry_t entry;
      longint      tag;
      tag = slot - align_delay[beam];
      entry = ring[beam][int'(tag & 15)];
      if (entry.tag != tag)
        entry.valid = 0;
      return entry;
    endfunction

    // end of bench slot t: push, then form the lane samples of slot t+1
    function void end_slot(longint slot, output lane_input_t inputs [LANES]);
      longint head_slot;
      head_slot = slot + 1;
      for (int b = 0; b < BEAMS; b++) begin
        beam_entry_t entry;
        entry     = captured[b];
        entry.tag = head_slot;
        ring[b][int'(head_slot & 15)] = entry;
        captured[b] = early[b];
        early[b].valid = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        beam_entry_t own;
        own = head(l, head_slot);
        inputs[l].slot      = head_slot;
        inputs[l].valid     = own.valid;
        inputs[l].ambiguous = own.valid && own.ambiguous;
        inputs[l].context_id   = own.context_id;
        inputs[l].own_i     = own.valid ? own.data_i : 0;
        inputs[l].own_q     = own.valid ? own.data_q : 0;
        for (int e = 0; e < 2; e++) begin
          int          select;
          beam_entry_t neighbor;
          select = (e == 0) ? int'(lane_select[l][2:0]) : int'(lane_select[l][6:4]);
          inputs[l].neighbor_i[e] = 0;
          inputs[l].neighbor_q[e] = 0;
          if (select < BEAMS) begin
            neighbor = head(select, head_slot);
            if (neighbor.valid) begin
              if (!own.valid) begin
                // no own context to compare: the count is not specified
                mismatch_high[l]++;
              end
              else if (neighbor.context_id != own.context_id) begin
                mismatch_low[l]++;
                mismatch_high[l]++;
              end
              else begin
                inputs[l].neighbor_i[e] = neighbor.data_i;
                inputs[l].neighbor_q[e] = neighbor.data_q;
              end
            end
          end
        end
      end
    endfunction

    // register read value from the bench's view, where it is exact
    function bit expected_read(address_kind_t kind, int index, output bit [31:0] value);
      value = 0;
      case (kind)
        ADDRESS_ID      : value = ID_VALUE;
        ADDRESS_MODE    : value = {31'd0, mode};
        ADDRESS_ALIGN   : value = align_delay[index] & 7;
        ADDRESS_SELECT  : value = lane_select[index];
        ADDRESS_ENABLE  : value = ctx_enable[index];
        ADDRESS_OVERRUN : value = overrun_count[index];
        ADDRESS_CONTEXT : begin
          value = table_word[index];
          return table_known[index];
        end
        default         : return 0;
      endcase
      return 1;
    endfunction

    function void write_register(address_kind_t kind, int index, bit [31:0] value);
      case (kind)
        ADDRESS_MODE    : mode = value[0];
        ADDRESS_ALIGN   : align_delay[index] = value[2:0];
        ADDRESS_SELECT  : lane_select[index] = value & 32'h77;
        ADDRESS_ENABLE  : ctx_enable[index] = value;
        ADDRESS_OVERRUN : overrun_count[index] = 0;
        ADDRESS_MISMATCH: begin
          mismatch_low[index]  = 0;
          mismatch_high[index] = 0;
        end
        ADDRESS_CONTEXT : begin
          table_word[index]  = value;
          table_known[index] = 1;
        end
        default         : ;
      endcase
    endfunction

  endclass

endpackage
