// ======================================================================
// xbc_tb.sv
// Self-checking testbench of the canceller top
// ======================================================================

`timescale 1ns/1ps

module xbc_tb;

  import xbc_model_pkg::*;
  import xbc_tb_stimulus_pkg::xbc_random;
  import xbc_tb_stimulus_pkg::xbc_scene;

  // ====================================================================
  // Run settings
  // ====================================================================

  string  test_name;
  int     seed = 1;
  real    period_wb = 0.0;
  real    period_nb = 0.0;
  real    period_reg = 0.0;
  real    period_scan = 0.0;
  real    limit_us = 0.0;
  int     errors = 0;
  string  run_name;
  bit     verbose = 0;

  localparam int RESULT_ACK     = 0;
  localparam int RESULT_ERROR   = 1;
  localparam int RESULT_DROPPED = 2;
  localparam int RESULT_TIMEOUT = 3;

  localparam int CORE_RUN     = 0;
  localparam int CORE_RESET   = 1;
  localparam int CORE_RELEASE = 2;

  // longest pin-to-output latency of the specification, in clk_core cycles
  localparam int LATENCY_BOUND = 106;

  // ====================================================================
  // Clocks and design
  // ====================================================================

  logic clk_wb;
  logic clk_nb;
  logic clk_reg;
  logic clk_scan;
  bit   stop_wb = 0;
  bit   stop_nb = 0;
  bit   stop_level_wb = 0;
  bit   stop_level_nb = 0;

  logic        rst_core_n;
  logic        rst_reg_n;
  logic        beam_valid [BEAMS];
  logic [19:0] beam_data  [BEAMS];
  logic [4:0]  beam_id    [BEAMS];
  wire         out_valid  [LANES];
  wire  [31:0] out_data   [LANES];
  wire  [4:0]  out_id     [LANES];
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire         reg_err;
  wire  [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [27:0] scan_in;
  wire  [27:0] scan_out;

  xbc_top dut (
    .clk_wb          (clk_wb),
    .clk_nb          (clk_nb),
    .clk_reg         (clk_reg),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .s_beam0_tvalid  (beam_valid[0]),
    .s_beam0_tdata   (beam_data[0]),
    .s_beam0_tid     (beam_id[0]),
    .s_beam1_tvalid  (beam_valid[1]),
    .s_beam1_tdata   (beam_data[1]),
    .s_beam1_tid     (beam_id[1]),
    .s_beam2_tvalid  (beam_valid[2]),
    .s_beam2_tdata   (beam_data[2]),
    .s_beam2_tid     (beam_id[2]),
    .s_beam3_tvalid  (beam_valid[3]),
    .s_beam3_tdata   (beam_data[3]),
    .s_beam3_tid     (beam_id[3]),
    .s_beam4_tvalid  (beam_valid[4]),
    .s_beam4_tdata   (beam_data[4]),
    .s_beam4_tid     (beam_id[4]),
    .s_beam5_tvalid  (beam_valid[5]),
    .s_beam5_tdata   (beam_data[5]),
    .s_beam5_tid     (beam_id[5]),
    .m_beam0_tvalid  (out_valid[0]),
    .m_beam0_tdata   (out_data[0]),
    .m_beam0_tid     (out_id[0]),
    .m_beam1_tvalid  (out_valid[1]),
    .m_beam1_tdata   (out_data[1]),
    .m_beam1_tid     (out_id[1]),
    .m_beam2_tvalid  (out_valid[2]),
    .m_beam2_tdata   (out_data[2]),
    .m_beam2_tid     (out_id[2]),
    .m_beam3_tvalid  (out_valid[3]),
    .m_beam3_tdata   (out_data[3]),
    .m_beam3_tid     (out_id[3]),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // offsets differ by seed, so the asynchronous phases move between runs
  real offset_wb = 0.0;
  real offset_nb = 0.0;
  real offset_reg = 0.0;

  // a stopped source rests at its stop level
  initial begin
    clk_wb = 0;
    wait (period_wb > 0.0);
    #(offset_wb);
    forever begin
      #(period_wb / 2.0);
      if (!stop_wb || clk_wb != stop_level_wb)
        clk_wb = !clk_wb;
    end
  end

  initial begin
    clk_nb = 0;
    wait (period_nb > 0.0);
    #(offset_nb);
    forever begin
      #(period_nb / 2.0);
      if (!stop_nb || clk_nb != stop_level_nb)
        clk_nb = !clk_nb;
    end
  end

  initial begin
    clk_reg = 0;
    wait (period_reg > 0.0);
    #(offset_reg);
    forever #(period_reg / 2.0) clk_reg = !clk_reg;
  end

  initial begin
    clk_scan = 0;
    wait (period_scan > 0.0);
    forever #(period_scan / 2.0) clk_scan = !clk_scan;
  end

  // ====================================================================
  // Models and bench state
  // ====================================================================

  xbc_top_model  top;
  xbc_lane_model lanes [LANES];
  xbc_scene      scene;
  xbc_random     rng;

  typedef struct {
    bit        valid        [BEAMS];
    bit [4:0]  id           [BEAMS];
    bit [19:0] data         [BEAMS];
    int        cycle        [BEAMS];
    int        extra        [BEAMS];
    bit        second       [BEAMS];
    int        second_cycle [BEAMS];
    bit [4:0]  second_id    [BEAMS];
    bit [19:0] second_data  [BEAMS];
  } slot_record_t;

  slot_record_t drive_map [longint];
  longint       slot_now = 0;
  longint       aligned_next = 0;
  bit           engine_on = 0;
  int           source = 0;
  int           core_phase = 1;
  int           release_cycles = 0;
  longint       source_cycles = 0;
  longint       last_output_cycle [LANES];
  int           output_count [LANES];
  bit           monitor_armed = 0;
  bit           register_armed = 0;
  int           extras_driven = 0;

  // clk_core cycles and the design's slot phase, known from the output phases
  longint       core_cycle = 0;
  bit           phase_known = 0;
  longint       phase_origin = 0;
  bit           align_request = 0;
  bit           slots_aligned = 0;
  longint       last_pin_cycle = 0;
  bit           outputs_closed = 0;

  // pin-to-output latency of each own-beam sample
  bit           latency_watch = 0;
  longint       latency_pin   [LANES][$];
  int           latency_phase [LANES][$];
  int           latency_last  [LANES];
  int           latency_x     [LANES];
  int           latency_count [LANES];
  int           latency_worst = 0;

  // throughput window
  bit           figure_window = 0;
  longint       figure_first [LANES];
  longint       figure_last  [LANES];
  int           figure_count [LANES];

  // delivered outputs per lane and context, for convergence
  int           soft_i_history [LANES][CONTEXTS][$];
  int           soft_q_history [LANES][CONTEXTS][$];

  // register port
  bit           reg_open = 0;
  bit           reg_abort = 0;
  bit           reg_grace = 0;
  bit           reg_chained = 0;
  bit           answer_previous = 0;
  longint       request_slot = 0;
  longint       answer_slot = 0;
  int           crossing_worst = 0;

  // traffic shape
  int           group_of_beam [BEAMS];
  int           group_list [4][$];
  int           group_cursor [4];
  bit           group_random [4];
  bit           beam_silent [BEAMS];
  real          own_missing = 0.0;
  real          other_missing = 0.0;
  real          mismatch_rate = 0.0;
  real          overrun_rate = 0.0;
  int           stream_index [CONTEXTS][BEAMS];

  function automatic void bench_error(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR run %s at %0t: %s", run_name, $time, text);
  endfunction

  function automatic bit [31:0] param_word(int mu_shift, int kp_shift, int ki_shift, bit psk8, bit freeze);
    return {18'd0, freeze, psk8, ki_shift[3:0], kp_shift[3:0], mu_shift[3:0]};
  endfunction

  // ====================================================================
  // Beam drive, one slot of 8 source cycles at a time
  // ====================================================================

  // the engine follows the selected source, also across a switch with the old one stopped
  event drive_edge;

  always @(posedge clk_wb)
    if (source == 0) begin
      core_cycle++;
      -> drive_edge;
    end

  always @(posedge clk_nb)
    if (source == 1) begin
      core_cycle++;
      -> drive_edge;
    end

  task automatic wait_drive_edge();
    @(drive_edge);
    #1;
  endtask

  function automatic int slot_phase(longint cycle);
    longint offset;
    offset = (cycle - phase_origin) % 8;
    if (offset < 0)
      offset += 8;
    return int'(offset);
  endfunction

  // one sample at the pins in this cycle
  task automatic drive_pins(int beam, bit [4:0] context_id, bit [19:0] data);
    int phase;
    beam_valid[beam] = 1;
    beam_data[beam]  = data;
    beam_id[beam]    = context_id;
    last_pin_cycle   = core_cycle;
    if (latency_watch && beam < LANES) begin
      phase = slot_phase(core_cycle);
      latency_pin[beam].push_back(core_cycle);
      latency_phase[beam].push_back(phase);
    end
  endtask

  // an associative array read of a missing key adds it in some simulators, so look first
  task automatic drive_cycle(int cycle, ref slot_record_t record, input bit has_record);
    slot_record_t next_record;
    bit           has_next;
    bit           exact;
    has_next = drive_map.exists(slot_now + 1);
    if (has_next)
      next_record = drive_map[slot_now + 1];
    for (int b = 0; b < BEAMS; b++) begin
      beam_valid[b] = 0;
      beam_data[b]  = 20'(rng.next());
      beam_id[b]    = 5'(rng.next());
    end
    if (!has_record)
      return;

    // with the slot grid on the design's, the model places each sample by its pin phase
    exact = slots_aligned && core_phase == CORE_RUN;
    for (int b = 0; b < BEAMS; b++) begin
      if (record.valid[b] && record.cycle[b] == cycle) begin
        drive_pins(b, record.id[b], record.data[b]);
        if (exact)
          top.arrive(b, record.id[b], record.data[b], cycle);
        else if (cycle != 0)
          bench_error($sformatf("beam %0d sample in slot phase %0d with the phases unknown", b, cycle));
        else if (core_phase == CORE_RUN)
          top.capture(b, record.id[b], record.data[b], 0);
        else if (core_phase == CORE_RELEASE)
          top.capture(b, record.id[b], record.data[b], 1);
      end

      // second sample of a chosen value and phase
      if (record.second[b] && record.second_cycle[b] == cycle) begin
        drive_pins(b, record.second_id[b], record.second_data[b]);
        if (exact)
          top.arrive(b, record.second_id[b], record.second_data[b], cycle);
        else
          bench_error($sformatf("beam %0d second sample with the phases unknown", b));
      end

      // second sample in the slot: a copy of the beam's next grid sample
      if (cycle != 0 && record.extra[b] == cycle && has_next && next_record.valid[b]) begin
        drive_pins(b, next_record.id[b], next_record.data[b]);
        extras_driven++;
        if (exact)
          top.arrive(b, next_record.id[b], next_record.data[b], cycle);
        else if (core_phase == CORE_RUN)
          top.overrun(b);
      end
    end
  endtask

  initial begin : slot_engine
    lane_input_t  inputs [LANES];
    slot_record_t record;
    bit           has_record;
    wait (engine_on);
    forever begin

      // slot grid moved onto the design's slots, with no sample scheduled
      if (align_request && phase_known && core_phase == CORE_RUN) begin
        repeat ((8 - slot_phase(core_cycle + 1)) % 8) begin
          wait_drive_edge();
          drive_cycle(0, record, 0);
        end
        slots_aligned = 1;
        align_request = 0;
      end

      has_record = drive_map.exists(slot_now);
      if (has_record)
        record = drive_map[slot_now];
      for (int cycle = 0; cycle < 8; cycle++) begin
        wait_drive_edge();
        if (core_phase == CORE_RELEASE) begin
          release_cycles--;
          if (release_cycles <= 0)
            core_phase = CORE_RUN;
        end
        if (slots_aligned && slot_phase(core_cycle) != cycle)
          bench_error($sformatf("bench cycle %0d in slot phase %0d", cycle, slot_phase(core_cycle)));
        drive_cycle(cycle, record, has_record);
      end
      if (has_record)
        drive_map.delete(slot_now);
      top.end_slot(slot_now, inputs);
      for (int l = 0; l < LANES; l++)
        lanes[l].push(inputs[l]);
      slot_now++;
    end
  end

  // ====================================================================
  // Output monitor
  // ====================================================================

  // lane L's output leaves in slot phase (L + 38) mod 8, the first one sets the phase
  function automatic void check_output_phase(int lane);
    int expected;
    expected = (lane + 38) % 8;
    if (!phase_known) begin
      phase_origin = core_cycle - expected;
      phase_known  = 1;
      if (verbose)
        $display("%0t slot phase from lane %0d output in cycle %0d", $time, lane, core_cycle);
    end
    else if (slot_phase(core_cycle) != expected)
      bench_error($sformatf("lane %0d output in slot phase %0d, expected %0d", lane, slot_phase(core_cycle), expected));
  endfunction

  // pins to output in 8(1 + D) - x + L + 38 cycles, with x = -1 for phase 7
  function automatic void measure_latency(int lane);
    longint pin;
    int     phase;
    int     x;
    int     measured;
    int     formula;
    if (latency_pin[lane].size() == 0) begin
      bench_error($sformatf("lane %0d output with no sample at the pins", lane));
      return;
    end
    pin      = latency_pin[lane].pop_front();
    phase    = latency_phase[lane].pop_front();
    x        = (phase == 7) ? -1 : phase;
    measured = int'(core_cycle - pin);
    formula  = 8 * (1 + top.align_delay[lane]) - x + lane + 38;
    if (measured != formula)
      bench_error($sformatf("lane %0d output %0d cycles after its sample in phase %0d, expected %0d",
                            lane, measured, phase, formula));
    if (measured > LATENCY_BOUND)
      bench_error($sformatf("lane %0d output %0d cycles after its sample, bound %0d", lane, measured, LATENCY_BOUND));
    latency_last[lane] = measured;
    latency_x[lane]    = x;
    latency_count[lane]++;
    if (measured > latency_worst)
      latency_worst = measured;
  endfunction

  task automatic monitor_outputs();
    source_cycles++;
    for (int l = 0; l < LANES; l++) begin
      if (monitor_armed && $isunknown(out_valid[l]))
        bench_error($sformatf("lane %0d output valid unknown", l));
      if (out_valid[l] === 1'b1) begin
        if (last_output_cycle[l] >= 0 && source_cycles - last_output_cycle[l] < 8)
          bench_error($sformatf("lane %0d outputs %0d cycles apart", l, source_cycles - last_output_cycle[l]));
        last_output_cycle[l] = source_cycles;
        check_output_phase(l);
        if (latency_watch)
          measure_latency(l);
        lanes[l].check_output(int'(out_id[l]), out_data[l]);
        output_count[l]++;
        soft_i_history[l][out_id[l]].push_back(sign_extend(32'(out_data[l][11:0]), 12));
        soft_q_history[l][out_id[l]].push_back(sign_extend(32'(out_data[l][23:12]), 12));
        if (figure_window) begin
          if (verbose && figure_count[l] > 0 && source_cycles - figure_last[l] != 8)
            $display("%0t lane %0d output gap %0d cycles", $time, l, source_cycles - figure_last[l]);
          if (figure_count[l] == 0)
            figure_first[l] = source_cycles;
          figure_last[l] = source_cycles;
          figure_count[l]++;
        end
      end
    end
  endtask

  always @(negedge clk_wb)
    if (source == 0 && monitor_armed)
      monitor_outputs();

  always @(negedge clk_nb)
    if (source == 1 && monitor_armed)
      monitor_outputs();

  function automatic void forget_output_spacing();
    for (int l = 0; l < LANES; l++)
      last_output_cycle[l] = -1;
  endfunction

  // the design's slot counter restarts or changes clock
  function automatic void forget_slot_phase();
    phase_known   = 0;
    slots_aligned = 0;
    align_request = 0;
  endfunction

  // none may follow the switch's wait, or it was in flight at the MODE write
  for (genvar l = 0; l < LANES; l++) begin : closed_watch
    always @(posedge out_valid[l])
      if (outputs_closed)
        bench_error($sformatf("lane %0d output after the wait that precedes the MODE write", l));
  end

  // ====================================================================
  // Register port master
  // ====================================================================

  // judged only once the reset has acted
  always @(negedge clk_reg) begin
    bit answer;
    answer = register_armed && ((reg_ack === 1'b1) || (reg_err === 1'b1));
    if (register_armed && rst_reg_n === 1'b1 && ($isunknown(reg_ack) || $isunknown(reg_err)))
      bench_error("register answer unknown");
    if (answer && reg_ack === 1'b1 && reg_err === 1'b1)
      bench_error("reg_ack and reg_err together");
    if (answer && answer_previous)
      bench_error("register answer longer than one cycle");
    if (answer && !reg_open && !reg_grace)
      bench_error("register answer without an open transfer");
    if (answer && (reg_err === 1'b1 || (reg_ack === 1'b1 && reg_write === 1'b1)) && reg_rdata !== 32'd0)
      bench_error($sformatf("reg_rdata %08h not zero with a write or an error", reg_rdata));
    answer_previous = answer;
  end

  task automatic reg_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output int result, output bit [31:0] read_data, output int cycles,
                              input bit chain);
    if (!reg_chained) begin
      @(posedge clk_reg);
      #1;
    end
    reg_req      = 1;
    reg_write    = write;
    reg_addr     = address;
    reg_wdata    = data;
    reg_open     = 1;
    reg_abort    = 0;
    request_slot = slot_now;
    cycles       = 0;
    result       = RESULT_TIMEOUT;
    read_data    = 0;
    forever begin
      @(negedge clk_reg);
      cycles++;
      if (reg_ack === 1'b1 || reg_err === 1'b1) begin
        result    = (reg_err === 1'b1) ? RESULT_ERROR : RESULT_ACK;
        read_data = reg_rdata;
        break;
      end
      if (reg_abort) begin
        result = RESULT_DROPPED;
        break;
      end
      if (cycles >= 80)
        break;
    end
    answer_slot = slot_now;
    if (verbose)
      $display("%0t register %s %04h %08h: result %0d in cycle %0d, read %08h", $time,
               write ? "write" : "read", address, data, result, cycles, read_data);
    if (result == RESULT_DROPPED) begin
      reg_open    = 0;
      reg_chained = 0;
      return;
    end
    @(posedge clk_reg);
    #1;
    reg_open = 0;
    if (!chain)
      reg_req = 0;
    reg_chained = chain;
  endtask

  // lane events of a write, known from its request
  int event_serial = 0;

  function automatic int open_lane_event(address_kind_t kind, int index, bit [31:0] data, output int lane);
    longint first_slot;
    longint never;
    first_slot = slot_now - 2;
    never      = 64'h3FFF_FFFF_FFFF_FFFF;
    lane       = -1;
    event_serial++;
    case (kind)
      ADDRESS_ENABLE : begin
        lane = index;
        lanes[lane].add_event(EVENT_ENABLE, 0, data, first_slot, never, event_serial);
      end
      ADDRESS_CONTEXT :
        if (index < 128) begin
          lane = index / 32;
          lanes[lane].add_event(EVENT_PARAM, index % 32, data, first_slot, never, event_serial);
        end
      ADDRESS_CLEAR : begin
        int context_id;
        int setup;
        lane       = data[9:8];
        context_id = data[4:0];
        setup      = 128 + 32 * lane + context_id;
        if (!top.table_known[setup])
          bench_error($sformatf("bench cleared lane %0d context %0d with an unknown set-up word", lane, context_id));
        lanes[lane].add_event(EVENT_CLEAR, context_id, {16'd0, top.table_word[setup][15:0]},
                              first_slot, never, event_serial);
      end
      ADDRESS_DROP : begin
        lane = index;
        lanes[lane].add_event(EVENT_DROP_CLEAR, 0, 0, first_slot, never, event_serial);
      end
      default : ;
    endcase
    return event_serial;
  endfunction

  // read value against the model
  task automatic check_read(address_kind_t kind, int index, bit [15:0] address, bit [31:0] value);
    bit [31:0] expected;
    case (kind)
      ADDRESS_MISMATCH : begin
        if (value > top.mismatch_high[index] || value < top.mismatch_low[index])
          bench_error($sformatf("MISMATCH_COUNT[%0d] read %0d, expected %0d to %0d", index, value,
                                top.mismatch_low[index], top.mismatch_high[index]));
        top.mismatch_low[index]  = value;
        top.mismatch_high[index] = value;
      end
      ADDRESS_DROP : begin
        lanes[index].flush();
        lanes[index].settle(slot_now);
        if (!lanes[index].drop_count_allowed(value))
          bench_error($sformatf("DROP_COUNT[%0d] read %0d, expected %0d", index, value,
                                lanes[index].hypotheses[0].state.drop_count));
        else
          lanes[index].keep_drop_count(value);
      end
      ADDRESS_CLEAR :
        if (value != 0)
          bench_error($sformatf("CTX_CLEAR read %08h", value));
      ADDRESS_CONTEXT :
        if (!top.table_known[index]) begin
          top.table_word[index]  = value;
          top.table_known[index] = 1;
          if (index < 128)
            lanes[index / 32].set_params(index % 32, value);
        end
        else if (value != top.table_word[index])
          bench_error($sformatf("read %04h gave %08h, expected %08h", address, value, top.table_word[index]));
      default : begin
        if (top.expected_read(kind, index, expected) && value != expected)
          bench_error($sformatf("read %04h gave %08h, expected %08h", address, value, expected));
      end
    endcase
  endtask

  // access with the outcome that the interface gives for a running core
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, input int bound = 12, input bit chain = 0);
    address_kind_t kind;
    int            index;
    int            cycles;
    int            result;
    int            lane;
    int            serial;
    kind = decode_address(address, index);
    lane = -1;
    if (write)
      serial = open_lane_event(kind, index, data, lane);
    reg_transfer(write, address, data, result, read_data, cycles, chain);
    if (lane >= 0) begin
      if (result == RESULT_ACK)
        lanes[lane].close_event(serial, answer_slot + 2);
      else
        lanes[lane].cancel_event(serial);
    end
    if (kind == ADDRESS_UNMAPPED || (kind == ADDRESS_ID && write)) begin
      if (result != RESULT_ERROR || cycles != 2)
        bench_error($sformatf("%s %04h: result %0d in cycle %0d, expected reg_err in cycle 2",
                              write ? "write" : "read", address, result, cycles));
      return;
    end
    if (kind == ADDRESS_ID || kind == ADDRESS_MODE) begin
      if (result != RESULT_ACK || cycles != 2)
        bench_error($sformatf("%s %04h: result %0d in cycle %0d, expected reg_ack in cycle 2",
                              write ? "write" : "read", address, result, cycles));
    end
    else if (kind == ADDRESS_CLEAR && !write && result == RESULT_ERROR) begin
      // a read of the write-only clear may be refused
      if (cycles != 2)
        bench_error($sformatf("read %04h: reg_err in cycle %0d, expected cycle 2", address, cycles));
      return;
    end
    else begin
      if (result != RESULT_ACK)
        bench_error($sformatf("%s %04h: result %0d after %0d cycles, expected reg_ack",
                              write ? "write" : "read", address, result, cycles));
      else if (cycles > bound)
        bench_error($sformatf("%s %04h: answered in cycle %0d, bound %0d",
                              write ? "write" : "read", address, cycles, bound));
      if (cycles > crossing_worst)
        crossing_worst = cycles;
    end
    if (result != RESULT_ACK)
      return;
    if (write)
      top.write_register(kind, index, data);
    else
      check_read(kind, index, address, read_data);
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic read_register(bit [15:0] address);
    bit [31:0] ignored;
    reg_access(0, address, 0, ignored);
  endtask

  // ====================================================================
  // Traffic
  // ====================================================================

  task automatic set_group(int group, bit random_pick, int first, int count);
    group_list[group].delete();
    for (int j = 0; j < count; j++)
      group_list[group].push_back(first + j);
    group_random[group] = random_pick;
    group_cursor[group] = 0;
  endtask

  task automatic plain_traffic();
    own_missing   = 0.0;
    other_missing = 0.0;
    mismatch_rate = 0.0;
    overrun_rate  = 0.0;
    for (int b = 0; b < BEAMS; b++) begin
      beam_silent[b]   = 0;
      group_of_beam[b] = 0;
    end
  endtask

  function automatic void put_sample(longint slot, int beam, int context_id, bit [19:0] data, int extra);
    slot_record_t record;
    if (drive_map.exists(slot))
      record = drive_map[slot];
    else
      for (int b = 0; b < BEAMS; b++) begin
        record.valid[b]        = 0;
        record.id[b]           = 0;
        record.data[b]         = 0;
        record.cycle[b]        = 0;
        record.extra[b]        = 0;
        record.second[b]       = 0;
        record.second_cycle[b] = 0;
        record.second_id[b]    = 0;
        record.second_data[b]  = 0;
      end
    record.valid[beam] = 1;
    record.id[beam]    = 5'(context_id);
    record.data[beam]  = data;
    record.cycle[beam] = 0;
    record.extra[beam] = extra;
    drive_map[slot] = record;
  endfunction

  // steps of aligned samples, each beam ahead by its own delay
  task automatic schedule(int steps);
    int     longest;
    longint base;
    longest = 0;
    for (int b = 0; b < BEAMS; b++)
      if (top.align_delay[b] > longest)
        longest = top.align_delay[b];
    base = aligned_next;
    if (base < slot_now + 3)
      base = slot_now + 3;
    for (int m = 0; m < steps; m++) begin
      int choice [4];
      for (int g = 0; g < 4; g++) begin
        if (group_list[g].size() == 0)
          choice[g] = 0;
        else if (group_random[g])
          choice[g] = group_list[g][rng.below(group_list[g].size())];
        else begin
          choice[g] = group_list[g][group_cursor[g] % group_list[g].size()];
          group_cursor[g]++;
        end
      end
      for (int b = 0; b < BEAMS; b++) begin
        int        context_id;
        bit [19:0] data;
        real       missing;
        int        extra;
        if (beam_silent[b])
          continue;
        context_id = choice[group_of_beam[b]];
        if (mismatch_rate > 0.0 && rng.uniform() < mismatch_rate)
          context_id = (context_id + 1 + rng.below(3)) % CONTEXTS;
        data = scene.sample(context_id, b, stream_index[context_id][b]);
        stream_index[context_id][b]++;
        missing = (b < LANES) ? own_missing : other_missing;
        if (missing > 0.0 && rng.uniform() < missing)
          continue;
        extra = 0;
        if (overrun_rate > 0.0 && rng.uniform() < overrun_rate)
          extra = 1 + rng.below(7);
        put_sample(base + m + longest - top.align_delay[b], b, context_id, data, extra);
      end
    end
    aligned_next = base + steps;
  endtask

  task automatic wait_slots(int count);
    longint target;
    target = slot_now + count;
    while (slot_now < target)
      @(posedge clk_reg);
  endtask

  // every scheduled sample driven and every output delivered
  task automatic wait_idle();
    while (drive_map.size() > 0)
      @(posedge clk_reg);
    wait_slots(20);
    for (int l = 0; l < LANES; l++)
      lanes[l].check_drained(slot_now);
    aligned_next = slot_now;
  endtask

  // ====================================================================
  // Configuration
  // ====================================================================

  task automatic configure(int first [LANES], int second [LANES], int delays [BEAMS]);
    for (int l = 0; l < LANES; l++) begin
      write_register(16'h0020 + 16'(l), {25'd0, 3'(second[l]), 1'b0, 3'(first[l])});
      scene.set_neighbors(l, first[l] < BEAMS ? first[l] : -1, second[l] < BEAMS ? second[l] : -1);
    end
    for (int b = 0; b < BEAMS; b++)
      write_register(16'h0010 + 16'(b), delays[b]);
  endtask

  task automatic setup_context(int lane, int context_id, bit [31:0] param, int freq_init);
    write_register(16'h0100 + 16'(32 * lane + context_id), param);
    write_register(16'h0180 + 16'(32 * lane + context_id), {16'd0, 16'(freq_init)});
    if (freq_init != 0)
      write_register(16'h0028, {22'd0, 2'(lane), 3'd0, 5'(context_id)});
  endtask

  task automatic enable_lane(int lane, bit [31:0] mask);
    write_register(16'h0024 + 16'(lane), mask);
  endtask

  // contexts 0..count-1 on every lane with assorted parameters
  task automatic standard_contexts(int count, real offset);
    for (int c = 0; c < count; c++)
      scene.add_context(c, c % 3 == 1, (c % 2 == 0) ? offset : 0.0, 0.08);
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < count; c++)
        setup_context(l, c, param_word(3 + (l + c) % 3, 5 + c % 3, 10 + (l + c) % 3, c % 3 == 1, 0),
                      (c % 2 == 0) ? int'(offset * 65536.0 * 0.75) : 0);
      enable_lane(l, (32'd1 << count) - 1);
    end
  endtask

  task automatic standard_layout();
    int first  [LANES];
    int second [LANES];
    int delays [BEAMS];
    first  = '{4, 0, 1, 2};
    second = '{1, 2, 3, 5};
    delays = '{0, 0, 0, 0, 0, 0};
    configure(first, second, delays);
  endtask

  // ====================================================================
  // Resets and mode
  // ====================================================================

  task automatic core_assert_model(bit both);
    core_phase = CORE_RESET;
    forget_slot_phase();
    top.core_reset();
    for (int l = 0; l < LANES; l++)
      lanes[l].reset();
    if (both)
      top.mode = 0;
  endtask

  task automatic core_release_model();
    if (top.mode == 0 && source != 0) begin
      source = 0;
      forget_output_spacing();
    end
    release_cycles = 32;
    core_phase     = CORE_RELEASE;
  endtask

  task automatic reset_pulse(bit core, bit register_domain, real length);
    // answers already under way may still arrive for 3 cycles
    if (register_domain) begin
      rst_reg_n = 0;
      reg_grace = 1;
      reg_req   = 0;
      if (reg_open)
        reg_abort = 1;
      fork
        begin
          repeat (3) @(posedge clk_reg);
          reg_grace = 0;
        end
      join_none
    end
    if (core) begin
      rst_core_n = 0;
      core_assert_model(register_domain);
    end
    #(length);
    if (register_domain)
      rst_reg_n = 1;
    if (core) begin
      rst_core_n = 1;
      core_release_model();
    end
  endtask

  // every output is due within the bound after the last sample at the pins
  task automatic await_switch_point();
    while (drive_map.size() > 0)
      @(posedge clk_reg);
    wait (core_cycle >= last_pin_cycle + LATENCY_BOUND);
    #1;
    outputs_closed = 1;
  endtask

  // new source after the write, every expected output delivered before it
  task automatic finish_switch(int mode);
    #1000;
    source = mode;
    forget_output_spacing();
    forget_slot_phase();
    for (int l = 0; l < LANES; l++)
      lanes[l].check_drained(slot_now);
    outputs_closed = 0;
    aligned_next   = slot_now;
  endtask

  task automatic switch_mode(int mode);
    await_switch_point();
    write_register(16'h0001, mode);
    finish_switch(mode);
  endtask

  // ====================================================================
  // Checks on delivered samples
  // ====================================================================

  task automatic check_counters_zero();
    for (int b = 0; b < BEAMS; b++)
      read_register(16'h0030 + 16'(b));
    for (int l = 0; l < LANES; l++) begin
      read_register(16'h0038 + 16'(l));
      read_register(16'h003C + 16'(l));
    end
  endtask

  // every word of the table against the bench's copy
  task automatic check_table();
    for (int w = 0; w < 256; w++)
      read_register(16'h0100 + 16'(w));
  endtask

  // parameters and initial frequency of all 32 contexts of every lane
  task automatic setup_all_contexts();
    for (int c = 0; c < CONTEXTS; c++)
      scene.add_context(c, c % 2, 0.00004 * ((c % 9) - 4), 0.08);
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        int frequency;
        frequency = rng.range(40, 900);
        if (rng.below(2))
          frequency = -frequency;
        setup_context(l, c, param_word(2 + rng.below(4), 4 + rng.below(4), 8 + rng.below(5),
                                       (c + l) % 3 != 0, c % 13 == 7), frequency);
      end
      enable_lane(l, 32'hFFFF_FFFF);
    end
  endtask

  // residual and lock of one context from the delivered soft outputs
  task automatic check_convergence(int lane, int context_id, real limit);
    int  count;
    real early;
    real late;
    int  early_count;
    int  late_count;
    bit  psk8;
    psk8  = top.table_word[32 * lane + context_id][12];
    count = soft_i_history[lane][context_id].size();
    early = 0.0;
    late  = 0.0;
    early_count = 0;
    late_count  = 0;
    if (count < 500) begin
      bench_error($sformatf("lane %0d context %0d delivered %0d outputs, too few to judge", lane, context_id, count));
      return;
    end
    // outputs start on a symbol, so every even output is one
    for (int j = 0; j < count; j += 2) begin
      int  d_i;
      int  d_q;
      real error;
      slice(soft_i_history[lane][context_id][j], soft_q_history[lane][context_id][j], psk8, d_i, d_q);
      error = (soft_i_history[lane][context_id][j] - d_i) ** 2 + (soft_q_history[lane][context_id][j] - d_q) ** 2;
      if (j < 100) begin
        early += error;
        early_count++;
      end
      if (j >= count - 400) begin
        late += error;
        late_count++;
      end
    end
    early = $sqrt(early / early_count);
    late  = $sqrt(late / late_count);
    $display("CONVERGENCE lane %0d context %0d %s: error rms %0.2f first, %0.2f last (LSB)",
             lane, context_id, psk8 ? "8PSK" : "QPSK", early, late);
    if (late > limit)
      bench_error($sformatf("lane %0d context %0d residual %0.2f above %0.2f", lane, context_id, late, limit));
    if (early < 2.0 * late)
      bench_error($sformatf("lane %0d context %0d did not adapt (%0.2f to %0.2f)", lane, context_id, early, late));
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic test_workload();
    real worst;
    standard_layout();
    standard_contexts(6, 0.0003);
    plain_traffic();

    // every context past its fill before the window opens
    set_group(0, 0, 0, 6);
    schedule(24);
    set_group(0, 1, 0, 6);
    schedule(200);
    wait_slots(60);
    figure_window = 1;
    schedule(1000);
    while (drive_map.size() > 0)
      @(posedge clk_reg);
    wait_slots(12);
    figure_window = 0;
    wait_idle();
    worst = 0.0;
    for (int l = 0; l < LANES; l++) begin
      real ratio;
      if (figure_count[l] < 2) begin
        bench_error($sformatf("lane %0d delivered %0d outputs in the window", l, figure_count[l]));
        continue;
      end
      ratio = real'(figure_last[l] - figure_first[l]) / real'(figure_count[l] - 1);
      $display("lane %0d: %0d outputs, %0.3f cycles per output", l, figure_count[l], ratio);
      if (ratio > worst)
        worst = ratio;
    end
    $display("FIGURE lane_cycles_per_sample %0.3f", worst);
    check_counters_zero();
  endtask

  task automatic test_func_n();
    standard_layout();
    standard_contexts(4, 0.0004);
    plain_traffic();
    set_group(0, 1, 0, 4);
    schedule(150);
    wait_idle();
    read_register(16'h0001);
    switch_mode(1);
    read_register(16'h0001);
    schedule(400);
    read_register(16'h0100);
    read_register(16'h0020);
    wait_idle();
    check_counters_zero();
    switch_mode(0);
    schedule(100);
    wait_idle();
  endtask

  task automatic test_convergence();
    int first  [LANES];
    int second [LANES];
    int delays [BEAMS];
    first  = '{4, 4, 3, 2};
    second = '{5, 5, 7, 7};
    delays = '{0, 0, 0, 0, 0, 0};
    configure(first, second, delays);

    // lanes 0 and 1: one carrier in every slot; lanes 2 and 3: three interleaved
    scene.add_context(0, 0, 0.0004, 0.1);
    scene.set_modulation(0, 1, 1, 0.0005);
    scene.add_context(1, 0, 0.0003, 0.1);
    scene.add_context(2, 1, 0.0002, 0.1);
    scene.add_context(3, 0, -0.0003, 0.1);
    setup_context(0, 0, param_word(4, 6, 11, 0, 0), 0);
    setup_context(1, 0, param_word(4, 5, 9, 1, 0), 16);
    for (int l = 2; l < LANES; l++) begin
      setup_context(l, 1, param_word(3, 6, 10, 0, 0), 10);
      setup_context(l, 2, param_word(3, 5, 9, 1, 0), 0);
      setup_context(l, 3, param_word(3, 6, 10, 0, 0), 0);
      enable_lane(l, 32'hE);
    end
    enable_lane(0, 32'h1);
    enable_lane(1, 32'h1);
    plain_traffic();
    group_of_beam = '{0, 0, 1, 1, 0, 0};
    set_group(0, 0, 0, 1);
    set_group(1, 1, 1, 3);
    schedule(1900);
    wait_idle();
    check_convergence(0, 0, 8.0);
    check_convergence(1, 0, 8.0);
    for (int l = 2; l < LANES; l++)
      for (int c = 1; c < 4; c++)
        check_convergence(l, c, 9.0);
    check_counters_zero();
  endtask

  task automatic test_registers();
    bit [31:0] value;
    int        result;
    int        cycles;
    bit [15:0] unmapped [$];

    standard_layout();
    standard_contexts(4, 0.0003);
    plain_traffic();
    set_group(0, 1, 0, 4);
    schedule(3000);
    wait_slots(20);

    // register-domain registers
    read_register(16'h0000);
    write_register(16'h0000, 32'h1234_5678);
    read_register(16'h0000);
    read_register(16'h0001);
    write_register(16'h0001, 32'hFFFF_FFFE);
    read_register(16'h0001);

    // every table word under lookup traffic; the live words change their parameters
    for (int w = 0; w < 256; w++) begin
      int lane;
      int context_id;
      lane       = (w % 128) / 32;
      context_id = w % 32;
      if (w < 128 && context_id < 4)
        value = param_word(2 + rng.below(4), 4 + rng.below(4), 9 + rng.below(4), rng.below(2), rng.below(4) == 0);
      else if (w >= 128 && context_id < 4)
        value = {16'd0, 16'(rng.range(-40, 40))};
      else
        value = 32'(rng.next());
      write_register(16'h0100 + 16'(w), value);
    end
    for (int w = 0; w < 256; w++)
      read_register(16'h0100 + 16'(w));

    // same word written twice in a row with two parameter sets
    write_register(16'h0100 + 16'(32 * 2 + 1), param_word(3, 6, 10, 1, 0));
    write_register(16'h0100 + 16'(32 * 2 + 1), param_word(5, 4, 12, 0, 1));
    read_register(16'h0100 + 16'(32 * 2 + 1));

    // enables: unused contexts toggled, then one live context off and on
    for (int l = 0; l < LANES; l++) begin
      write_register(16'h0024 + 16'(l), 32'hA5A5_0000 | 32'hF);
      read_register(16'h0024 + 16'(l));
    end
    write_register(16'h0026, 32'h0000_000B);
    wait_slots(30);
    read_register(16'h0026);
    write_register(16'h0026, 32'h0000_000F);
    for (int l = 0; l < LANES; l++)
      write_register(16'h0024 + 16'(l), 32'hF);

    // alignment and selection rewritten with their values under traffic
    for (int b = 0; b < BEAMS; b++) begin
      write_register(16'h0010 + 16'(b), top.align_delay[b]);
      read_register(16'h0010 + 16'(b));
    end
    for (int l = 0; l < LANES; l++) begin
      write_register(16'h0020 + 16'(l), top.lane_select[l]);
      read_register(16'h0020 + 16'(l));
    end

    // clear register and counters
    read_register(16'h0028);
    for (int b = 0; b < BEAMS; b++)
      read_register(16'h0030 + 16'(b));
    for (int l = 0; l < LANES; l++) begin
      read_register(16'h0038 + 16'(l));
      read_register(16'h0038 + 16'(l));
      read_register(16'h003C + 16'(l));
    end

    // unmapped addresses, read and write
    unmapped = '{16'h0002, 16'h000F, 16'h0016, 16'h0017, 16'h001F, 16'h0029, 16'h002F,
                 16'h0036, 16'h0037, 16'h0040, 16'h00FF, 16'h0200, 16'h8000, 16'hFFFF};
    foreach (unmapped[j]) begin
      read_register(unmapped[j]);
      write_register(unmapped[j], 32'hDEAD_BEEF);
    end

    // back-to-back transfers on a held request
    reg_access(0, 16'h0000, 0, value, 12, 1);
    reg_access(0, 16'h0020, 0, value, 12, 1);
    reg_access(1, 16'h01F0, 32'h0BAD_CAFE, value, 12, 1);
    reg_access(0, 16'h01F0, 0, value, 12, 1);
    reg_access(0, 16'h0001, 0, value, 12, 0);
    wait_idle();

    // drops counted, then cleared by a write
    write_register(16'h0025, 32'h0000_0007);
    schedule(100);
    wait_idle();
    read_register(16'h0039);
    write_register(16'h0039, 32'hFFFF_FFFF);
    read_register(16'h0039);
    write_register(16'h0025, 32'h0000_000F);

    // alignment and selection with the lanes idle, then back
    for (int b = 0; b < BEAMS; b++) begin
      write_register(16'h0010 + 16'(b), 32'hFFFF_FFF8 | 32'(rng.below(8)));
      read_register(16'h0010 + 16'(b));
    end
    for (int l = 0; l < LANES; l++) begin
      write_register(16'h0020 + 16'(l), 32'(rng.next()));
      read_register(16'h0020 + 16'(l));
    end
    standard_layout();
    for (int b = 0; b < BEAMS; b++)
      read_register(16'h0010 + 16'(b));
    schedule(100);
    wait_idle();

    // crossing with the core clock stopped: time-out, then busy until the late answer
    stop_level_wb = 0;
    stop_wb       = 1;
    #200;
    reg_transfer(0, 16'h0020, 0, result, value, cycles, 0);
    if (result != RESULT_ERROR || cycles < 32 || cycles > 35)
      bench_error($sformatf("stopped clock: result %0d in cycle %0d, expected reg_err after 32 cycles", result, cycles));
    reg_transfer(0, 16'h0021, 0, result, value, cycles, 0);
    if (result != RESULT_ERROR || cycles != 2)
      bench_error($sformatf("busy crossing: result %0d in cycle %0d, expected reg_err in cycle 2", result, cycles));
    read_register(16'h0000);
    read_register(16'h0001);
    stop_wb = 0;
    repeat (4) @(posedge clk_reg);
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_transfer(0, 16'h0022, 0, result, value, cycles, 0);
      if (result == RESULT_ACK)
        break;
    end
    if (result != RESULT_ACK || value != top.lane_select[2])
      bench_error($sformatf("crossing after the clock restart: result %0d value %08h", result, value));
    read_register(16'h0023);
    schedule(60);
    wait_idle();
    $display("worst crossing access: %0d clk_reg cycles", crossing_worst);
  endtask

  task automatic test_clear();
    int first  [LANES];
    int second [LANES];
    int delays [BEAMS];
    first  = '{4, 2, 1, 2};
    second = '{5, 3, 3, 1};
    delays = '{0, 1, 2, 0, 1, 0};
    configure(first, second, delays);
    scene.add_context(0, 0, 0.0004, 0.08);
    for (int c = 1; c < 5; c++)
      scene.add_context(c, c % 2, 0.0002 * c, 0.08);
    setup_context(0, 0, param_word(4, 6, 10, 0, 0), 20);
    for (int l = 1; l < LANES; l++) begin
      for (int c = 1; c < 5; c++)
        setup_context(l, c, param_word(3 + c % 2, 5, 10, c % 2, 0), 8 * c);
      enable_lane(l, 32'h1E);
    end
    enable_lane(0, 32'h1);
    plain_traffic();
    group_of_beam = '{0, 1, 1, 1, 0, 0};
    set_group(0, 0, 0, 1);
    set_group(1, 1, 1, 4);
    schedule(1200);
    wait_slots(150);

    // live contexts cleared, with new initial frequencies
    write_register(16'h0180, 32'h0000_0030);
    write_register(16'h0028, {22'd0, 2'd0, 3'd0, 5'd0});
    wait_slots(100);
    write_register(16'h0180 + 16'(32 * 2 + 3), 32'h0000_FFE0);
    write_register(16'h0028, {22'd0, 2'd2, 3'd0, 5'd3});
    wait_slots(60);
    write_register(16'h0028, {22'd0, 2'd1, 3'd0, 5'd1});
    write_register(16'h0028, {22'd0, 2'd3, 3'd0, 5'd4});
    wait_slots(80);
    write_register(16'h0028, {22'd0, 2'd0, 3'd0, 5'd0});
    wait_slots(3);
    write_register(16'h0028, {22'd0, 2'd0, 3'd0, 5'd0});
    // a context that is not in traffic
    write_register(16'h0180 + 16'(32 + 9), 32'h0000_0100);
    write_register(16'h0028, {22'd0, 2'd1, 3'd0, 5'd9});
    wait_idle();
    check_counters_zero();
  endtask

  task automatic test_errors();
    int first  [LANES];
    int second [LANES];
    int delays [BEAMS];
    first  = '{4, 0, 1, 2};
    second = '{1, 2, 6, 5};
    delays = '{3, 0, 5, 1, 7, 2};
    configure(first, second, delays);
    standard_contexts(5, 0.0003);

    // context 7 near full scale with extreme shifts, so the outputs saturate
    scene.add_context(7, 0, 0.001, 0.3);
    scene.set_amplitude(7, 470.0);
    setup_context(0, 7, param_word(0, 0, 0, 0, 0), 0);
    setup_context(1, 7, param_word(15, 15, 15, 1, 0), 16'h8000);
    setup_context(2, 7, param_word(1, 2, 3, 1, 0), 16'h7FFF);
    setup_context(3, 7, param_word(0, 1, 4, 0, 1), 300);
    for (int l = 0; l < LANES; l++)
      enable_lane(l, (l == 1) ? 32'h8F : 32'h9F);

    // context 4 stays disabled on lane 1: its samples are dropped and counted
    plain_traffic();
    group_list[0] = '{0, 1, 2, 3, 4, 7, 7};
    group_random[0] = 1;
    own_missing   = 0.04;
    other_missing = 0.06;
    mismatch_rate = 0.04;
    overrun_rate  = 0.05;
    schedule(500);

    // beam 5 falls silent, beam 4 follows another carrier schedule
    beam_silent[5] = 1;
    group_of_beam[4] = 1;
    group_list[1] = '{0, 1, 2, 3, 4, 7};
    group_random[1] = 1;
    schedule(300);
    wait_idle();
    $display("extra samples driven: %0d", extras_driven);

    for (int b = 0; b < BEAMS; b++)
      read_register(16'h0030 + 16'(b));
    for (int l = 0; l < LANES; l++) begin
      read_register(16'h0038 + 16'(l));
      read_register(16'h003C + 16'(l));
    end

    // counters cleared by writes
    for (int b = 0; b < BEAMS; b++)
      write_register(16'h0030 + 16'(b), 0);
    for (int l = 0; l < LANES; l++) begin
      write_register(16'h0038 + 16'(l), 0);
      write_register(16'h003C + 16'(l), 32'hFFFF_FFFF);
    end
    check_counters_zero();
    for (int b = 0; b < BEAMS; b++)
      if (top.overrun_count[b] != 0)
        bench_error("overrun count model not cleared");
  endtask

  // one reset in mid-traffic during a register transfer
  task automatic reset_episode(int kind, int phase);
    bit [31:0] value;
    bit [31:0] previous_value;
    int        result;
    int        cycles;
    int        target;
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit        core;
    bit        register_domain;
    real       offset;

    core     = (kind != 0);
    register_domain = (kind != 1);
    plain_traffic();
    set_group(0, 1, 0, 4);
    schedule(110);
    wait_slots(12 + rng.below(8));

    // a transfer open when the reset arrives
    write = rng.below(2);
    if (write) begin
      target  = 128 + 32 * rng.below(4) + 8 + rng.below(24);
      address = 16'h0100 + 16'(target);
      data    = 32'(rng.next());
    end
    else begin
      target  = rng.below(4);
      address = 16'h0020 + 16'(target);
      data    = 0;
    end
    previous_value = top.lane_select[write ? 0 : target];
    offset = 2.0 + rng.below(46);
    $display("reset episode: %s%s in cycle %0d of a %s, %0.0f ns into the cycle, mode %0d",
             core ? "rst_core_n " : "", register_domain ? "rst_reg_n" : "", phase,
             write ? "write" : "read", offset, top.mode);
    fork
      reg_transfer(write, address, data, result, value, cycles, 0);
      begin
        repeat (phase) @(posedge clk_reg);
        #(offset);
        reset_pulse(core, register_domain, 200.0);
      end
    join

    // outcome of the interrupted transfer
    if (register_domain && !core) begin
      if (result == RESULT_ACK && !write && value != previous_value)
        bench_error($sformatf("read during rst_reg_n gave %08h, expected %08h", value, previous_value));
      if (result == RESULT_ERROR || result == RESULT_TIMEOUT)
        bench_error($sformatf("transfer during rst_reg_n ended with result %0d", result));
      if (write)
        top.table_known[target] = (result == RESULT_ACK);
      if (result == RESULT_ACK && write)
        top.table_word[target] = data;
    end
    else begin
      if (result == RESULT_TIMEOUT)
        bench_error("transfer during rst_core_n never ended");
      if (result == RESULT_ACK && !write && value != previous_value && value != 32'h77)
        bench_error($sformatf("read during rst_core_n gave %08h", value));
      if (write && result == RESULT_ACK) begin
        top.table_word[target]  = data;
        top.table_known[target] = 1;
      end
      else if (write)
        top.table_known[target] = 0;
    end

    // access in the first cycle after the reset
    if (core) begin
      bit done;
      done = 0;
      for (int attempt = 0; attempt < 12 && !done; attempt++) begin
        reg_transfer(0, 16'h0021, 0, result, value, cycles, 0);
        if (result == RESULT_ACK) begin
          done = 1;
          if (value != 32'h77)
            bench_error($sformatf("LANE_SELECT[1] after the core reset read %08h", value));
          if (cycles > 14)
            bench_error($sformatf("first access after the core reset took %0d cycles", cycles));
        end
        else if (result != RESULT_ERROR || cycles > 4)
          bench_error($sformatf("access after the core reset: result %0d in cycle %0d", result, cycles));
      end
      if (!done)
        bench_error("core never answered after its reset");
    end
    else begin
      reg_transfer(0, 16'h0020 + 16'(target % 4), 0, result, value, cycles, 0);
      if (result != RESULT_ACK || cycles > 14 || value != top.lane_select[target % 4])
        bench_error($sformatf("first access after rst_reg_n: result %0d in cycle %0d, value %08h", result, cycles, value));
    end
    read_register(16'h0000);
    read_register(16'h0001);
    if (write)
      read_register(address);
    wait_idle();

    // drops after the core reset: none counted while in reset
    if (core) begin
      for (int l = 0; l < LANES; l++) begin
        read_register(16'h0038 + 16'(l));
        read_register(16'h003C + 16'(l));
      end
      for (int b = 0; b < BEAMS; b++)
        read_register(16'h0030 + 16'(b));
      for (int l = 0; l < LANES; l++)
        write_register(16'h0038 + 16'(l), 0);
      standard_layout();
      for (int l = 0; l < LANES; l++) begin
        if (rng.below(2))
          write_register(16'h0028, {22'd0, 2'(l), 3'd0, 5'(rng.below(4))});
        enable_lane(l, 32'hF);
      end
    end
  endtask

  task automatic test_resets();
    standard_layout();
    standard_contexts(4, 0.0003);

    // a crossing transfer lasts about 7 cycles: every reset kind meets each of them in both modes
    for (int episode = 0; episode < 42; episode++) begin
      if (episode >= 21 && top.mode == 0)
        switch_mode(1);
      reset_episode(episode % 3, 1 + (episode / 3 + seed) % 7);
    end
    plain_traffic();
    set_group(0, 1, 0, 4);
    schedule(60);
    wait_idle();
  endtask

  // all 32 contexts of every lane, QPSK and 8PSK, with frequency offsets
  task automatic test_contexts();
    int first  [LANES];
    int second [LANES];
    int delays [BEAMS];
    first  = '{4, 0, 1, 2};
    second = '{1, 2, 3, 5};
    delays = '{0, 2, 1, 0, 3, 1};
    configure(first, second, delays);
    setup_all_contexts();
    plain_traffic();

    // in turn, then in random order so that one context meets itself within the loop
    set_group(0, 0, 0, CONTEXTS);
    schedule(CONTEXTS * 10);
    set_group(0, 1, 0, CONTEXTS);
    schedule(900);
    wait_slots(CONTEXTS * 10 + 40);

    // live parameter changes and clears
    for (int j = 0; j < 6; j++) begin
      int lane;
      int context_id;
      lane       = rng.below(LANES);
      context_id = rng.below(CONTEXTS);
      write_register(16'h0100 + 16'(32 * lane + context_id),
                     param_word(2 + rng.below(4), 4 + rng.below(4), 8 + rng.below(5), rng.below(2), 0));
      write_register(16'h0180 + 16'(32 * lane + context_id), 32'(rng.range(-500, 500)) & 32'hFFFF);
      write_register(16'h0028, {22'd0, 2'(lane), 3'd0, 5'(context_id)});
    end

    // table read back while the lookups run
    check_table();
    wait_idle();

    // neighbors of another context, counted as mismatches
    group_of_beam = '{0, 0, 1, 1, 0, 1};
    set_group(0, 1, 0, CONTEXTS);
    set_group(1, 1, 0, CONTEXTS);
    schedule(300);
    wait_idle();
    check_counters_zero();

    // a different half of the contexts disabled on each lane
    plain_traffic();
    for (int l = 0; l < LANES; l++)
      enable_lane(l, 32'(rng.next()));
    set_group(0, 0, 0, CONTEXTS);
    schedule(CONTEXTS * 6);
    wait_idle();
    check_counters_zero();
    check_table();
  endtask

  // a counter cleared by a write, then counting with no transfer before it is read
  task automatic test_counters();
    standard_layout();
    standard_contexts(6, 0.0003);
    enable_lane(1, 32'h1F);
    enable_lane(3, 32'h37);
    plain_traffic();
    set_group(0, 1, 0, 6);
    overrun_rate  = 0.08;
    mismatch_rate = 0.08;
    schedule(120);
    wait_idle();
    check_counters_zero();

    for (int episode = 0; episode < 9; episode++) begin
      int index;
      case (episode % 3)
        0 : begin
          index = rng.below(BEAMS);
          write_register(16'h0030 + 16'(index), 32'(rng.next()));
        end
        1 : begin
          index = (rng.below(2) == 0) ? 1 : 3;
          write_register(16'h0038 + 16'(index), 32'(rng.next()));
        end
        default : begin
          index = rng.below(LANES);
          write_register(16'h003C + 16'(index), 32'(rng.next()));
        end
      endcase
      schedule(60 + rng.below(60));
      wait_idle();
      case (episode % 3)
        0       : read_register(16'h0030 + 16'(index));
        1       : read_register(16'h0038 + 16'(index));
        default : read_register(16'h003C + 16'(index));
      endcase
      check_counters_zero();
    end

    // every counter cleared, traffic without faults counts nothing
    for (int b = 0; b < BEAMS; b++)
      write_register(16'h0030 + 16'(b), 0);
    for (int l = 0; l < LANES; l++) begin
      write_register(16'h0038 + 16'(l), 0);
      write_register(16'h003C + 16'(l), 0);
      enable_lane(l, 32'h3F);
    end
    plain_traffic();
    set_group(0, 1, 0, 6);
    schedule(100);
    wait_idle();
    check_counters_zero();
  endtask

  // old source stopped at a level, then restarted in the middle of traffic
  task automatic restart_source(int old_source, int delay_slots);
    wait_slots(delay_slots);
    if (old_source == 0)
      stop_wb = 0;
    else
      stop_nb = 0;
  endtask

  task automatic mode_episode(int mode, bit stopped, bit level);
    int    old_source;
    string how;
    old_source = 1 - mode;
    await_switch_point();
    if (!stopped)
      how = "running";
    else if (level)
      how = "stopped high";
    else
      how = "stopped low";
    $display("mode switch to %0d, old source %s", mode, how);
    if (stopped) begin
      if (old_source == 0) begin
        stop_level_wb = level;
        stop_wb       = 1;
        wait (clk_wb === level);
      end
      else begin
        stop_level_nb = level;
        stop_nb       = 1;
        wait (clk_nb === level);
      end
      #(110 + rng.below(200));
    end
    write_mode_held_off(mode);
    finish_switch(mode);

    // core registers on the new clock
    read_register(16'h0001);
    for (int l = 0; l < LANES; l++) begin
      read_register(16'h0020 + 16'(l));
      read_register(16'h0024 + 16'(l));
    end
    read_register(16'h0100 + 16'(rng.below(256)));

    // traffic on the new clock, the old one back in the middle of it
    plain_traffic();
    set_group(0, 1, 0, 6);
    schedule(160);
    if (stopped)
      restart_source(old_source, 40 + rng.below(60));
    wait_idle();
    check_counters_zero();
  endtask

  // MODE write followed at the earliest edge by another, which the
  // interlock refuses while the mux settles
  task automatic write_mode_held_off(int mode);
    bit [31:0] ignored;
    int        result;
    int        cycles;
    reg_access(1, 16'h0001, mode, ignored, 12, 1);
    reg_transfer(1, 16'h0001, 32'(1 - mode), result, ignored, cycles, 0);
    if (result != RESULT_ERROR || cycles != 2)
      bench_error($sformatf("MODE write 2 cycles after another: result %0d in cycle %0d, expected reg_err in cycle 2",
                            result, cycles));
  endtask

  // MODE writes in rst_core_n and after its release: refused until the
  // core is seen out of reset, then accepted within 7 clk_reg cycles.
  // Then one right after rst_reg_n.
  task automatic mode_reset_interlock();
    bit [31:0] value;
    int        result;
    int        cycles;
    int        refusals;
    fork
      reset_pulse(1, 0, 400.0);
      begin
        #200;
        reg_transfer(1, 16'h0001, 32'(1 - top.mode), result, value, cycles, 0);
        if (result != RESULT_ERROR || cycles != 2)
          bench_error($sformatf("MODE write in rst_core_n: result %0d in cycle %0d, expected reg_err in cycle 2",
                                result, cycles));
      end
    join

    // the current value, so an accepted write leaves clk_core as it is
    refusals = 0;
    result   = RESULT_ERROR;
    while (result == RESULT_ERROR && refusals < 8) begin
      reg_transfer(1, 16'h0001, 32'(top.mode), result, value, cycles, 0);
      if (cycles != 2)
        bench_error($sformatf("MODE write after rst_core_n answered in cycle %0d", cycles));
      if (result == RESULT_ERROR)
        refusals++;
    end
    if (refusals < 1 || refusals > 2 || result != RESULT_ACK)
      bench_error($sformatf("MODE writes after rst_core_n: %0d refused, last result %0d, expected 1 or 2 refused then reg_ack",
                            refusals, result));
    read_register(16'h0001);

    // no hold-off after a register-domain reset: the first transfer that
    // the port takes, 2 cycles after the release, is accepted
    reset_pulse(0, 1, 200.0);
    reg_transfer(1, 16'h0001, 32'(top.mode), result, value, cycles, 0);
    if (result != RESULT_ACK || cycles > 3)
      bench_error($sformatf("MODE write after rst_reg_n: result %0d in cycle %0d, expected reg_ack", result, cycles));

    // a write of the value MODE holds also holds off the next one
    reg_transfer(1, 16'h0001, 32'(top.mode), result, value, cycles, 1);
    reg_transfer(1, 16'h0001, 32'(1 - top.mode), result, value, cycles, 0);
    if (result != RESULT_ERROR || cycles != 2)
      bench_error($sformatf("MODE write 2 cycles after a write of the same value: result %0d in cycle %0d, expected reg_err in cycle 2",
                            result, cycles));
    read_register(16'h0001);
    mode_register_reset_write();
    read_register(16'h0001);
  endtask

  // rst_reg_n asserted 20 ns ahead of the request edge of a MODE write,
  // which the port still serves, and a MODE write of the other value at
  // the second edge, which meets the register side in reset
  task automatic mode_register_reset_write();
    bit [31:0] value;
    int        result;
    int        cycles;
    fork
      reg_transfer(1, 16'h0001, 32'(top.mode), result, value, cycles, 1);
      begin
        @(posedge clk_reg);
        #(period_reg - 20.0);
        rst_reg_n = 0;
        reg_grace = 1;
      end
    join
    if (result != RESULT_ACK || cycles != 2)
      bench_error($sformatf("MODE write as rst_reg_n is asserted: result %0d in cycle %0d, expected reg_ack in cycle 2",
                            result, cycles));
    reg_chained = 0;
    reg_wdata   = 32'(1 - top.mode);
    repeat (3) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0 || reg_err !== 1'b0)
        bench_error("register answer in rst_reg_n");
    end
    reg_req = 0;
    #(200.0);
    rst_reg_n = 1;
    repeat (3) @(posedge clk_reg);
    reg_grace = 0;
  endtask

  task automatic test_modes();
    standard_layout();
    standard_contexts(6, 0.0003);
    plain_traffic();
    set_group(0, 1, 0, 6);
    schedule(100);
    wait_idle();

    mode_episode(1, 1, 0);
    mode_episode(0, 1, 1);
    mode_episode(1, 1, 1);
    mode_episode(0, 1, 0);
    mode_episode(1, 0, 0);
    mode_episode(0, 0, 0);
    mode_reset_interlock();
  endtask

  // resets from a state reached by traffic on all 32 contexts
  task automatic test_loaded_resets();
    standard_layout();
    setup_all_contexts();

    for (int episode = 0; episode < 10; episode++) begin
      bit    core;
      bit    register_domain;
      int    remaining;
      real   length;
      string which;
      core            = (episode % 5 != 4);
      register_domain = (episode % 5 == 2) || (episode % 5 == 4);
      if (episode == 5 && top.mode == 0)
        switch_mode(1);
      plain_traffic();
      set_group(0, 1, 0, CONTEXTS);
      schedule(90 + rng.below(60));

      // the last samples fall inside the reset, none in its release
      remaining = 1 + rng.below(2);
      while (drive_map.size() > remaining)
        @(posedge clk_reg);
      repeat (rng.below(8))
        wait_drive_edge();
      length = 200.0 + rng.below(120);
      if (core && register_domain)
        which = "rst_core_n and rst_reg_n";
      else if (core)
        which = "rst_core_n";
      else
        which = "rst_reg_n";
      $display("reset episode %0d: %s, %0.0f ns, mode %0d", episode, which, length, top.mode);
      reset_pulse(core, register_domain, length);
      #1000;
      if (!core) begin
        wait_idle();
        continue;
      end

      // core registers back at their reset values, the table kept
      read_register(16'h0020 + 16'(rng.below(LANES)));
      read_register(16'h0024 + 16'(rng.below(LANES)));
      read_register(16'h0010 + 16'(rng.below(BEAMS)));
      check_counters_zero();
      read_register(16'h0100 + 16'(rng.below(256)));
      standard_layout();
      for (int l = 0; l < LANES; l++)
        enable_lane(l, 32'hFFFF_FFFF);
      if (episode % 3 == 0)
        write_register(16'h0028, {22'd0, 2'(rng.below(LANES)), 3'd0, 5'(rng.below(CONTEXTS))});
    end
    plain_traffic();
    set_group(0, 0, 0, CONTEXTS);
    schedule(CONTEXTS * 5);
    wait_idle();
    check_counters_zero();
    check_table();
  endtask

  // ====================================================================
  // Pin phases, slot boundary and latency
  // ====================================================================

  // bench slots onto the design's, once an output has shown the phase
  task automatic align_slots();
    if (!phase_known) begin
      bench_error("slot phase unknown, no output since the last reset or switch");
      return;
    end
    align_request = 1;
    while (align_request)
      @(posedge clk_reg);
    aligned_next = slot_now;
  endtask

  // contexts in turn, so every one is past its fill and the output phase is seen
  task automatic warm_up(int count);
    plain_traffic();
    set_group(0, 0, 0, count);
    schedule(6 * count);
    wait_idle();
    align_slots();
  endtask

  function automatic int longest_delay();
    int longest;
    longest = 0;
    for (int b = 0; b < BEAMS; b++)
      if (top.align_delay[b] > longest)
        longest = top.align_delay[b];
    return longest;
  endfunction

  function automatic bit [19:0] marked(bit [19:0] data);
    return data ^ 20'hA5A5A;
  endfunction

  function automatic bit beam_scheduled(int beam, longint slot);
    slot_record_t record;
    if (!drive_map.exists(slot))
      return 0;
    record = drive_map[slot];
    return record.valid[beam] && !record.second[beam] && record.cycle[beam] == 0;
  endfunction

  // pin phases around slot t of one beam, giving the overruns that they make
  function automatic int place_boundary_case(int beam, longint slot, int kind);
    slot_record_t previous;
    slot_record_t current;
    slot_record_t following;
    previous  = drive_map[slot - 1];
    current   = drive_map[slot];
    following = drive_map[slot + 1];
    case (kind)
      // phase 7 of t-1, then phase 0 of t, in one slot with the marked first sample kept
      0 : begin
        previous.second[beam]       = 1;
        previous.second_cycle[beam] = 7;
        previous.second_id[beam]    = current.id[beam];
        previous.second_data[beam]  = marked(current.data[beam]);
      end
      // phase 7 of t-1, then phase 6 of t, in one slot
      1 : begin
        previous.second[beam]       = 1;
        previous.second_cycle[beam] = 7;
        previous.second_id[beam]    = current.id[beam];
        previous.second_data[beam]  = marked(current.data[beam]);
        current.cycle[beam]         = 6;
      end
      // phases 0 and 7 of t, in two slots with the marked sample for the next one
      2 : begin
        current.second[beam]       = 1;
        current.second_cycle[beam] = 7;
        current.second_id[beam]    = following.id[beam];
        current.second_data[beam]  = marked(following.data[beam]);
        following.valid[beam]      = 0;
      end
      // phase 6 of t-1, then phase 0 of t, in two slots
      default :
        previous.cycle[beam] = 6;
    endcase
    drive_map[slot - 1] = previous;
    drive_map[slot]     = current;
    drive_map[slot + 1] = following;
    return (kind < 2) ? 1 : 0;
  endfunction

  // cases on every beam over the scheduled slots, either overrunning or not
  task automatic place_boundary_cases(longint first, longint last, bit overrunning,
                                      inout int overruns [BEAMS], inout int cases [BEAMS][4]);
    for (int b = 0; b < BEAMS; b++) begin
      longint slot;
      slot = first + 2 + b;
      while (slot + 2 <= last) begin
        if (beam_scheduled(b, slot - 1) && beam_scheduled(b, slot) && beam_scheduled(b, slot + 1)) begin
          int kind;
          kind = (overrunning ? 0 : 2) + rng.below(2);
          overruns[b] += place_boundary_case(b, slot, kind);
          cases[b][kind]++;
        end
        slot += 5 + rng.below(4);
      end
    end
  endtask

  task automatic check_overruns(int overruns [BEAMS], int cases [BEAMS][4], bit overrunning);
    bit [31:0] value;
    for (int b = 0; b < BEAMS; b++) begin
      reg_access(0, 16'h0030 + 16'(b), 0, value);
      if (overrunning)
        $display("slot boundary: beam %0d, %0d cases 7|0 and %0d cases 7|6, OVERRUN_COUNT %0d, expected %0d",
                 b, cases[b][0], cases[b][1], value, overruns[b]);
      else
        $display("slot boundary: beam %0d, %0d cases 0,7 and %0d cases 6|0, OVERRUN_COUNT %0d, expected %0d",
                 b, cases[b][2], cases[b][3], value, overruns[b]);
      if (value != overruns[b])
        bench_error($sformatf("OVERRUN_COUNT[%0d] read %0d, expected %0d from the pin phases", b, value, overruns[b]));
    end
  endtask

  // second samples on both sides of the slot boundary, with marked values
  task automatic test_slot_boundary();
    int     first  [LANES];
    int     second [LANES];
    int     delays [BEAMS];
    int     overruns [BEAMS];
    int     cases [BEAMS][4];
    longint base;
    first  = '{4, 0, 1, 2};
    second = '{1, 2, 3, 5};
    delays = '{0, 1, 0, 2, 1, 3};
    configure(first, second, delays);
    standard_contexts(4, 0.0003);
    for (int b = 0; b < BEAMS; b++) begin
      overruns[b] = 0;
      for (int k = 0; k < 4; k++)
        cases[b][k] = 0;
    end
    warm_up(4);

    // phases 7 then 0 and 7 then 6 share a slot
    set_group(0, 1, 0, 4);
    schedule(160);
    base = aligned_next - 160;
    place_boundary_cases(base, aligned_next - 1 + longest_delay(), 1, overruns, cases);
    wait_idle();
    check_overruns(overruns, cases, 1);

    // phases 0 and 7 of one slot, and 6 then 0, do not
    schedule(160);
    base = aligned_next - 160;
    place_boundary_cases(base, aligned_next - 1 + longest_delay(), 0, overruns, cases);
    wait_idle();
    check_overruns(overruns, cases, 0);

    for (int l = 0; l < LANES; l++) begin
      read_register(16'h0038 + 16'(l));
      read_register(16'h003C + 16'(l));
    end
    for (int b = 0; b < BEAMS; b++)
      write_register(16'h0030 + 16'(b), 0);
    check_counters_zero();
  endtask

  function automatic void move_to_phase(int beam, longint slot, int phase);
    slot_record_t record;
    slot_record_t previous;
    record = drive_map[slot];
    if (phase >= 0) begin
      record.cycle[beam] = phase;
      drive_map[slot] = record;
      return;
    end
    previous = drive_map[slot - 1];
    previous.second[beam]       = 1;
    previous.second_cycle[beam] = 7;
    previous.second_id[beam]    = record.id[beam];
    previous.second_data[beam]  = record.data[beam];
    record.valid[beam]          = 0;
    drive_map[slot - 1] = previous;
    drive_map[slot]     = record;
  endfunction

  // aligned steps that end with lane 3's sample as the last one at the pins,
  // each own beam's last sample moved to its phase (-1 is phase 7 of the slot before)
  task automatic latency_burst(int steps, int phases [LANES]);
    int     longest;
    longint base;
    longint final_slot;
    longest = longest_delay();
    base = aligned_next;
    if (base < slot_now + 3)
      base = slot_now + 3;
    final_slot = base + steps - 1 + longest - top.align_delay[3];
    for (int m = 0; m < steps; m++) begin
      int context_id;
      context_id = rng.below(4);
      for (int b = 0; b < BEAMS; b++) begin
        longint    slot;
        bit [19:0] data;
        slot = base + m + longest - top.align_delay[b];
        if (b != 3 && slot >= final_slot)
          continue;
        data = scene.sample(context_id, b, stream_index[context_id][b]);
        stream_index[context_id][b]++;
        put_sample(slot, b, context_id, data, 0);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      longint last;
      last = base + steps - 1 + longest - top.align_delay[l];
      if (l != 3 && last >= final_slot)
        last = final_slot - 1;
      move_to_phase(l, last, phases[l]);
      latency_pin[l].delete();
      latency_phase[l].delete();
      latency_count[l] = 0;
    end
    latency_worst = 0;
    latency_watch = 1;
    aligned_next  = base + steps;
  endtask

  task automatic report_latency(string mode_name);
    latency_watch = 0;
    for (int l = 0; l < LANES; l++) begin
      if (latency_pin[l].size() != 0)
        bench_error($sformatf("lane %0d: %0d samples without an output", l, latency_pin[l].size()));
      if (latency_count[l] == 0) begin
        bench_error($sformatf("lane %0d: no output measured", l));
        continue;
      end
      $display("latency lane %0d in %s: %0d outputs, ALIGN_DELAY %0d, last sample in phase %s, %0d cycles (formula %0d)",
               l, mode_name, latency_count[l], top.align_delay[l],
               (latency_x[l] < 0) ? "7 of the slot before" : $sformatf("%0d", latency_x[l]),
               latency_last[l], 8 * (1 + top.align_delay[l]) - latency_x[l] + l + 38);
    end
    $display("latency: last sample to lane 3 output %0d cycles (bound %0d) in %s, longest in the burst %0d",
             latency_last[3], LATENCY_BOUND, mode_name, latency_worst);
  endtask

  // longest path from the pins to lane 3, and the mode switch at the stated bound
  task automatic test_latency();
    int first  [LANES];
    int second [LANES];
    int delays [BEAMS];
    int phases [LANES];
    first  = '{4, 0, 1, 2};
    second = '{1, 2, 3, 5};
    delays = '{7, 7, 7, 7, 7, 7};
    configure(first, second, delays);
    standard_contexts(4, 0.0003);
    warm_up(4);

    // every beam at the longest delay, with the switch at the bound
    phases = '{5, -1, 6, -1};
    latency_burst(40, phases);
    switch_mode(1);
    report_latency("func_w");

    // mixed delays, the beams of lane 3 still at 7
    delays = '{0, 3, 7, 7, 6, 7};
    for (int b = 0; b < BEAMS; b++)
      write_register(16'h0010 + 16'(b), delays[b]);
    warm_up(4);
    phases = '{-1, 4, 2, -1};
    latency_burst(40, phases);
    switch_mode(0);
    report_latency("func_n");

    plain_traffic();
    set_group(0, 1, 0, 4);
    schedule(40);
    wait_idle();
    check_counters_zero();
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin : watchdog
    wait (limit_us > 0.0);
    #(limit_us * 1000.0);
    $display("ERROR run %s: watchdog after %0.0f us, slot %0d, %0d slots scheduled", run_name, limit_us, slot_now, drive_map.size());
    foreach (drive_map[slot])
      $display("  scheduled slot %0d", slot);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int lane_errors;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose     = $test$plusargs("verbose");
    run_name    = $sformatf("test=%s,seed=%0d", test_name, seed);
    rng         = new(seed);
    scene       = new(seed * 7 + 3);
    top         = new();
    for (int l = 0; l < LANES; l++)
      lanes[l] = new(l, run_name);
    offset_wb  = 0.1 * rng.below(70);
    offset_nb  = 0.1 * rng.below(100);
    offset_reg = 0.1 * rng.below(480);

    // clocks start once their offsets are set
    if (!$value$plusargs("period_ns=%f", period_wb))
      period_wb = 7.512;
    period_nb   = 10.416;
    period_reg  = 50.0;
    period_scan = 40.0;

    errors         = 0;
    slot_now       = 0;
    aligned_next   = 0;
    source         = 0;
    core_phase     = CORE_RESET;
    source_cycles  = 0;
    crossing_worst = 0;
    extras_driven  = 0;
    for (int l = 0; l < LANES; l++) begin
      last_output_cycle[l] = -1;
      output_count[l]      = 0;
      figure_count[l]      = 0;
      latency_last[l]      = 0;
      latency_x[l]         = 0;
      latency_count[l]     = 0;
    end
    foreach (stream_index[c, b])
      stream_index[c][b] = 0;
    for (int g = 0; g < 4; g++)
      set_group(g, 0, 0, 1);
    plain_traffic();

    // ports at rest, both resets from the start
    rst_core_n = 0;
    rst_reg_n  = 0;
    reg_req    = 0;
    reg_write  = 0;
    reg_addr   = 0;
    reg_wdata  = 0;
    test_mode  = 0;
    scan_en    = 0;
    scan_in    = 0;
    for (int b = 0; b < BEAMS; b++) begin
      beam_valid[b] = 0;
      beam_data[b]  = 0;
      beam_id[b]    = 0;
    end
    case (test_name)
      "registers"     : limit_us = 1500.0;
      "resets"        : limit_us = 3000.0;
      "contexts"      : limit_us = 3000.0;
      "counters"      : limit_us = 3000.0;
      "modes"         : limit_us = 3000.0;
      "loaded_resets" : limit_us = 3000.0;
      default         : limit_us = 800.0;
    endcase

    #400;
    rst_reg_n  = 1;
    rst_core_n = 1;
    core_release_model();
    engine_on = 1;
    repeat (4) @(posedge clk_reg);
    monitor_armed  = 1;
    register_armed = 1;

    case (test_name)
      "workload"      : test_workload();
      "func_n"        : test_func_n();
      "convergence"   : test_convergence();
      "registers"     : test_registers();
      "clear"         : test_clear();
      "errors"        : test_errors();
      "resets"        : test_resets();
      "contexts"      : test_contexts();
      "counters"      : test_counters();
      "modes"         : test_modes();
      "loaded_resets" : test_loaded_resets();
      "slot_boundary" : test_slot_boundary();
      "latency"       : test_latency();
      "pin_timing"    : begin
        test_slot_boundary();
        test_latency();
      end
      default         : bench_error($sformatf("unknown test %s", test_name));
    endcase

    lane_errors = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_errors += lanes[l].errors;
      $display("lane %0d: %0d outputs checked, %0d mismatches, at most %0d open outcomes",
               l, lanes[l].outputs_seen, lanes[l].errors, lanes[l].max_hypotheses);
    end
    $display("run %s: %0d bench errors, %0d lane mismatches, %0d slots, %0t",
             run_name, errors, lane_errors, slot_now, $time);
    if (errors == 0 && lane_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
