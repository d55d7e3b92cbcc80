// ======================================================================
// mode_switch_tb.sv
// Clock mux mode switch and core reset testbench
// ======================================================================

`timescale 1ns/1ps

// The mux output net is the one internal probe of this bench, because
// clk_core is not a port of the top. The run script names it.
`ifndef CLK_CORE_PATH
`define CLK_CORE_PATH dut.clk_core
`endif

module mode_switch_tb;

  // limits from the specification
  localparam real MINIMUM_PHASE  = 3.756;
  localparam real SETTLE_LIMIT   = 62.5;
  localparam real RESET_LENGTH   = 200.0;
  localparam real WB_PERIOD      = 7.512;
  localparam real NB_PERIOD      = 10.416;
  localparam real REG_PERIOD     = 50.0;
  localparam real SCAN_PERIOD    = 40.0;

  // bench settings
  localparam real REG_OFFSET     = 3.3;
  localparam real EDGE_MATCH     = 0.2;
  localparam real ALIGN_STEP     = 1.0;
  localparam real OBSERVE_LENGTH = 400.0;
  localparam real RESTART_LENGTH = 300.0;
  localparam int  WB             = 0;
  localparam int  NB             = 1;
  localparam int  RUNNING        = 0;
  localparam int  STOPPED_HIGH   = 1;
  localparam int  STOPPED_LOW    = 2;
  localparam int  CORE_RESET     = 0;
  localparam int  REG_RESET      = 1;
  localparam int  BOTH_RESETS    = 2;

  // ports of the top
  logic        clk_wb;
  logic        clk_nb;
  logic        clk_reg;
  logic        clk_scan;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        s_beam0_tvalid;
  logic [19:0] s_beam0_tdata;
  logic [4:0]  s_beam0_tid;
  logic        s_beam1_tvalid;
  logic [19:0] s_beam1_tdata;
  logic [4:0]  s_beam1_tid;
  logic        s_beam2_tvalid;
  logic [19:0] s_beam2_tdata;
  logic [4:0]  s_beam2_tid;
  logic        s_beam3_tvalid;
  logic [19:0] s_beam3_tdata;
  logic [4:0]  s_beam3_tid;
  logic        s_beam4_tvalid;
  logic [19:0] s_beam4_tdata;
  logic [4:0]  s_beam4_tid;
  logic        s_beam5_tvalid;
  logic [19:0] s_beam5_tdata;
  logic [4:0]  s_beam5_tid;
  logic        m_beam0_tvalid;
  logic [31:0] m_beam0_tdata;
  logic [4:0]  m_beam0_tid;
  logic        m_beam1_tvalid;
  logic [31:0] m_beam1_tdata;
  logic [4:0]  m_beam1_tid;
  logic        m_beam2_tvalid;
  logic [31:0] m_beam2_tdata;
  logic [4:0]  m_beam2_tid;
  logic        m_beam3_tvalid;
  logic [31:0] m_beam3_tdata;
  logic [4:0]  m_beam3_tid;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [27:0] scan_in;
  logic [27:0] scan_out;

  xbc_top dut (.*);

  wire clk_core = `CLK_CORE_PATH;

  // idle beams and scan
  initial begin
    {s_beam0_tvalid, s_beam0_tdata, s_beam0_tid} = '0;
    {s_beam1_tvalid, s_beam1_tdata, s_beam1_tid} = '0;
    {s_beam2_tvalid, s_beam2_tdata, s_beam2_tid} = '0;
    {s_beam3_tvalid, s_beam3_tdata, s_beam3_tid} = '0;
    {s_beam4_tvalid, s_beam4_tdata, s_beam4_tid} = '0;
    {s_beam5_tvalid, s_beam5_tdata, s_beam5_tid} = '0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // register and scan clocks
  initial begin
    clk_reg = 1'b0;
    #(REG_OFFSET);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      clk_scan = ~clk_scan;
    end
  end

  // ====================================================================
  // Source clocks
  // ====================================================================

  // Each source rises on its own grid. A hold stops it at the next edge
  // that reaches the held level. Phase moves only ever lengthen a low
  // phase, by at most ALIGN_STEP a cycle, so the sources themselves never
  // break the pulse limit or look stopped to the other side.
  logic source_clock [2];
  real  source_period [2];
  real  last_rise [2];
  real  last_fall [2];
  int   hold [2];
  bit   align_pending [2];
  real  align_reference [2];
  real  rise_log [2][$];
  bit   rise_logging;

  assign clk_wb = source_clock[WB];
  assign clk_nb = source_clock[NB];

  task automatic run_source(input int s, input real first_rise);
    real next_rise;
    real nominal;
    real shift;
    source_clock[s] = 1'b0;
    next_rise = first_rise;
    forever begin
      #(next_rise - $realtime);
      last_rise[s] = $realtime;
      if (rise_logging) begin
        rise_log[s].push_back($realtime);
      end
      source_clock[s] = 1'b1;
      if (hold[s] == STOPPED_HIGH) begin
        wait (hold[s] == RUNNING);
        #(source_period[s] / 2.0);
      end else begin
        #(source_period[s] / 2.0);
      end
      last_fall[s] = $realtime;
      source_clock[s] = 1'b0;
      if (hold[s] == STOPPED_LOW) begin
        wait (hold[s] == RUNNING);
      end
      nominal = $realtime + source_period[s] / 2.0;
      next_rise = nominal;
      if (align_pending[s]) begin
        shift = align_reference[s] - nominal;
        shift = shift - source_period[s] * $floor(shift / source_period[s]);
        if (shift < 0.0005 || source_period[s] - shift < 0.0005) begin
          align_pending[s] = 1'b0;
        end else if (shift > ALIGN_STEP) begin
          next_rise = nominal + ALIGN_STEP;
        end else begin
          next_rise = nominal + shift;
          align_pending[s] = 1'b0;
        end
      end
    end
  endtask

  initial begin
    source_period[WB] = WB_PERIOD;
    source_period[NB] = NB_PERIOD;
    hold[WB] = RUNNING;
    hold[NB] = RUNNING;
    align_pending[WB] = 1'b0;
    align_pending[NB] = 1'b0;
    last_rise[WB] = -100.0;
    last_rise[NB] = -100.0;
    last_fall[WB] = -100.0;
    last_fall[NB] = -100.0;
    rise_logging = 1'b0;
    fork
      run_source(WB, 1.7);
      run_source(NB, 4.1);
    join_none
  end

  // Moves the rising edges of source s onto reference + phase + n * period
  task automatic align_source(input int s, input real reference, input real phase);
    align_reference[s] = reference + phase;
    align_pending[s] = 1'b1;
  endtask

  // ====================================================================
  // clk_core observer
  // ====================================================================

  typedef struct {
    real time_ns;
    bit  rise;
    bit  match_wb;
    bit  match_nb;
  } edge_record;

  edge_record core_log[$];
  bit         measuring;
  bit         core_logging;
  real        last_core_edge;
  real        shortest_phase;
  int         short_phases;
  real        first_short_time;

  function automatic bit edge_matches(input int s, input bit rise, input real now);
    real source_edge;
    source_edge = rise ? last_rise[s] : last_fall[s];
    return (now - source_edge >= 0.0) && (now - source_edge <= EDGE_MATCH);
  endfunction

  // Every change of the net is one edge, so a zero-width glitch shows
  // as a phase of 0 ns.
  always @(clk_core) begin
    real now;
    real width;
    edge_record entry;
    now = $realtime;
    if (measuring) begin
      width = now - last_core_edge;
      if (width < shortest_phase) begin
        shortest_phase = width;
      end
      if (width < MINIMUM_PHASE - 0.0005) begin
        if (short_phases == 0) begin
          first_short_time = now;
        end
        short_phases++;
      end
    end
    last_core_edge = now;
    if (core_logging) begin
      entry.time_ns  = now;
      entry.rise     = (clk_core === 1'b1);
      entry.match_wb = edge_matches(WB, entry.rise, now);
      entry.match_nb = edge_matches(NB, entry.rise, now);
      core_log.push_back(entry);
    end
  end

  function automatic bit entry_matches(input edge_record entry, input int s);
    return (s == WB) ? entry.match_wb : entry.match_nb;
  endfunction

  // Time of the first clk_core rise from source s after which every
  // edge up to stop_time follows s and every rise of s appears on
  // clk_core. Returns -1 when there is none.
  function automatic real running_from(input int s, input real start_time, input real stop_time);
    int  last_foreign;
    int  first;
    int  core_rises;
    int  source_rises;
    real settled;
    last_foreign = -1;
    for (int i = 0; i < core_log.size(); i++) begin
      if (core_log[i].time_ns >= start_time && core_log[i].time_ns <= stop_time) begin
        if (!entry_matches(core_log[i], s)) begin
          last_foreign = i;
        end
      end
    end
    first = -1;
    for (int i = last_foreign + 1; i < core_log.size(); i++) begin
      if (core_log[i].time_ns >= start_time && core_log[i].time_ns <= stop_time && core_log[i].rise) begin
        first = i;
        break;
      end
    end
    if (first < 0) begin
      return -1.0;
    end
    settled = core_log[first].time_ns;
    core_rises = 0;
    for (int i = first; i < core_log.size(); i++) begin
      if (core_log[i].time_ns <= stop_time && core_log[i].rise) begin
        core_rises++;
      end
    end
    source_rises = 0;
    for (int i = 0; i < rise_log[s].size(); i++) begin
      if (rise_log[s][i] >= settled && rise_log[s][i] <= stop_time) begin
        source_rises++;
      end
    end
    if (core_rises != source_rises || core_rises < 4) begin
      return -1.0;
    end
    return settled;
  endfunction

  function automatic int edges_between(input real start_time, input real stop_time);
    int count;
    count = 0;
    foreach (core_log[i]) begin
      if (core_log[i].time_ns > start_time && core_log[i].time_ns <= stop_time) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic start_case();
    core_log.delete();
    rise_log[WB].delete();
    rise_log[NB].delete();
    core_logging   = 1'b1;
    rise_logging   = 1'b1;
    shortest_phase = 1.0e9;
    short_phases   = 0;
  endtask

  // ====================================================================
  // Register port
  // ====================================================================

  function automatic real next_reg_rise(input real after);
    return REG_OFFSET + REG_PERIOD * $ceil((after - REG_OFFSET) / REG_PERIOD);
  endfunction

  // The request is driven half a cycle before sample_edge, the clk_reg
  // edge that takes it, and held until reg_ack or reg_err is seen.
  task automatic register_access(input real sample_edge, input bit write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data,
                                 output bit error, output int cycles);
    #(sample_edge - REG_PERIOD / 2.0 - $realtime);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles    = 0;
    error     = 1'b1;
    read_data = '0;
    while (cycles < 40) begin
      #(REG_PERIOD);
      cycles++;
      if (reg_ack === 1'b1 || reg_err === 1'b1) begin
        error     = (reg_ack !== 1'b1);
        read_data = reg_rdata;
        break;
      end
    end
    #(REG_PERIOD);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    #(REG_PERIOD);
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  int  passed;
  int  failed;
  int  case_number;
  int  current_mode;

  task automatic report(input string description, input string detail, input bit ok);
    case_number++;
    if (ok) begin
      passed++;
    end else begin
      failed++;
    end
    $display("case %0d %s: %s: %s", case_number, description, detail, ok ? "PASS" : "FAIL");
  endtask

  function automatic string source_name(input int s);
    return (s == WB) ? "W" : "N";
  endfunction

  function automatic string condition_name(input int condition);
    case (condition)
      RUNNING:      return "running";
      STOPPED_HIGH: return "stopped high";
      default:      return "stopped low";
    endcase
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      CORE_RESET: return "rst_core_n";
      REG_RESET:  return "rst_reg_n";
      default:    return "both resets";
    endcase
  endfunction

  // Reads MODE and checks it against the expected value
  task automatic check_mode(input int expected, inout string problems);
    logic [31:0] data;
    bit          error;
    int          cycles;
    register_access(next_reg_rise($realtime + REG_PERIOD), 1'b0, 16'h0001, '0, data, error, cycles);
    if (error || data !== 32'(expected)) begin
      problems = {problems, $sformatf(" MODE reads %0h", data)};
    end
  endtask

  task automatic switch_case(input int condition, input real phase_wb, input real phase_nb,
                             input real period_wb, input real period_nb);
    int          old_source;
    int          new_source;
    real         write_edge;
    real         settled;
    real         continued;
    logic [31:0] data;
    bit          error;
    int          cycles;
    string       problems;
    string       detail;

    old_source = current_mode;
    new_source = 1 - current_mode;
    problems = "";
    source_period[WB] = period_wb;
    source_period[NB] = period_nb;
    write_edge = next_reg_rise($realtime + 400.0);
    align_source(WB, write_edge, phase_wb);
    align_source(NB, write_edge, phase_nb);
    start_case();

    // The old source stops 150 ns ahead of the request. Its stop
    // detection takes up to 5 cycles of the new side, which the settling
    // limit does not cover when a source stops at the request itself.
    if (condition != RUNNING) begin
      #(write_edge - 150.0 - $realtime);
      hold[old_source] = condition;
    end

    // old source drives clk_core before the request
    #(write_edge - REG_PERIOD / 2.0 - 1.0 - $realtime);
    if (condition == RUNNING) begin
      if (running_from(old_source, write_edge - 150.0, $realtime) < 0.0) begin
        problems = {problems, " not on old source before request"};
      end
    end else if (align_pending[new_source] || source_clock[old_source] !== (condition == STOPPED_HIGH)
                 || last_rise[old_source] > write_edge - 140.0) begin
      problems = {problems, " old source not stopped as set"};
    end

    // MODE write taken at write_edge, answered in the second cycle
    register_access(write_edge, 1'b1, 16'h0001, 32'(new_source), data, error, cycles);
    if (error || cycles != 1) begin
      problems = {problems, $sformatf(" write answer error=%0b cycles=%0d", error, cycles)};
    end

    #(write_edge + OBSERVE_LENGTH - $realtime);
    settled = running_from(new_source, write_edge, $realtime);

    // restart a stopped old source, clk_core stays on the new one
    continued = 0.0;
    if (condition != RUNNING) begin
      hold[old_source] = RUNNING;
      #(RESTART_LENGTH);
      continued = running_from(new_source, write_edge, $realtime);
    end

    check_mode(new_source, problems);
    current_mode = new_source;
    core_logging = 1'b0;
    rise_logging = 1'b0;

    if (settled < 0.0) begin
      problems = {problems, " never runs from new source"};
    end else if (settled - write_edge > SETTLE_LIMIT) begin
      problems = {problems, " settles late"};
    end
    if (continued < 0.0) begin
      problems = {problems, " lost new source on restart of old"};
    end
    if (short_phases > 0) begin
      problems = {problems, $sformatf(" %0d short phases, first at %.3f ns", short_phases, first_short_time)};
    end
    detail = $sformatf("wb %.3f ns at %.3f, nb %.3f ns at %.3f, settled %.3f ns, shortest phase %.3f ns%s",
                       period_wb, phase_wb, period_nb, phase_nb,
                       (settled < 0.0) ? -1.0 : settled - write_edge, shortest_phase, problems);
    report($sformatf("%s->%s %s", source_name(old_source), source_name(new_source), condition_name(condition)),
           detail, problems == "");
  endtask

  // A reset asserted at assert_phase after a rise of the selected source
  // and held for the specification's minimum length plus extra
  task automatic reset_case(input int kind, input real assert_phase, input real extra_length);
    int    source;
    int    expected;
    real   reference;
    real   assert_time;
    real   release_time;
    real   restarted;
    string problems;
    string detail;

    source = current_mode;
    expected = (kind == BOTH_RESETS) ? WB : source;
    problems = "";
    source_period[WB] = WB_PERIOD;
    source_period[NB] = NB_PERIOD;
    reference = $realtime + 300.0;
    align_source(source, reference, 0.0);
    start_case();
    assert_time = reference + source_period[source] * $ceil(100.0 / source_period[source]) + assert_phase;

    #(assert_time - $realtime);
    if (align_pending[source]) begin
      problems = {problems, " phase not reached"};
    end
    if (kind != REG_RESET) begin
      rst_core_n = 1'b0;
    end
    if (kind != CORE_RESET) begin
      rst_reg_n = 1'b0;
    end
    release_time = assert_time + RESET_LENGTH + extra_length;

    // core reset: stopped low from 50 ns after assertion to release
    #(release_time - $realtime);
    if (kind != REG_RESET) begin
      if (edges_between(assert_time + 50.0, release_time) != 0 || clk_core !== 1'b0) begin
        problems = {problems, " clk_core not stopped low in reset"};
      end
    end
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // register reset alone: clk_core never interrupted
    #(OBSERVE_LENGTH);
    if (kind == REG_RESET) begin
      restarted = running_from(source, assert_time - 100.0, $realtime);
      if (restarted < 0.0 || restarted > assert_time) begin
        problems = {problems, " clk_core interrupted"};
      end
    end else begin
      restarted = running_from(expected, release_time, $realtime);
      if (restarted < 0.0) begin
        problems = {problems, " no restart on selected source"};
      end
    end
    check_mode(expected, problems);
    current_mode = expected;
    core_logging = 1'b0;
    rise_logging = 1'b0;

    if (short_phases > 0) begin
      problems = {problems, $sformatf(" %0d short phases, first at %.3f ns", short_phases, first_short_time)};
    end
    detail = $sformatf("assert %.3f ns after rise, length %.3f ns, shortest phase %.3f ns", assert_phase,
                       release_time - assert_time, shortest_phase);
    if (kind != REG_RESET) begin
      detail = {detail, $sformatf(", restart on %s %.3f ns after release", source_name(expected),
                                  (restarted < 0.0) ? -1.0 : restarted - release_time)};
    end
    report($sformatf("%s in %s", reset_name(kind), (source == WB) ? "func_w" : "func_n"),
           {detail, problems}, problems == "");
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    real phase_wb;
    real phase_nb;
    real period_wb;
    real period_nb;
    real restarted;
    string problems;
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    case_number = 0;
    measuring = 1'b0;
    core_logging = 1'b0;
    last_core_edge = 0.0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // both resets together, MODE back to func_w
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(400.0);
    rst_reg_n = 1'b1;
    #(20.0);
    rst_core_n = 1'b1;
    last_core_edge = $realtime;
    measuring = 1'b1;
    start_case();
    #(600.0);
    problems = "";
    restarted = running_from(WB, $realtime - 400.0, $realtime);
    check_mode(WB, problems);
    if (restarted < 0.0) begin
      problems = {problems, " not on clk_wb"};
    end
    if (short_phases > 0) begin
      problems = {problems, $sformatf(" %0d short phases", short_phases)};
    end
    report("both resets", {"clk_core from clk_wb, MODE 0", problems}, problems == "");
    current_mode = WB;

    // mode switches, both directions alternating
    for (int condition = RUNNING; condition <= STOPPED_LOW; condition++) begin
      for (int p = 0; p < 10; p++) begin
        for (int direction = 0; direction < 2; direction++) begin
          if (p < 8) begin
            period_wb = WB_PERIOD;
            period_nb = NB_PERIOD;
            if (direction == 0) begin
              phase_wb = p * WB_PERIOD / 8.0 + 0.05 + 0.11 * condition;
              phase_nb = ((5 * p + 2 * condition) % 8) * NB_PERIOD / 8.0 + 0.37;
            end else begin
              phase_wb = ((3 * p + condition + 1) % 8) * WB_PERIOD / 8.0 + 0.21;
              phase_nb = p * NB_PERIOD / 8.0 + 0.13 + 0.07 * condition;
            end
          end else begin
            // clk_wb only slower, since its half period is the limit
            period_wb = WB_PERIOD * (1.0 + 0.0005 * ($urandom % 5));
            period_nb = NB_PERIOD * (1.0 + 0.001 * (real'($urandom % 7) - 3.0));
            phase_wb = ($urandom % 7512) / 1000.0;
            phase_nb = ($urandom % 10416) / 1000.0;
          end
          switch_case(condition, phase_wb, phase_nb, period_wb, period_nb);
        end
      end
    end

    // core reset at eight phases of each source, register reset alone
    for (int source = WB; source <= NB; source++) begin
      if (current_mode != source) begin
        switch_case(RUNNING, 1.0, 2.0, WB_PERIOD, NB_PERIOD);
      end
      for (int p = 0; p < 8; p++) begin
        reset_case(CORE_RESET, (source == WB) ? (0.1 + p * WB_PERIOD / 8.0) : (0.1 + p * NB_PERIOD / 8.0),
                   ((3 * p + 1) % 8) * 1.37);
      end
      reset_case(REG_RESET, 2.3, 0.0);
    end

    // both resets from func_n return clk_core to clk_wb
    reset_case(BOTH_RESETS, 4.4, 3.1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mode switch failures");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(1.0e6);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
