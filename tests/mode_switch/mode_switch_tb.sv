// ======================================================================
// mode_switch_tb.sv
// Clock mux mode switch and core reset testbench
// ======================================================================

`timescale 1ns/1ps

// The mux outputs are the only internal probes of this bench, because
// clk_core and clk_register are not ports of the top. The run script
// names them.
`ifndef CLK_CORE_PATH
`define CLK_CORE_PATH dut.clk_core
`endif
`ifndef CLK_REGISTER_PATH
`define CLK_REGISTER_PATH dut.clk_register
`endif

module mode_switch_tb;

  // limits from the specification
  localparam real SETTLE_LIMIT   = 62.5;
  localparam real RESTART_LIMIT  = 40.0;
  localparam int  STOPPED_RESTART_CYCLES = 11;
  localparam real STOP_LEAD      = 100.0;
  localparam real RESET_LENGTH   = 200.0;
  localparam real NB_PERIOD      = 10.416;
  localparam real REG_PERIOD     = 50.0;
  localparam real SCAN_PERIOD    = 40.0;

  // MODE interlock: the hold-off after an accepted write, and the latest
  // request edge after the release of rst_core_n by which a write retried
  // at every second edge is accepted, at either rate
  localparam real MODE_HOLD_OFF  = 100.0;
  localparam real RETRY_LIMIT    = 400.0;

  // With the selected source running, a MODE write is accepted by the
  // 7th clk_reg edge after the release, also with the other source
  // stopped with its gate on
  localparam int  ACCEPT_EDGE    = 7;
  localparam real ACCEPT_LIMIT   = 350.0;

  // bench settings
  localparam real REG_OFFSET     = 3.3;
  localparam real EDGE_MATCH     = 0.2;
  localparam real ALIGN_STEP     = 1.0;
  localparam real STOP_SETTLE    = 50.0;
  localparam real NEAR_EDGE      = 0.05;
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
  localparam int  NO_RESET       = 3;
  localparam int  CORE_RELEASE   = 4;
  localparam int  HELD_RESTART   = 0;
  localparam int  HELD_SWITCH    = 1;
  localparam int  DURING_RESET   = 2;
  localparam int  NO_SOURCE      = -1;

  // clk_wb period of the speed grade under test (+period_ns), 6.667 ns
  // unless given. No clk_core phase may be shorter than half of it.
  function automatic real period_argument();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 6.667;
    end
    return period;
  endfunction

  // High phase of a source: half its period, rounded down to the 1 ps
  // grid. A 6.667 ns clk_wb runs 3.333 ns high and 3.334 ns low, so the
  // period stays exact and half of it is 3.333 ns on the grid.
  function automatic real high_phase(input real period);
    return $floor(period * 500.0 + 0.001) / 1000.0;
  endfunction

  real wb_period     = period_argument();
  real minimum_phase = high_phase(wb_period);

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

  wire clk_core     = `CLK_CORE_PATH;
  wire clk_register = `CLK_REGISTER_PATH;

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
  real last_reg_edge = 0.0;

  initial begin
    clk_reg = 1'b0;
    #(REG_OFFSET);
    forever begin
      last_reg_edge = $realtime;
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      last_reg_edge = $realtime;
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
        #(high_phase(source_period[s]));
      end else begin
        #(high_phase(source_period[s]));
      end
      last_fall[s] = $realtime;
      source_clock[s] = 1'b0;
      if (hold[s] == STOPPED_LOW) begin
        wait (hold[s] == RUNNING);
      end
      nominal = $realtime + source_period[s] - high_phase(source_period[s]);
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
    source_period[WB] = wb_period;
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

  // Releases a held source and gives the time of its first edge
  task automatic restart_source(input int s, output real first_edge);
    align_pending[s] = 1'b0;
    first_edge = $realtime + ((source_clock[s] === 1'b1) ? high_phase(source_period[s])
                                                         : source_period[s] - high_phase(source_period[s]));
    hold[s] = RUNNING;
  endtask

  function automatic real last_edge(input int s);
    return (last_rise[s] > last_fall[s]) ? last_rise[s] : last_fall[s];
  endfunction

  // Time since the last rise of source s, or its held level
  function automatic string source_phase(input int s);
    if ($realtime - last_edge(s) > source_period[s]) begin
      return (source_clock[s] === 1'b1) ? "stopped high" : "stopped low";
    end
    return $sformatf("+%.3f ns", $realtime - last_rise[s]);
  endfunction

  function automatic string phases_text();
    return $sformatf("wb %s nb %s", source_phase(WB), source_phase(NB));
  endfunction

  // ====================================================================
  // clk_core and clk_register observers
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
  real        shortest_high;
  real        shortest_low;
  int         short_phases;
  real        first_short_time;
  int         register_clock_faults = 0;
  int         register_faults_at_start;

  function automatic bit edge_matches(input int s, input bit rise, input real now);
    real source_edge;
    source_edge = rise ? last_rise[s] : last_fall[s];
    return (now - source_edge >= 0.0) && (now - source_edge <= EDGE_MATCH);
  endfunction

  // Every change of the net is one edge and ends the phase before it, so
  // a zero-width glitch shows as a phase of 0 ns.
  always @(clk_core) begin
    real now;
    real width;
    edge_record entry;
    now = $realtime;
    if (measuring) begin
      width = now - last_core_edge;
      if (clk_core === 1'b1) begin
        if (width < shortest_low) begin
          shortest_low = width;
        end
      end else begin
        if (width < shortest_high) begin
          shortest_high = width;
        end
      end
      if (width < minimum_phase - 0.0005) begin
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

  // clk_register follows clk_reg edge for edge outside scan
  always @(clk_register) begin
    if ($realtime - last_reg_edge > EDGE_MATCH || clk_register !== clk_reg) begin
      register_clock_faults++;
    end
  end

  always @(clk_reg) begin
    #(EDGE_MATCH);
    if (clk_register !== clk_reg) begin
      register_clock_faults++;
    end
  end

  function automatic bit entry_matches(input edge_record entry, input int s);
    return (s == WB) ? entry.match_wb : entry.match_nb;
  endfunction

  // Time of the first clk_core rise from source s after which, up to
  // stop_time, every clk_core edge follows s and every rise of s appears
  // on clk_core. A pulse that the mux swallows moves the time past it.
  // Returns -1 when there is none or fewer than 4 rises follow.
  function automatic real running_from(input int s, input real start_time, input real stop_time);
    real barrier;
    real settled;
    real rise_time;
    int  first;
    int  core_rises;
    int  source_rises;
    bit  seen;
    real last_counted;

    // last foreign edge and last swallowed rise
    barrier = -1.0e9;
    last_counted = stop_time - EDGE_MATCH;
    for (int i = 0; i < core_log.size(); i++) begin
      if (core_log[i].time_ns >= start_time && core_log[i].time_ns <= stop_time
          && !entry_matches(core_log[i], s) && core_log[i].time_ns > barrier) begin
        barrier = core_log[i].time_ns;
      end
    end
    for (int r = 0; r < rise_log[s].size(); r++) begin
      rise_time = rise_log[s][r];
      if (rise_time >= start_time && rise_time <= last_counted) begin
        seen = 1'b0;
        for (int i = 0; i < core_log.size(); i++) begin
          if (core_log[i].rise && core_log[i].time_ns >= rise_time
              && core_log[i].time_ns - rise_time <= EDGE_MATCH) begin
            seen = 1'b1;
          end
        end
        if (!seen && rise_time > barrier) begin
          barrier = rise_time;
        end
      end
    end

    first = -1;
    for (int i = 0; i < core_log.size(); i++) begin
      if (core_log[i].rise && core_log[i].time_ns > barrier && core_log[i].time_ns >= start_time
          && core_log[i].time_ns <= stop_time) begin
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
      if (core_log[i].time_ns <= last_counted && core_log[i].rise) begin
        core_rises++;
      end
    end
    source_rises = 0;
    for (int r = 0; r < rise_log[s].size(); r++) begin
      if (rise_log[s][r] >= settled && rise_log[s][r] <= last_counted) begin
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
    shortest_high  = 1.0e9;
    shortest_low   = 1.0e9;
    short_phases   = 0;
    register_faults_at_start = register_clock_faults;
  endtask

  // ====================================================================
  // Register port and core reset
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

  // Source phases at the last reset edges
  string assert_phases;
  string release_phases;

  task automatic assert_resets(input int kind);
    assert_phases = phases_text();
    if (kind != REG_RESET) begin
      rst_core_n = 1'b0;
    end
    if (kind != CORE_RESET) begin
      rst_reg_n = 1'b0;
    end
  endtask

  task automatic release_resets();
    release_phases = phases_text();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // ====================================================================
  // Case report
  // ====================================================================

  int  passed;
  int  failed;
  int  case_number;
  int  current_mode;
  real overall_shortest;
  real worst_settle;
  real worst_stopping_settle;
  int  spread_index;

  function automatic void add_problem(inout string problems, input string text);
    problems = (problems == "") ? text : {problems, ", ", text};
  endfunction

  function automatic string phase_value(input real width);
    return (width > 1.0e8) ? "none" : $sformatf("%.3f", width);
  endfunction

  // Settling time against its limit, from the event named
  function automatic string settle_text(input real settle, input real limit, input string event_name);
    return $sformatf("settle %s of %.1f ns from %s", (settle < 0.0) ? "none" : $sformatf("%.3f", settle),
                     limit, event_name);
  endfunction

  function automatic void check_settle(inout string problems, input real settle, input real limit);
    if (settle < 0.0) begin
      add_problem(problems, "never runs from the expected source");
    end else if (settle > limit) begin
      add_problem(problems, "settles late");
    end
  endfunction

  // Prints one case line with its shortest phases, settling and verdict
  task automatic report(input string description, input string settle_part, input string problems_in);
    string problems;
    bit    ok;
    problems = problems_in;
    if (short_phases > 0) begin
      add_problem(problems, $sformatf("%0d short phases, first at %.3f ns", short_phases, first_short_time));
    end
    if (register_clock_faults != register_faults_at_start) begin
      add_problem(problems, $sformatf("clk_register off clk_reg %0d times",
                                      register_clock_faults - register_faults_at_start));
    end
    core_logging = 1'b0;
    rise_logging = 1'b0;
    if (shortest_high < overall_shortest) begin
      overall_shortest = shortest_high;
    end
    if (shortest_low < overall_shortest) begin
      overall_shortest = shortest_low;
    end
    ok = (problems == "");
    case_number++;
    if (ok) begin
      passed++;
    end else begin
      failed++;
    end
    $display("case %0d %s: high %s low %s ns, %s: %s", case_number, description, phase_value(shortest_high),
             phase_value(shortest_low), settle_part, ok ? "PASS" : {"FAIL (", problems, ")"});
  endtask

  function automatic void note_switch_settle(input real settle);
    if (settle > worst_settle) begin
      worst_settle = settle;
    end
  endfunction

  // A switch whose old source stops inside it is bounded by the write
  // back 3 clk_reg cycles later, not by the settling limit, so its
  // settling is kept apart
  function automatic void note_stopping_settle(input real settle);
    if (settle > worst_stopping_settle) begin
      worst_stopping_settle = settle;
    end
  endfunction

  function automatic string settle_value(input real settle);
    return (settle < 0.0) ? "none" : $sformatf("%.3f", settle);
  endfunction

  function automatic string source_name(input int s);
    return (s == WB) ? "W" : "N";
  endfunction

  function automatic string mode_name(input int s);
    return (s == WB) ? "func_w" : "func_n";
  endfunction

  function automatic string clock_name(input int s);
    return (s == WB) ? "wb" : "nb";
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

  // Phases spread over the cycles of both sources, one pair a call
  function automatic real spread_phase(input int s);
    if (s == WB) begin
      return ((3 * spread_index + 1) % 8) * wb_period / 8.0 + 0.23;
    end
    return ((5 * spread_index + 2) % 8) * NB_PERIOD / 8.0 + 0.31;
  endfunction

  // Reads MODE and checks it against the expected value
  task automatic check_mode(input int expected, inout string problems);
    logic [31:0] data;
    bit          error;
    int          cycles;
    register_access(next_reg_rise($realtime + REG_PERIOD), 1'b0, 16'h0001, '0, data, error, cycles);
    if (error || data !== 32'(expected)) begin
      add_problem(problems, $sformatf("MODE reads %0h", data));
    end
  endtask

  task automatic check_write_answer(input bit error, input int cycles, inout string problems);
    if (error || cycles != 1) begin
      add_problem(problems, $sformatf("write answer error=%0b cycles=%0d", error, cycles));
    end
  endtask

  // A refused MODE write ends with reg_err in its second cycle
  task automatic check_refused_answer(input bit error, input int cycles, inout string problems);
    if (!error || cycles != 1) begin
      add_problem(problems, $sformatf("write not refused, error=%0b cycles=%0d", error, cycles));
    end
  endtask

  // ====================================================================
  // Case sequence
  // ====================================================================

  // Steps of one case, each optional. CORE_RELEASE releases a rst_core_n
  // asserted before the case. With stop_in_reset the stopped source is
  // held from 40 to 120 ns after the assertion.
  typedef struct {
    int  reset;           // reset kind or NO_RESET
    real assert_time;
    real release_time;
    bit  write;           // MODE write of target
    real write_edge;
    int  target;          // source at the end
    int  stopped;         // held source or NO_SOURCE
    int  level;
    bit  stop_in_reset;
    real observe_length;
    bit  refused;         // write of the other source, refused
    int  written;         // value written when not target, or -1
  } case_plan;

  function automatic case_plan new_plan();
    case_plan plan;
    plan.reset          = NO_RESET;
    plan.assert_time    = 0.0;
    plan.release_time   = 0.0;
    plan.write          = 1'b0;
    plan.write_edge     = 0.0;
    plan.target         = current_mode;
    plan.stopped        = NO_SOURCE;
    plan.level          = RUNNING;
    plan.stop_in_reset  = 1'b0;
    plan.observe_length = OBSERVE_LENGTH;
    plan.refused        = 1'b0;
    plan.written        = -1;
    return plan;
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  // Sources and clk_core just before the first event
  function automatic void check_start(input case_plan plan, input int source, input real first_event,
                                      inout string problems);
    if (align_pending[WB] || align_pending[NB]) begin
      add_problem(problems, "phase not reached");
    end
    if (plan.stopped != NO_SOURCE && !plan.stop_in_reset) begin
      if (source_clock[plan.stopped] !== (plan.level == STOPPED_HIGH)
          || last_edge(plan.stopped) > first_event - STOP_LEAD) begin
        add_problem(problems, "source not stopped as set");
      end
    end else if (plan.reset == NO_RESET) begin
      if (running_from(source, first_event - 150.0, $realtime) < 0.0) begin
        add_problem(problems, "not on old source before request");
      end
    end
  endfunction

  function automatic void check_held_clock(input case_plan plan, inout string problems);
    if (edges_between(plan.assert_time - STOP_LEAD, $realtime) != 0) begin
      add_problem(problems, "clk_core moved while its source was stopped");
    end
  endfunction

  // Runs the steps of plan, then observes clk_core on the target source,
  // restarts a stopped source and reads MODE back.
  task automatic run_case(input case_plan plan, output string problems, output string settle_part);
    int          source;
    bit          core_reset;
    bit          stopped_ahead;
    bit          selected_held;
    bit          write_first;
    bit          write_last;
    bit          switching;
    int          written;
    bit          restart_first;
    real         first_event;
    real         start;
    real         limit;
    real         first_edge;
    real         settled;
    real         continued;
    string       event_name;
    logic        core_level;
    logic [31:0] data;
    bit          error;
    int          cycles;

    source = current_mode;
    core_reset = (plan.reset == CORE_RESET || plan.reset == BOTH_RESETS);
    stopped_ahead = (plan.stopped != NO_SOURCE && !plan.stop_in_reset);
    selected_held = stopped_ahead && plan.stopped == source;
    switching = plan.write && !plan.refused;
    written = plan.refused ? 1 - plan.target : plan.target;
    if (plan.written >= 0) begin
      written = plan.written;
    end
    write_first = switching && (plan.reset == NO_RESET || plan.write_edge < plan.assert_time);
    write_last = switching && (plan.reset == NO_RESET || plan.write_edge > plan.release_time);
    restart_first = selected_held && !switching;
    first_event = write_first ? plan.write_edge : plan.assert_time;
    problems = "";
    start_case();

    // A held source stops 150 ns ahead of the first event. Its stop
    // detection takes up to 5 cycles of the other side, which the settling
    // limit does not cover when a source stops at the event itself.
    if (stopped_ahead) begin
      wait_until(first_event - 150.0);
      hold[plan.stopped] = plan.level;
    end

    fork
      // MODE write, answered in the second cycle
      if (plan.write) begin
        wait_until(plan.write_edge - REG_PERIOD / 2.0 - 1.0);
        if (write_first) begin
          check_start(plan, source, first_event, problems);
        end else if (selected_held) begin
          check_held_clock(plan, problems);
        end
        register_access(plan.write_edge, 1'b1, 16'h0001, 32'(written), data, error, cycles);
        if (plan.refused) begin
          check_refused_answer(error, cycles, problems);
        end else begin
          check_write_answer(error, cycles, problems);
        end
      end

      // resets, clk_core stopped low from STOP_SETTLE after assertion
      if (plan.reset != NO_RESET) begin
        if (plan.reset != CORE_RELEASE) begin
          wait_until(plan.assert_time);
          if (!write_first) begin
            check_start(plan, source, first_event, problems);
          end
          assert_resets(plan.reset);
        end
        if (plan.stop_in_reset) begin
          wait_until(plan.assert_time + 40.0);
          hold[plan.stopped] = plan.level;
          wait_until(plan.assert_time + 120.0);
          if ($realtime - last_edge(plan.stopped) < STOP_SETTLE
              || source_clock[plan.stopped] !== (plan.level == STOPPED_HIGH)) begin
            add_problem(problems, "source not stopped as set");
          end
          restart_source(plan.stopped, first_edge);
        end
        wait_until(plan.release_time);
        core_level = clk_core;
        release_resets();
        if (core_reset) begin
          if (edges_between(plan.assert_time + STOP_SETTLE, plan.release_time) != 0) begin
            add_problem(problems, "clk_core not stopped in reset");
          end
          if (!selected_held && core_level !== 1'b0) begin
            add_problem(problems, "clk_core not low in reset");
          end
        end
      end
    join

    // settling from the last event, or from the restart of a held source
    if (restart_first) begin
      wait_until(plan.release_time + 100.0);
      check_held_clock(plan, problems);
      restart_source(plan.stopped, first_edge);
      #(plan.observe_length);
      start = first_edge;
      event_name = "source restart";
    end else begin
      start = write_last ? plan.write_edge : plan.release_time;
      event_name = write_last ? "write" : "release";
      wait_until(start + plan.observe_length);
    end

    // With the old source stopped and its gate still on, a restart after a
    // reset inside the switch waits until the new side sees the stop.
    if (write_last) begin
      limit = SETTLE_LIMIT;
    end else if (switching && stopped_ahead) begin
      limit = STOPPED_RESTART_CYCLES * ((plan.target == WB) ? wb_period : NB_PERIOD);
    end else begin
      limit = RESTART_LIMIT;
    end

    if (plan.reset == REG_RESET) begin
      // register reset alone: clk_core never interrupted
      settled = running_from(source, plan.assert_time - 100.0, $realtime);
      if (settled < 0.0 || settled > plan.assert_time) begin
        add_problem(problems, "clk_core interrupted");
      end
      settle_part = "clk_core uninterrupted";
    end else begin
      settled = running_from(plan.target, start, $realtime);

      // restart a source still stopped, clk_core stays on the target
      if (stopped_ahead && !restart_first) begin
        restart_source(plan.stopped, first_edge);
        #(RESTART_LENGTH);
        continued = running_from(plan.target, start, $realtime);
        if (settled >= 0.0 && (continued < 0.0 || continued - settled > 0.001)) begin
          add_problem(problems, (plan.target == source) ? "lost selected source on restart of the other"
                                                        : "lost new source on restart of old");
        end
      end

      if (settled >= 0.0) begin
        settled = settled - start;
        if (write_last) begin
          note_switch_settle(settled);
        end
      end
      check_settle(problems, settled, limit);
      settle_part = settle_text(settled, limit, event_name);
    end

    check_mode(plan.target, problems);
    current_mode = plan.target;
  endtask

  // ====================================================================
  // Mode switch
  // ====================================================================

  // MODE written at a clk_reg edge with the sources' first rises after it
  // at phase_wb and phase_nb
  task automatic switch_case(input int condition, input real phase_wb, input real phase_nb,
                             input real period_wb, input real period_nb);
    case_plan plan;
    int       old_source;
    real      relative;
    string    problems;
    string    settle_part;
    string    description;

    old_source = current_mode;
    plan = new_plan();
    plan.write = 1'b1;
    plan.write_edge = next_reg_rise($realtime + 400.0);
    plan.target = 1 - old_source;
    if (condition != RUNNING) begin
      plan.stopped = old_source;
      plan.level = condition;
    end
    source_period[WB] = period_wb;
    source_period[NB] = period_nb;
    align_source(WB, plan.write_edge, phase_wb);
    align_source(NB, plan.write_edge, phase_nb);
    run_case(plan, problems, settle_part);
    source_period[WB] = wb_period;
    source_period[NB] = NB_PERIOD;

    relative = phase_nb - phase_wb;
    if (relative < 0.0) begin
      relative = relative + period_nb;
    end
    description = $sformatf("%s->%s %s, first rises wb +%.3f nb +%.3f ns after write, nb %.3f ns after wb",
                            source_name(old_source), source_name(plan.target), condition_name(condition),
                            phase_wb, phase_nb, relative);
    if (period_wb != wb_period || period_nb != NB_PERIOD) begin
      description = {description, $sformatf(", periods %.3f and %.3f ns", period_wb, period_nb)};
    end
    report(description, settle_part, problems);
  endtask

  // Switches to source s by a reported case when not already there
  task automatic ensure_mode(input int s);
    if (current_mode != s) begin
      switch_case(RUNNING, 1.1 + 0.9 * (case_number % 7), 0.6 + 1.3 * (case_number % 7), wb_period, NB_PERIOD);
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // A reset from assert_time to release_time with both sources running
  task automatic reset_case(input int kind, input real assert_time, input real release_time);
    case_plan plan;
    int       source;
    string    problems;
    string    settle_part;

    source = current_mode;
    plan = new_plan();
    plan.reset = kind;
    plan.assert_time = assert_time;
    plan.release_time = release_time;
    plan.target = (kind == BOTH_RESETS) ? WB : source;
    run_case(plan, problems, settle_part);

    report($sformatf("%s in %s, assert at %s, release at %s, length %.3f ns", reset_name(kind),
                     mode_name(source), assert_phases, release_phases, release_time - assert_time),
           settle_part, problems);
  endtask

  // Asserted at assert_phase after a rise of the selected source
  task automatic reset_at_phase(input int kind, input real assert_phase, input real extra_length);
    int  source;
    real reference;
    real assert_time;
    source = current_mode;
    reference = $realtime + 300.0;
    align_source(source, reference, 0.0);
    assert_time = reference + source_period[source] * $ceil(100.0 / source_period[source]) + assert_phase;
    reset_case(kind, assert_time, assert_time + RESET_LENGTH + extra_length);
  endtask

  // rst_core_n released phase_wb after a clk_wb rise and phase_nb after a
  // clk_nb rise
  task automatic release_at_phases(input real phase_wb, input real phase_nb, input real extra_length);
    real release_time;
    release_time = $realtime + 600.0;
    align_source(WB, release_time, -phase_wb);
    align_source(NB, release_time, -phase_nb);
    reset_case(CORE_RESET, release_time - RESET_LENGTH - extra_length, release_time);
  endtask

  // rst_core_n asserted assert_delay after the MODE write, in the switch
  task automatic switch_reset_case(input int condition, input real assert_delay, input real phase_wb,
                                   input real phase_nb, input real extra_length);
    case_plan plan;
    int       old_source;
    string    problems;
    string    settle_part;

    old_source = current_mode;
    plan = new_plan();
    plan.write = 1'b1;
    plan.write_edge = next_reg_rise($realtime + 400.0);
    plan.target = 1 - old_source;
    plan.reset = CORE_RESET;
    plan.assert_time = plan.write_edge + assert_delay;
    plan.release_time = plan.assert_time + RESET_LENGTH + extra_length;
    if (condition != RUNNING) begin
      plan.stopped = old_source;
      plan.level = condition;
    end
    align_source(WB, plan.write_edge, phase_wb);
    align_source(NB, plan.write_edge, phase_nb);
    run_case(plan, problems, settle_part);

    report($sformatf("%s->%s %s, rst_core_n %.3f ns after write, first rises wb +%.3f nb +%.3f ns after write, release at %s",
                     source_name(old_source), source_name(plan.target), condition_name(condition), assert_delay,
                     phase_wb, phase_nb, release_phases),
           settle_part, problems);
  endtask

  // One source stopped high or low while rst_core_n is asserted and
  // released. HELD_RESTART and HELD_SWITCH stop it 150 ns ahead of the
  // assertion until after the release, then restart it, the latter after a
  // write that tries to switch away from it. DURING_RESET stops and
  // restarts it inside the reset.
  task automatic stopped_reset_case(input int stopped, input int level, input int variant, input real extra_length);
    case_plan plan;
    int       selected;
    string    problems;
    string    settle_part;
    string    description;

    selected = current_mode;
    plan = new_plan();
    plan.reset = CORE_RESET;
    plan.release_time = $realtime + 800.0;
    plan.assert_time = plan.release_time - RESET_LENGTH - extra_length;
    plan.stopped = stopped;
    plan.level = level;
    plan.stop_in_reset = (variant == DURING_RESET);
    // With the selected source held the core stays in reset, so the
    // interlock refuses the write and the restart brings back that source.
    if (variant == HELD_SWITCH) begin
      plan.write = 1'b1;
      plan.write_edge = next_reg_rise(plan.release_time + 150.0);
      plan.refused = 1'b1;
    end
    align_source(WB, plan.release_time, -spread_phase(WB));
    align_source(NB, plan.release_time, -spread_phase(NB));
    spread_index++;
    run_case(plan, problems, settle_part);

    case (variant)
      DURING_RESET: description = $sformatf("%s %s and restarted inside rst_core_n", clock_name(stopped),
                                            condition_name(level));
      HELD_SWITCH:  description = $sformatf("%s %s through rst_core_n, then %s->%s refused, then restarted",
                                            clock_name(stopped), condition_name(level), source_name(selected),
                                            source_name(1 - selected));
      default:      description = $sformatf("%s %s through rst_core_n, then restarted", clock_name(stopped),
                                            condition_name(level));
    endcase
    report($sformatf("rst_core_n in %s, %s, assert at %s, release at %s", mode_name(selected),
                     description, assert_phases, release_phases),
           settle_part, problems);
  endtask


  // ====================================================================
  // MODE interlock
  // ====================================================================

  // A MODE write that lowers the request as soon as the answer is seen,
  // so that the next transfer can take the edge 2 cycles later
  task automatic quick_write(input real request_edge, input int value, output bit error, output int cycles);
    wait_until(request_edge - REG_PERIOD / 2.0);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = 16'h0001;
    reg_wdata = 32'(value);
    cycles    = 0;
    error     = 1'b1;
    while (cycles < 40) begin
      #(REG_PERIOD);
      cycles++;
      if (reg_ack === 1'b1 || reg_err === 1'b1) begin
        error = (reg_ack !== 1'b1);
        break;
      end
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
  endtask

  // A write of the other source in rst_core_n, its request edge offset
  // after the assertion, or in the first or second clk_reg cycle after
  // the release. The write is refused and clk_core restarts on the source
  // that it ran from.
  task automatic refused_reset_case(input bit after_release, input real offset, input real length,
                                    input real phase_wb, input real phase_nb);
    case_plan plan;
    int       source;
    string    problems;
    string    settle_part;
    string    event_name;
    real      reference;

    source = current_mode;
    plan = new_plan();
    plan.reset = CORE_RESET;
    plan.write = 1'b1;
    plan.refused = 1'b1;
    reference = next_reg_rise($realtime + 600.0);
    if (after_release) begin
      plan.release_time = reference - offset;
      plan.assert_time = plan.release_time - length;
    end else begin
      plan.assert_time = reference - offset;
      plan.release_time = plan.assert_time + length;
    end
    plan.write_edge = reference;
    align_source(WB, plan.write_edge, phase_wb);
    align_source(NB, plan.write_edge, phase_nb);
    run_case(plan, problems, settle_part);

    event_name = "assertion";
    if (after_release) begin
      event_name = "release";
    end
    report($sformatf("%s->%s refused, request edge %.3f ns after the %s of rst_core_n (length %.3f ns), first rises wb +%.3f nb +%.3f ns after write",
                     source_name(source), source_name(1 - source), offset, event_name, length, phase_wb, phase_nb),
           settle_part, problems);
  endtask

  // A write of the other source at the first or second clk_reg edge after
  // the assertion of rst_core_n, before the register side can see the
  // reset. It is accepted, and clk_core restarts on the new source at the
  // release. Under both resets the write is accepted too, and the resets
  // then return MODE to 0.
  task automatic early_reset_write_case(input int kind, input real offset, input real phase_wb,
                                        input real phase_nb);
    case_plan plan;
    int       source;
    string    problems;
    string    settle_part;
    real      reference;

    source = current_mode;
    plan = new_plan();
    plan.reset = kind;
    plan.write = 1'b1;
    plan.target = 1 - source;
    if (kind == BOTH_RESETS) begin
      plan.target = WB;
      plan.written = 1 - source;
    end
    reference = next_reg_rise($realtime + 600.0);
    plan.assert_time = reference - offset;
    plan.release_time = plan.assert_time + RESET_LENGTH;
    plan.write_edge = reference;
    align_source(WB, plan.write_edge, phase_wb);
    align_source(NB, plan.write_edge, phase_nb);
    run_case(plan, problems, settle_part);

    report($sformatf("%s->%s accepted, request edge %.3f ns after the assertion of %s, MODE %0d after, first rises wb +%.3f nb +%.3f ns after write",
                     source_name(source), source_name(1 - source), offset, reset_name(kind), plan.target, phase_wb,
                     phase_nb),
           settle_part, problems);
  endtask

  // MODE written at every edge that the handshake allows from the first
  // clk_reg edge after the release of rst_core_n. Writes are refused
  // until the core is seen out of reset, then one switches.
  task automatic retry_after_release_case(input real phase_wb, input real phase_nb, input real extra_length);
    int    source;
    int    target;
    int    refusals;
    int    cycles;
    bit    error;
    bit    accepted;
    real   release_time;
    real   request_edge;
    real   settled;
    real   limit;
    string problems;
    string settle_part;

    source = current_mode;
    target = 1 - source;
    problems = "";
    start_case();
    release_time = $realtime + 600.0;
    align_source(WB, release_time, -phase_wb);
    align_source(NB, release_time, -phase_nb);
    wait_until(release_time - RESET_LENGTH - extra_length);
    assert_resets(CORE_RESET);
    wait_until(release_time);
    release_resets();

    // the bound from the release, at the selected source's rate
    limit = RETRY_LIMIT;
    refusals = 0;
    accepted = 1'b0;
    request_edge = next_reg_rise(release_time + 0.001);
    while (!accepted && request_edge - release_time <= limit + 2.0 * REG_PERIOD) begin
      quick_write(request_edge, target, error, cycles);
      if (cycles != 1) begin
        add_problem(problems, $sformatf("answer in cycle %0d", cycles + 1));
      end
      if (error) begin
        refusals++;
        request_edge = request_edge + 2.0 * REG_PERIOD;
      end else begin
        accepted = 1'b1;
      end
    end

    if (refusals < 1) begin
      add_problem(problems, "write in the first cycle after the release accepted");
    end
    if (!accepted) begin
      add_problem(problems, "never accepted");
    end else if (request_edge - release_time > limit) begin
      add_problem(problems, $sformatf("accepted %.3f ns after the release", request_edge - release_time));
    end

    // the old source until the accepted write, then the new one
    if (running_from(source, release_time, request_edge) < 0.0) begin
      add_problem(problems, "not on the selected source before the accepted write");
    end
    wait_until(request_edge + OBSERVE_LENGTH);
    settled = running_from(target, request_edge, $realtime);
    if (settled >= 0.0) begin
      settled = settled - request_edge;
      note_switch_settle(settled);
    end
    check_settle(problems, settled, SETTLE_LIMIT);
    settle_part = settle_text(settled, SETTLE_LIMIT, "accepted write");
    check_mode(target, problems);
    current_mode = target;

    report($sformatf("%s->%s retried after rst_core_n, %0d refused, accepted %.3f ns after the release at %s",
                     source_name(source), source_name(target), refusals, request_edge - release_time,
                     release_phases),
           settle_part, problems);
  endtask

  // Two MODE writes, the second spacing after the first. Inside the
  // settling window the second is refused and clk_core stays on the first
  // write's source; after it the second switches back.
  task automatic double_write_case(input real spacing, input real phase_wb, input real phase_nb);
    int    source;
    int    target;
    int    final_source;
    int    cycles;
    bit    error;
    bit    held_off;
    real   first_edge;
    real   second_edge;
    real   settled;
    real   first_settled;
    string problems;
    string settle_part;
    string outcome;

    source = current_mode;
    target = 1 - source;
    held_off = (spacing <= MODE_HOLD_OFF);
    outcome = "accepted";
    if (held_off) begin
      outcome = "refused";
    end
    final_source = held_off ? target : source;
    problems = "";
    first_edge = next_reg_rise($realtime + 400.0);
    align_source(WB, first_edge, phase_wb);
    align_source(NB, first_edge, phase_nb);
    start_case();
    wait_until(first_edge - REG_PERIOD / 2.0 - 1.0);
    if (align_pending[WB] || align_pending[NB]) begin
      add_problem(problems, "phase not reached");
    end
    if (running_from(source, first_edge - 150.0, $realtime) < 0.0) begin
      add_problem(problems, "not on old source before request");
    end

    quick_write(first_edge, target, error, cycles);
    check_write_answer(error, cycles, problems);
    second_edge = first_edge + spacing;
    quick_write(second_edge, source, error, cycles);
    if (held_off) begin
      check_refused_answer(error, cycles, problems);
    end else begin
      check_write_answer(error, cycles, problems);
    end

    // the first switch, then the second where it is accepted
    if (held_off) begin
      wait_until(first_edge + OBSERVE_LENGTH);
      settled = running_from(target, first_edge, $realtime);
      settled = (settled < 0.0) ? settled : settled - first_edge;
      settle_part = settle_text(settled, SETTLE_LIMIT, "first write");
    end else begin
      wait_until(second_edge + OBSERVE_LENGTH);
      first_settled = running_from(target, first_edge, second_edge);
      if (first_settled < 0.0 || first_settled - first_edge > SETTLE_LIMIT) begin
        add_problem(problems, "first switch not settled before the second write");
      end
      settled = running_from(source, second_edge, $realtime);
      settled = (settled < 0.0) ? settled : settled - second_edge;
      settle_part = settle_text(settled, SETTLE_LIMIT, "second write");
    end
    if (settled >= 0.0) begin
      note_switch_settle(settled);
    end
    check_settle(problems, settled, SETTLE_LIMIT);
    check_mode(final_source, problems);
    current_mode = final_source;

    report($sformatf("%s->%s then %s->%s %.0f ns later, %s, first rises wb +%.3f nb +%.3f ns after the first write",
                     source_name(source), source_name(target), source_name(target), source_name(source), spacing,
                     outcome, phase_wb, phase_nb),
           settle_part, problems);
  endtask

  // A MODE write of the other source requested once rst_reg_n is seen and
  // held across its release. Nothing answers or switches in the reset, and
  // the first transfer that the port takes after the release switches.
  task automatic register_reset_held_case(input real phase_wb, input real phase_nb);
    int    source;
    int    target;
    bit    answered;
    bit    error;
    real   assert_time;
    real   release_time;
    real   request_edge;
    real   accepted_edge;
    real   expected_edge;
    real   settled;
    string problems;
    string settle_part;

    source = current_mode;
    target = 1 - source;
    problems = "";
    assert_time = next_reg_rise($realtime + 400.0) - 20.0;
    release_time = assert_time + RESET_LENGTH + 10.0;
    request_edge = assert_time + 20.0 + 2.0 * REG_PERIOD;
    expected_edge = next_reg_rise(release_time) + 2.0 * REG_PERIOD;
    align_source(WB, assert_time, phase_wb);
    align_source(NB, assert_time, phase_nb);
    start_case();
    wait_until(assert_time);
    assert_resets(REG_RESET);

    // request from the third edge of the reset until answered
    wait_until(request_edge - REG_PERIOD / 2.0);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = 16'h0001;
    reg_wdata = 32'(target);
    answered  = 1'b0;
    error     = 1'b1;
    accepted_edge = -1.0;
    fork
      begin
        wait_until(release_time);
        release_resets();
      end
      begin
        for (int k = 0; k < 12 && !answered; k++) begin
          #(REG_PERIOD);
          if (reg_ack === 1'b1 || reg_err === 1'b1) begin
            answered = 1'b1;
            error = (reg_ack !== 1'b1);
            accepted_edge = $realtime - REG_PERIOD / 2.0;
          end
        end
        reg_req   = 1'b0;
        reg_write = 1'b0;
      end
    join
    if (!answered || error || accepted_edge - expected_edge > 0.001 || expected_edge - accepted_edge > 0.001) begin
      add_problem(problems, $sformatf("held write answered=%0b error=%0b at %.3f ns, expected reg_ack at %.3f ns",
                                      answered, error, accepted_edge, expected_edge));
    end

    // the old source up to the answered edge, then the new one
    settled = running_from(source, assert_time - 100.0, (accepted_edge > 0.0) ? accepted_edge : $realtime);
    if (settled < 0.0 || settled > assert_time) begin
      add_problem(problems, "clk_core left the old source before the answered write");
    end
    wait_until(((accepted_edge > 0.0) ? accepted_edge : $realtime) + OBSERVE_LENGTH);
    settled = running_from(target, accepted_edge, $realtime);
    if (settled >= 0.0) begin
      settled = settled - accepted_edge;
      note_switch_settle(settled);
    end
    check_settle(problems, settled, SETTLE_LIMIT);
    settle_part = settle_text(settled, SETTLE_LIMIT, "answered write");
    check_mode(target, problems);
    current_mode = target;

    report($sformatf("%s->%s requested in rst_reg_n and held across its release, answered %.3f ns after the release, assert at %s",
                     source_name(source), source_name(target), accepted_edge - release_time, assert_phases),
           settle_part, problems);
  endtask

  // rst_reg_n asserted lead ns ahead of the request edge of a MODE write,
  // which is accepted because the register side sees the reset one edge
  // later. A MODE write back at the second edge meets that side in reset
  // and is neither answered nor taken.
  task automatic register_reset_write_case(input real lead, input real phase_wb, input real phase_nb);
    int    source;
    int    target;
    int    cycles;
    bit    error;
    real   first_edge;
    real   assert_time;
    real   settled;
    string problems;
    string settle_part;

    source = current_mode;
    target = 1 - source;
    problems = "";
    first_edge = next_reg_rise($realtime + 400.0);
    assert_time = first_edge - lead;
    align_source(WB, first_edge, phase_wb);
    align_source(NB, first_edge, phase_nb);
    start_case();
    wait_until(first_edge - REG_PERIOD / 2.0 - 1.0);
    if (running_from(source, first_edge - 150.0, $realtime) < 0.0) begin
      add_problem(problems, "not on old source before request");
    end
    fork
      begin
        wait_until(assert_time);
        assert_resets(REG_RESET);
        wait_until(assert_time + RESET_LENGTH);
        release_resets();
      end
      begin
        quick_write(first_edge, target, error, cycles);
        check_write_answer(error, cycles, problems);
        wait_until(first_edge + 1.5 * REG_PERIOD);
        reg_req   = 1'b1;
        reg_write = 1'b1;
        reg_addr  = 16'h0001;
        reg_wdata = 32'(source);
        repeat (3) begin
          #(REG_PERIOD);
          if (reg_ack !== 1'b0 || reg_err !== 1'b0) begin
            add_problem(problems, "answer in rst_reg_n");
          end
        end
        reg_req   = 1'b0;
        reg_write = 1'b0;
      end
    join

    wait_until(first_edge + OBSERVE_LENGTH);
    settled = running_from(target, first_edge, $realtime);
    if (settled >= 0.0) begin
      settled = settled - first_edge;
      note_switch_settle(settled);
    end
    check_settle(problems, settled, SETTLE_LIMIT);
    settle_part = settle_text(settled, SETTLE_LIMIT, "first write");
    check_mode(target, problems);
    current_mode = target;

    report($sformatf("%s->%s with rst_reg_n %.1f ns ahead, then %s->%s at the second edge in rst_reg_n, first rises wb +%.3f nb +%.3f ns after write",
                     source_name(source), source_name(target), lead, source_name(target), source_name(source),
                     phase_wb, phase_nb),
           settle_part, problems);
  endtask

  // The other source stopped with its gate on across a core reset, MODE
  // then written with its own value at every edge that the handshake
  // allows from the first edge after the release. From func_n clk_nb
  // stops and both resets select func_w. From func_w clk_wb stops, MODE
  // moves to func_n, and rst_core_n alone follows.
  task automatic stopped_retry_case(input int level, input real phase_wb, input real phase_nb);
    case_plan plan;
    int    stopped;
    int    target;
    int    refusals;
    int    cycles;
    bit    error;
    bit    accepted;
    real   assert_time;
    real   release_time;
    real   request_edge;
    real   settled;
    real   continued;
    real   limit;
    real   first_edge;
    logic [31:0] data;
    string problems;
    string settle_part;

    stopped = current_mode;
    target = 1 - stopped;
    problems = "";
    start_case();
    hold[stopped] = level;
    wait_until($realtime + 150.0);
    if (stopped == WB) begin
      register_access(next_reg_rise($realtime + REG_PERIOD), 1'b1, 16'h0001, 32'(NB), data, error, cycles);
      check_write_answer(error, cycles, problems);
      wait_until($realtime + OBSERVE_LENGTH);
      if (running_from(NB, $realtime - 200.0, $realtime) < 0.0) begin
        add_problem(problems, "not on clk_nb before the reset");
      end
    end
    release_time = $realtime + 600.0;
    assert_time = release_time - RESET_LENGTH;
    align_source(target, release_time, -((target == WB) ? phase_wb : phase_nb));
    wait_until(assert_time);
    assert_resets((stopped == NB) ? BOTH_RESETS : CORE_RESET);
    wait_until(release_time);
    release_resets();

    // Under both resets the port takes its first transfer at the third edge
    refusals = 0;
    accepted = 1'b0;
    request_edge = next_reg_rise(release_time + 0.001) + ((stopped == NB) ? 2.0 * REG_PERIOD : 0.0);
    while (!accepted && request_edge - release_time <= RETRY_LIMIT + 2.0 * REG_PERIOD) begin
      quick_write(request_edge, target, error, cycles);
      if (cycles != 1) begin
        add_problem(problems, $sformatf("answer in cycle %0d", cycles + 1));
      end
      if (error) begin
        refusals++;
        request_edge = request_edge + 2.0 * REG_PERIOD;
      end else begin
        accepted = 1'b1;
      end
    end
    if (refusals < 1) begin
      add_problem(problems, "write in the first cycle after the release accepted");
    end
    if (!accepted) begin
      add_problem(problems, "never accepted");
    end else if (request_edge - release_time > RETRY_LIMIT) begin
      add_problem(problems, $sformatf("accepted %.3f ns after the release", request_edge - release_time));
    end

    // restart from the new side's stop detection, then the stopped source
    // comes back and must not reach clk_core
    wait_until(request_edge + OBSERVE_LENGTH);
    limit = STOPPED_RESTART_CYCLES * ((target == WB) ? wb_period : NB_PERIOD);
    settled = running_from(target, release_time, $realtime);
    restart_source(stopped, first_edge);
    #(RESTART_LENGTH);
    continued = running_from(target, release_time, $realtime);
    if (settled >= 0.0 && (continued < 0.0 || continued - settled > 0.001)) begin
      add_problem(problems, "lost selected source on restart of the other");
    end
    if (settled >= 0.0) begin
      settled = settled - release_time;
    end
    check_settle(problems, settled, limit);
    settle_part = settle_text(settled, limit, "release");
    check_mode(target, problems);
    current_mode = target;

    report($sformatf("%s %s with its gate on through %s, MODE %0d retried, %0d refused, accepted %.3f ns after the release at %s",
                     clock_name(stopped), condition_name(level), reset_name((stopped == NB) ? BOTH_RESETS : CORE_RESET),
                     target, refusals, request_edge - release_time, release_phases),
           settle_part, problems);
  endtask

  // Both sources stopped in func_n, clk_wb first and long enough for the
  // clk_nb side to take it as stopped, so that side's flops keep the
  // force on clk_wb once clk_nb stops too. clk_wb then resumes, both
  // resets return MODE to 0, and MODE 0 is written at every second edge
  // from the first clk_reg edge after the release. clk_core must restart
  // on clk_wb, and stay there when clk_nb restarts.
  task automatic both_stopped_reset_case(input int wb_level, input int nb_level, input real wb_lead,
                                         input real nb_lead, input real resume_lead, input real phase_wb);
    int    refusals;
    int    cycles;
    int    accepted_index;
    bit    error;
    bit    accepted;
    real   case_start;
    real   wb_stop;
    real   nb_stop;
    real   resume_time;
    real   assert_time;
    real   release_time;
    real   first_request;
    real   request_edge;
    real   taken_edge;
    real   settled;
    real   continued;
    real   limit;
    real   first_edge;
    string problems;
    string settle_part;
    string outcome;

    problems = "";
    start_case();
    case_start = $realtime;

    // clk_wb stops, clk_core stays on clk_nb
    hold[WB] = wb_level;
    wait_until($realtime + wb_period + ALIGN_STEP + EDGE_MATCH);
    wb_stop = last_edge(WB);
    wait_until(wb_stop + wb_lead);
    if (source_clock[WB] !== (wb_level == STOPPED_HIGH) || last_edge(WB) != wb_stop) begin
      add_problem(problems, "clk_wb not stopped as set");
    end
    settled = running_from(NB, case_start, $realtime);
    if (settled < 0.0 || settled > case_start + NB_PERIOD + ALIGN_STEP + EDGE_MATCH) begin
      add_problem(problems, "clk_core left clk_nb when clk_wb stopped");
    end

    // clk_nb stops, then clk_wb resumes with MODE still 1
    hold[NB] = nb_level;
    wait_until($realtime + NB_PERIOD + ALIGN_STEP + EDGE_MATCH);
    nb_stop = last_edge(NB);
    wait_until(nb_stop + nb_lead);
    restart_source(WB, resume_time);
    release_time = resume_time + resume_lead + RESET_LENGTH;
    assert_time = release_time - RESET_LENGTH;
    align_source(WB, release_time, -phase_wb);

    // both resets with clk_wb running
    wait_until(assert_time);
    if (source_clock[NB] !== (nb_level == STOPPED_HIGH) || last_edge(NB) != nb_stop) begin
      add_problem(problems, "clk_nb not stopped as set");
    end
    if (edges_between(nb_stop + EDGE_MATCH, $realtime) != 0) begin
      add_problem(problems, $sformatf("clk_core moved in func_n with clk_nb stopped, %0d edges",
                                      edges_between(nb_stop + EDGE_MATCH, $realtime)));
    end
    assert_resets(BOTH_RESETS);
    wait_until(release_time);
    if (align_pending[WB]) begin
      add_problem(problems, "phase not reached");
    end
    release_resets();

    // The request is held from the first edge, so the edge that took it
    // follows from the cycle of its answer.
    refusals = 0;
    accepted = 1'b0;
    first_request = next_reg_rise(release_time + 0.001);
    request_edge = first_request;
    taken_edge = first_request;
    while (!accepted && request_edge - first_request <= 8.0 * REG_PERIOD) begin
      quick_write(request_edge, WB, error, cycles);
      taken_edge = request_edge + (cycles - 1) * REG_PERIOD;
      if (error) begin
        refusals++;
        request_edge = taken_edge + 2.0 * REG_PERIOD;
      end else begin
        accepted = 1'b1;
      end
    end
    accepted_index = $rtoi((taken_edge - first_request) / REG_PERIOD + 0.5) + 1;
    if (!accepted) begin
      add_problem(problems, $sformatf("never accepted, last answer to the request at edge %0d", accepted_index));
    end else if (accepted_index > ACCEPT_EDGE || taken_edge - release_time > ACCEPT_LIMIT + 0.001) begin
      add_problem(problems, $sformatf("accepted at edge %0d, %.3f ns after the release", accepted_index,
                                      taken_edge - release_time));
    end

    // restart on clk_wb from the release, MODE 0
    wait_until(((taken_edge > release_time + OBSERVE_LENGTH) ? taken_edge : release_time + OBSERVE_LENGTH)
               + REG_PERIOD);
    limit = STOPPED_RESTART_CYCLES * wb_period;
    settled = running_from(WB, release_time, $realtime);
    if (settled < 0.0) begin
      add_problem(problems, $sformatf("clk_core not on clk_wb, %0d edges in %.0f ns after the release",
                                      edges_between(release_time, $realtime), $realtime - release_time));
    end
    check_mode(WB, problems);

    // clk_nb restarts and must not move clk_core
    restart_source(NB, first_edge);
    #(RESTART_LENGTH);
    continued = running_from(WB, release_time, $realtime);
    if (settled >= 0.0 && (continued < 0.0 || continued - settled > 0.001)) begin
      add_problem(problems, "lost clk_wb on restart of clk_nb");
    end
    if (settled >= 0.0) begin
      settled = settled - release_time;
    end
    check_settle(problems, settled, limit);
    settle_part = settle_text(settled, limit, "release");
    current_mode = WB;

    outcome = accepted ? $sformatf("accepted at edge %0d, %.3f ns after the release", accepted_index,
                                   taken_edge - release_time)
                       : "never accepted";
    report($sformatf("func_n, wb %s, nb %s %.3f ns later, wb resumed %.3f ns later, both resets %.3f ns later, MODE 0 retried from the first edge, %0d refused, %s at %s",
                     condition_name(wb_level), condition_name(nb_level), nb_stop - wb_stop, resume_time - nb_stop,
                     assert_time - resume_time, refusals, outcome, release_phases),
           settle_part, problems);
  endtask

  // A switch whose old source stops stop_delay after the write, inside the
  // switch, so that the new side waits for its stop detection. The write
  // back is refused at the second edge and retried at the fourth, or made
  // at the third. clk_core stops on the stopped old source and follows it
  // when it restarts.
  task automatic stopping_double_write_case(input int level, input real stop_delay, input bit at_third,
                                            input real phase_wb, input real phase_nb);
    int    source;
    int    target;
    int    cycles;
    bit    error;
    real   first_edge;
    real   second_edge;
    real   restart_edge;
    real   first_settled;
    real   settled;
    string problems;
    string settle_part;
    string outcome;

    source = current_mode;
    target = 1 - source;
    problems = "";
    outcome = "refused at the second edge and taken at the fourth";
    if (at_third) begin
      outcome = "at the third edge";
    end
    first_edge = next_reg_rise($realtime + 400.0);
    align_source(WB, first_edge, phase_wb);
    align_source(NB, first_edge, phase_nb);
    start_case();
    wait_until(first_edge - REG_PERIOD / 2.0 - 1.0);
    if (align_pending[WB] || align_pending[NB]) begin
      add_problem(problems, "phase not reached");
    end
    if (running_from(source, first_edge - 150.0, $realtime) < 0.0) begin
      add_problem(problems, "not on old source before request");
    end
    fork
      begin
        quick_write(first_edge, target, error, cycles);
        check_write_answer(error, cycles, problems);
      end
      begin
        wait_until(first_edge + stop_delay);
        hold[source] = level;
      end
    join

    // the write back, refused at the second edge or taken at the third
    if (at_third) begin
      second_edge = first_edge + 3.0 * REG_PERIOD;
    end else begin
      second_edge = first_edge + 2.0 * REG_PERIOD;
      quick_write(second_edge, source, error, cycles);
      check_refused_answer(error, cycles, problems);
      second_edge = first_edge + 4.0 * REG_PERIOD;
    end
    quick_write(second_edge, source, error, cycles);
    check_write_answer(error, cycles, problems);

    // the first switch settled before the write back was taken
    first_settled = running_from(target, first_edge, second_edge);
    if (first_settled >= 0.0) begin
      first_settled = first_settled - first_edge;
      note_stopping_settle(first_settled);
    end
    if (first_settled < 0.0) begin
      add_problem(problems, "first switch not settled before the write back");
    end

    // clk_core still, then the old source restarts and reaches it
    wait_until(second_edge + 150.0);
    if (edges_between(second_edge + 100.0, $realtime) != 0) begin
      add_problem(problems, "clk_core runs while its source is stopped");
    end
    restart_source(source, restart_edge);
    wait_until(restart_edge + OBSERVE_LENGTH);
    settled = running_from(source, restart_edge - source_period[source], $realtime);
    if (settled >= 0.0) begin
      settled = settled - restart_edge;
    end
    check_settle(problems, settled, RESTART_LIMIT);
    settle_part = {settle_text(first_settled, 3.0 * REG_PERIOD, "first write"), ", ",
                   settle_text(settled, RESTART_LIMIT, "source restart")};
    check_mode(source, problems);
    current_mode = source;

    report($sformatf("%s->%s, %s %s %.3f ns after the write, %s->%s %s, first rises wb +%.3f nb +%.3f ns after the first write",
                     source_name(source), source_name(target), clock_name(source), condition_name(level), stop_delay,
                     source_name(target), source_name(source), outcome, phase_wb, phase_nb),
           settle_part, problems);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    real phase_wb;
    real phase_nb;
    real period_wb;
    real period_nb;
    real selected_period;
    real other_period;
    real near_selected [6];
    real near_other [6];
    real delays [6];
    case_plan plan;
    string problems;
    string settle_part;
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    case_number = 0;
    spread_index = 0;
    overall_shortest = 1.0e9;
    worst_settle = -1.0;
    worst_stopping_settle = -1.0;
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
    last_core_edge = $realtime;
    measuring = 1'b1;
    current_mode = WB;
    plan = new_plan();
    plan.reset = CORE_RELEASE;
    plan.release_time = $realtime;
    plan.observe_length = 600.0;
    run_case(plan, problems, settle_part);
    report("both resets from power-up, clk_core from clk_wb, MODE 0", settle_part, problems);

    // mode switches at eight phases, both directions alternating
    for (int condition = RUNNING; condition <= STOPPED_LOW; condition++) begin
      for (int p = 0; p < 10; p++) begin
        for (int direction = 0; direction < 2; direction++) begin
          if (p < 8) begin
            period_wb = wb_period;
            period_nb = NB_PERIOD;
            if (direction == 0) begin
              phase_wb = p * wb_period / 8.0 + 0.05 + 0.11 * condition;
              phase_nb = ((5 * p + 2 * condition) % 8) * NB_PERIOD / 8.0 + 0.37;
            end else begin
              phase_wb = ((3 * p + condition + 1) % 8) * wb_period / 8.0 + 0.21;
              phase_nb = p * NB_PERIOD / 8.0 + 0.13 + 0.07 * condition;
            end
          end else begin
            // clk_wb only slower, since its half period is the limit
            period_wb = wb_period * (1.0 + 0.0005 * ($urandom % 5));
            period_nb = NB_PERIOD * (1.0 + 0.001 * (real'($urandom % 7) - 3.0));
            phase_wb = ($urandom % $rtoi(wb_period * 1000.0 + 0.5)) / 1000.0;
            phase_nb = ($urandom % 10416) / 1000.0;
          end
          switch_case(condition, phase_wb, phase_nb, period_wb, period_nb);
        end
      end
    end

    // core reset asserted at eight phases of each source, register reset alone
    for (int source = WB; source <= NB; source++) begin
      if (current_mode != source) begin
        switch_case(RUNNING, 1.0, 2.0, wb_period, NB_PERIOD);
      end
      for (int p = 0; p < 8; p++) begin
        reset_at_phase(CORE_RESET, (source == WB) ? (0.1 + p * wb_period / 8.0) : (0.1 + p * NB_PERIOD / 8.0),
                       ((3 * p + 1) % 8) * 1.37);
      end
      reset_at_phase(REG_RESET, 2.3, 0.0);
    end

    // both resets from func_n return clk_core to clk_wb
    reset_at_phase(BOTH_RESETS, 4.4, 3.1);

    // clk_nb at sixteen phases against clk_wb, both directions
    for (int k = 0; k < 16; k++) begin
      for (int direction = 0; direction < 2; direction++) begin
        phase_wb = 0.3 + ((5 * k + 3 * direction) % 8) * wb_period / 8.0;
        phase_nb = phase_wb + k * NB_PERIOD / 16.0 + 0.013;
        if (phase_nb >= NB_PERIOD) begin
          phase_nb = phase_nb - NB_PERIOD;
        end
        switch_case(RUNNING, phase_wb, phase_nb, wb_period, NB_PERIOD);
      end
    end

    // core reset released at phases of both sources, then near their edges
    for (int source = WB; source <= NB; source++) begin
      ensure_mode(source);
      for (int p = 0; p < 8; p++) begin
        release_at_phases(p * wb_period / 8.0 + 0.03, ((3 * p + 1) % 8) * NB_PERIOD / 8.0 + 0.07,
                          ((5 * p + 2) % 8) * 1.13);
      end
      selected_period = (source == WB) ? wb_period : NB_PERIOD;
      other_period = (source == WB) ? NB_PERIOD : wb_period;
      near_selected = '{NEAR_EDGE, selected_period - NEAR_EDGE, selected_period / 2.0 - NEAR_EDGE,
                        selected_period / 2.0 + NEAR_EDGE, 0.3 * selected_period, 0.7 * selected_period};
      near_other = '{0.37 * other_period, 0.61 * other_period, 0.2 * other_period, 0.8 * other_period,
                     NEAR_EDGE, other_period - NEAR_EDGE};
      for (int n = 0; n < 6; n++) begin
        if (source == WB) begin
          release_at_phases(near_selected[n], near_other[n], 0.0);
        end else begin
          release_at_phases(near_other[n], near_selected[n], 0.0);
        end
      end
    end

    // core reset asserted inside a switch
    delays = '{4.0, 12.0, 20.0, 28.0, 36.0, 44.0};
    for (int d = 0; d < 6; d++) begin
      for (int direction = 0; direction < 2; direction++) begin
        switch_reset_case(RUNNING, delays[d], spread_phase(WB), spread_phase(NB), d * 1.9);
        spread_index++;
      end
    end
    for (int condition = STOPPED_HIGH; condition <= STOPPED_LOW; condition++) begin
      for (int d = 0; d < 2; d++) begin
        for (int direction = 0; direction < 2; direction++) begin
          switch_reset_case(condition, 10.0 + 20.0 * d, spread_phase(WB), spread_phase(NB), 2.7 * d);
          spread_index++;
        end
      end
    end

    // each source stopped high and low across a core reset
    for (int selected = WB; selected <= NB; selected++) begin
      for (int stopped = WB; stopped <= NB; stopped++) begin
        for (int level = STOPPED_HIGH; level <= STOPPED_LOW; level++) begin
          ensure_mode(selected);
          stopped_reset_case(stopped, level, HELD_RESTART, 1.1 * level);
          if (stopped == selected) begin
            ensure_mode(selected);
            stopped_reset_case(stopped, level, HELD_SWITCH, 2.3 * level);
          end
          ensure_mode(selected);
          stopped_reset_case(stopped, level, DURING_RESET, 0.7 * level);
        end
      end
    end


    // MODE interlock: writes in rst_core_n, just after its release and
    // just after an accepted write, at spread phases, in both modes
    for (int source = WB; source <= NB; source++) begin
      ensure_mode(source);
      for (int p = 0; p < 4; p++) begin
        refused_reset_case(1'b0, 150.0 + 0.7 + 50.0 * (p % 2), RESET_LENGTH + 100.0 * (p % 2) + 1.3 * p,
                           spread_phase(WB), spread_phase(NB));
        spread_index++;
        refused_reset_case(1'b0, 190.0 + 2.9 * p, 400.0, spread_phase(WB), spread_phase(NB));
        spread_index++;
        refused_reset_case(1'b1, 0.9 + 12.1 * p, RESET_LENGTH + 3.1 * p, spread_phase(WB), spread_phase(NB));
        spread_index++;
        refused_reset_case(1'b1, 50.6 + 12.1 * p, RESET_LENGTH + 1.7 * p, spread_phase(WB), spread_phase(NB));
        spread_index++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      early_reset_write_case(CORE_RESET, 0.9 + 11.3 * p, spread_phase(WB), spread_phase(NB));
      spread_index++;
    end

    // the second edge after the assertion is still accepted, the third is
    // refused here, since the reset reaches the clk_reg synchronizer at once
    for (int source = WB; source <= NB; source++) begin
      ensure_mode(source);
      for (int p = 0; p < 2; p++) begin
        early_reset_write_case(CORE_RESET, 50.0 + 0.9 + 23.7 * p, spread_phase(WB), spread_phase(NB));
        spread_index++;
        refused_reset_case(1'b0, 100.0 + 0.9 + 23.7 * p, RESET_LENGTH + 1.3 * p, spread_phase(WB), spread_phase(NB));
        spread_index++;
      end
    end

    // both resets with a write at the first edge: reg_ack, then MODE 0
    for (int source = WB; source <= NB; source++) begin
      for (int p = 0; p < 2; p++) begin
        ensure_mode(source);
        early_reset_write_case(BOTH_RESETS, 0.9 + 31.3 * p, spread_phase(WB), spread_phase(NB));
        spread_index++;
      end
    end

    // rst_reg_n: a write request held across it, and one just before it
    // followed by a write at the second edge
    for (int p = 0; p < 4; p++) begin
      register_reset_held_case(spread_phase(WB), spread_phase(NB));
      spread_index++;
      register_reset_write_case(10.0 + 10.0 * p, spread_phase(WB), spread_phase(NB));
      spread_index++;
    end

    // retries after a reset with the other source stopped with its gate on
    for (int source = WB; source <= NB; source++) begin
      for (int level = STOPPED_HIGH; level <= STOPPED_LOW; level++) begin
        for (int p = 0; p < 2; p++) begin
          ensure_mode(1 - source);
          stopped_retry_case(level, spread_phase(WB), spread_phase(NB));
          spread_index++;
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      retry_after_release_case(spread_phase(WB), spread_phase(NB), 1.9 * p);
      spread_index++;
    end
    for (int p = 0; p < 8; p++) begin
      for (int direction = 0; direction < 2; direction++) begin
        double_write_case(MODE_HOLD_OFF, spread_phase(WB) + 0.41 * direction,
                          spread_phase(NB) + 0.53 * direction);
        spread_index++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int direction = 0; direction < 2; direction++) begin
        ensure_mode((direction == 0) ? WB : NB);
        double_write_case(MODE_HOLD_OFF + REG_PERIOD, spread_phase(WB) + 0.41 * direction,
                          spread_phase(NB) + 0.53 * direction);
        spread_index++;
      end
    end

    // write back after a switch whose old source stops inside it, at the
    // second and third edge, both directions and levels
    for (int source = WB; source <= NB; source++) begin
      for (int level = STOPPED_HIGH; level <= STOPPED_LOW; level++) begin
        for (int p = 0; p < 4; p++) begin
          ensure_mode(source);
          stopping_double_write_case(level, 0.1 + 0.6 * p * ((source == WB) ? wb_period : NB_PERIOD),
                                     p % 2, spread_phase(WB), spread_phase(NB));
          spread_index++;
        end
      end
    end

    // both sources stopped in func_n, clk_wb first, then both resets with
    // clk_wb running, at the shortest, longest and mixed gaps
    for (int wb_level = STOPPED_HIGH; wb_level <= STOPPED_LOW; wb_level++) begin
      for (int nb_level = STOPPED_HIGH; nb_level <= STOPPED_LOW; nb_level++) begin
        for (int p = 0; p < 3; p++) begin
          phase_wb = ((3 * p + 2 * wb_level + nb_level) % 8) * wb_period / 8.0 + 0.17;
          ensure_mode(NB);
          case (p)
            0:       both_stopped_reset_case(wb_level, nb_level, 200.3, 200.1, 200.2, phase_wb);
            1:       both_stopped_reset_case(wb_level, nb_level, 588.7, 588.1, 590.3, phase_wb);
            default: both_stopped_reset_case(wb_level, nb_level, 241.9 + 97.3 * wb_level, 517.3 - 61.1 * nb_level,
                                             377.1 + 23.9 * (wb_level + nb_level), phase_wb);
          endcase
        end
      end
    end

    $display("mode switch at %.3f ns: %0d of %0d cases passed, shortest phase %s ns of %.3f, worst settle %s ns of %.1f, %s ns with the old source stopping inside the switch",
             wb_period, passed, case_number, phase_value(overall_shortest), minimum_phase, settle_value(worst_settle),
             SETTLE_LIMIT, settle_value(worst_stopping_settle));
    if (failed != 0) begin
      $fatal(1, "mode switch failures");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e6);
    $display("mode switch at %.3f ns: time-out after %0d cases", wb_period, case_number);
    $fatal(1, "time-out");
  end

endmodule
