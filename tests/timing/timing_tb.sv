// ======================================================================
// timing_tb.sv
// Timed clock mux, reset and MODE races of the routed top
// ======================================================================

`timescale 1ns/1ps

// Internal probes: the mux output pins of the core and the output bank,
// the context table macro and the two inputs of the gate combiner
`ifndef CORE_MUX_PIN
`define CORE_MUX_PIN dut.\u_clock_mux.u_test_core.u_mux .X
`endif
`ifndef BANK_MUX_PIN
`define BANK_MUX_PIN dut.\u_clock_mux.u_test_bank.u_mux .X
`endif
`ifndef COMBINER
`define COMBINER dut.\u_clock_mux.u_combine.u_or
`endif
`ifndef TABLE_MACRO
`define TABLE_MACRO dut.\u_context_table.u_sram.u_macro
`endif
`define TABLE_MEMORY `TABLE_MACRO .i_SRAM_1P_behavioral_bm_bist.memory

module timing_tb;

  // limits from the specification
  localparam real SETTLE_LIMIT   = 62.5;
  localparam real RESTART_LIMIT  = 40.0;
  localparam real STOPPED_LIMIT  = 115.0;
  localparam real RESET_LENGTH   = 200.0;
  localparam real RULE_SPACING   = 200.0;
  localparam real RETRY_LIMIT    = 400.0;
  localparam real NB_PERIOD      = 10.416;
  localparam real REG_PERIOD     = 50.0;

  // bench settings
  localparam real REG_OFFSET     = 3.3;
  localparam real ALIGN_STEP     = 1.0;
  localparam real TOLERANCE      = 0.001;
  localparam real OBSERVE_LENGTH = 400.0;
  localparam real STOP_LEAD      = 150.0;
  localparam int  WB             = 0;
  localparam int  NB             = 1;
  localparam int  RUNNING        = 0;
  localparam int  STOPPED_HIGH   = 1;
  localparam int  STOPPED_LOW    = 2;
  localparam int  PROBES         = 6;
  localparam int  BANK_PROBES    = 21;
  localparam int  ALL_PROBES     = PROBES + BANK_PROBES;

  // clk_wb period of the speed grade under test (+period_ns), 6.667 ns
  // unless given. A source is high for half its period rounded down to
  // the 1 ps grid, so a 6.667 ns clk_wb runs 3.333 ns high and 3.334 ns
  // low, and no clk_core phase may be shorter than that high phase.
  function automatic real period_argument();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 6.667;
    end
    return period;
  endfunction

  function automatic real high_phase(input real period);
    return $floor(period * 500.0 + 0.001) / 1000.0;
  endfunction

  real wb_period     = period_argument();
  real minimum_phase = high_phase(wb_period);

  // clk_bank limit, the same as clk_core's. +bank_phase_ns can only
  // raise it, so that a run can show the bank check failing.
  function automatic real bank_limit_argument();
    real limit;
    if (!$value$plusargs("bank_phase_ns=%f", limit) || limit < minimum_phase) begin
      limit = minimum_phase;
    end
    return limit;
  endfunction

  real bank_minimum_phase = bank_limit_argument();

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

  string corner;

  // ====================================================================
  // Clocks
  // ====================================================================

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

  // clk_scan runs in shift only, and every case here is functional. A
  // toggling scan input would also lend its own arc delay to the test
  // mux's output edges, since the simulator takes the arc of the input
  // that changed last.
  initial begin
    clk_scan = 1'b0;
  end

  function automatic real next_reg_rise(input real after);
    return REG_OFFSET + REG_PERIOD * $ceil((after - REG_OFFSET) / REG_PERIOD);
  endfunction

  // Each source rises on its own grid and stops at the next edge that
  // reaches the held level. An alignment only lengthens low phases, by at
  // most ALIGN_STEP a cycle, so a source never looks stopped or short.
  logic source_clock [2];
  real  source_period [2];
  real  last_rise [2];
  real  last_fall [2];
  int   hold [2];
  bit   align_pending [2];
  real  align_reference [2];
  real  rise_log [2][$];
  bit   logging;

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
      if (logging) begin
        rise_log[s].push_back($realtime);
      end
      source_clock[s] = 1'b1;
      if (hold[s] == STOPPED_HIGH) begin
        wait (hold[s] == RUNNING);
      end
      #(high_phase(source_period[s]));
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
    logging = 1'b0;
    fork
      run_source(WB, 1.7);
      run_source(NB, 4.1);
    join_none
  end

  // Rising edges of source s on reference + phase + n * period
  task automatic align_source(input int s, input real reference, input real phase);
    align_reference[s] = reference + phase;
    align_pending[s] = 1'b1;
  endtask

  // Rise of source s at or after a time, on its aligned grid
  function automatic real grid_rise(input int s, input real reference, input real phase, input real after);
    return reference + phase + source_period[s] * $ceil((after - reference - phase) / source_period[s]);
  endfunction

  // A held source resumes with its first rise at rise_time
  task automatic resume_source(input int s, input real rise_time);
    real flag_time;
    flag_time = (hold[s] == STOPPED_HIGH) ? rise_time - source_period[s]
                                          : rise_time - source_period[s] + high_phase(source_period[s]);
    #(flag_time - $realtime);
    align_pending[s] = 1'b0;
    hold[s] = RUNNING;
  endtask

  function automatic real last_edge(input int s);
    return (last_rise[s] > last_fall[s]) ? last_rise[s] : last_fall[s];
  endfunction

  function automatic bit stopped_as(input int s, input int level, input real quiet);
    return ($realtime - last_edge(s) >= quiet) && (source_clock[s] === (level == STOPPED_HIGH));
  endfunction

  function automatic string source_phase(input int s);
    if ($realtime - last_edge(s) > source_period[s]) begin
      return (source_clock[s] === 1'b1) ? "stopped high" : "stopped low";
    end
    return $sformatf("+%.3f", $realtime - last_rise[s]);
  endfunction

  function automatic string phases_text();
    return $sformatf("wb %s nb %s", source_phase(WB), source_phase(NB));
  endfunction

  // ====================================================================
  // Clock probes
  // ====================================================================

  // Mux output, the table macro clock pin and the four lane clock pins
  wire [ALL_PROBES-1:0] probe;
  assign probe[0] = `CORE_MUX_PIN;
  assign probe[1] = `TABLE_MACRO .A_CLK;
  assign probe[2] = dut.u_lane0.clk;
  assign probe[3] = dut.u_lane1.clk;
  assign probe[4] = dut.u_lane2.clk;
  assign probe[5] = dut.u_lane3.clk;

  // clk_bank at its test mux output and at one register on each of the
  // 20 leaf nets of the bank branch. The registers are picked from the
  // routed tree, so a tree with other leaf groups needs a new pick.
  assign probe[6]  = `BANK_MUX_PIN;
  assign probe[7]  = dut.\g_lane[0].u_output.m_tdata[17]$_DFFE_PP_ .CLK;
  assign probe[8]  = dut.\g_lane[0].u_output.m_tvalid$_DFF_PN0_ .CLK;
  assign probe[9]  = dut.\g_lane[0].u_output.m_tdata[13]$_DFFE_PP_ .CLK;
  assign probe[10] = dut.\g_lane[0].u_output.m_tdata[15]$_DFFE_PP_ .CLK;
  assign probe[11] = dut.\g_lane[0].u_output.m_tdata[1]$_DFFE_PP_ .CLK;
  assign probe[12] = dut.\g_lane[1].u_output.m_tid[0]$_DFFE_PN0P_ .CLK;
  assign probe[13] = dut.\g_lane[2].u_output.m_tvalid$_DFF_PN0_ .CLK;
  assign probe[14] = dut.\g_lane[3].u_output.m_tvalid$_DFF_PN0_ .CLK;
  assign probe[15] = dut.\g_lane[0].u_output.m_tid[0]$_DFFE_PN0P_ .CLK;
  assign probe[16] = dut.\g_lane[2].u_output.m_tid[3]$_DFFE_PN0P_ .CLK;
  assign probe[17] = dut.\g_lane[0].u_output.m_tdata[3]$_DFFE_PP_ .CLK;
  assign probe[18] = dut.\g_lane[2].u_output.m_tid[4]$_DFFE_PN0P_ .CLK;
  assign probe[19] = dut.\g_lane[0].u_output.m_tid[3]$_DFFE_PN0P_ .CLK;
  assign probe[20] = dut.\g_lane[1].u_output.m_tid[3]$_DFFE_PN0P_ .CLK;
  assign probe[21] = dut.\g_lane[0].u_output.m_tdata[27]$_DFFE_PP_ .CLK;
  assign probe[22] = dut.\g_lane[0].u_output.m_tid[2]$_DFFE_PN0P_ .CLK;
  assign probe[23] = dut.\g_lane[1].u_output.m_tid[2]$_DFFE_PN0P_ .CLK;
  assign probe[24] = dut.\g_lane[0].u_output.m_tid[4]$_DFFE_PN0P_ .CLK;
  assign probe[25] = dut.\g_lane[0].u_output.m_tdata[0]$_DFFE_PP_ .CLK;
  assign probe[26] = dut.\g_lane[2].u_output.m_tdata[19]$_DFFE_PP_ .CLK;

  string probe_name [ALL_PROBES] = '{"mux", "table", "lane0", "lane1", "lane2", "lane3", "bank mux",
                                     "bank0 m_tdata[17]", "bank0 m_tvalid", "bank0 m_tdata[13]",
                                     "bank0 m_tdata[15]", "bank0 m_tdata[1]", "bank1 m_tid[0]",
                                     "bank2 m_tvalid", "bank3 m_tvalid", "bank0 m_tid[0]", "bank2 m_tid[3]",
                                     "bank0 m_tdata[3]", "bank2 m_tid[4]", "bank0 m_tid[3]", "bank1 m_tid[3]",
                                     "bank0 m_tdata[27]", "bank0 m_tid[2]", "bank1 m_tid[2]", "bank0 m_tid[4]",
                                     "bank0 m_tdata[0]", "bank2 m_tdata[19]"};

  real probe_edge [ALL_PROBES];
  real case_high [ALL_PROBES];
  real case_low [ALL_PROBES];
  real case_high_time [ALL_PROBES];
  real case_low_time [ALL_PROBES];
  real steady_high [ALL_PROBES];
  real steady_low [ALL_PROBES];
  real shrink_high [ALL_PROBES];
  real shrink_low [ALL_PROBES];
  int  unknown_edges;
  int  bank_unknown_edges;
  bit  measuring;
  bit  calibrating;

  // A glitch of zero width shows as a phase of 0 ns
  for (genvar p = 0; p < ALL_PROBES; p++) begin : g_probe
    always @(probe[p]) begin
      real width;
      width = $realtime - probe_edge[p];
      if (measuring) begin
        if (probe[p] === 1'b1) begin
          if (width < case_low[p]) begin
            case_low[p] = width;
            case_low_time[p] = $realtime;
          end
          if (calibrating && width < steady_low[p]) begin
            steady_low[p] = width;
          end
        end else if (probe[p] === 1'b0) begin
          if (width < case_high[p]) begin
            case_high[p] = width;
            case_high_time[p] = $realtime;
          end
          if (calibrating && width < steady_high[p]) begin
            steady_high[p] = width;
          end
        end else if (p < PROBES) begin
          unknown_edges++;
        end else begin
          bank_unknown_edges++;
        end
      end
      probe_edge[p] = $realtime;
    end
  end

  // Both gated sources high at once
  wire combiner_a = `COMBINER .A;
  wire combiner_b = `COMBINER .B;
  int  both_open;

  always @(combiner_a or combiner_b) begin
    if (measuring && combiner_a === 1'b1 && combiner_b === 1'b1) begin
      both_open++;
    end
  end

  // Mux output edges, each marked with the source edge it follows
  typedef struct {
    real time_ns;
    bit  rise;
    bit  match_wb;
    bit  match_nb;
  } edge_record;

  edge_record core_log[$];
  real        match_window;

  function automatic bit edge_matches(input int s, input bit rise, input real now);
    real source_edge;
    source_edge = rise ? last_rise[s] : last_fall[s];
    return (now - source_edge >= 0.0) && (now - source_edge <= match_window);
  endfunction

  always @(probe[0]) begin
    edge_record entry;
    if (logging) begin
      entry.time_ns  = $realtime;
      entry.rise     = (probe[0] === 1'b1);
      entry.match_wb = edge_matches(WB, entry.rise, $realtime);
      entry.match_nb = edge_matches(NB, entry.rise, $realtime);
      core_log.push_back(entry);
    end
  end

  function automatic bit entry_matches(input edge_record entry, input int s);
    return (s == WB) ? entry.match_wb : entry.match_nb;
  endfunction

  // First mux output rise from source s after which, up to stop_time,
  // every edge follows s and every rise of s appears. -1 when there is
  // none or fewer than 4 rises follow.
  function automatic real running_from(input int s, input real start_time, input real stop_time);
    real barrier;
    real settled;
    real last_counted;
    int  first;
    int  core_rises;
    int  source_rises;
    bit  seen;

    barrier = -1.0e9;
    last_counted = stop_time - match_window;
    foreach (core_log[i]) begin
      if (core_log[i].time_ns >= start_time && core_log[i].time_ns <= stop_time
          && !entry_matches(core_log[i], s) && core_log[i].time_ns > barrier) begin
        barrier = core_log[i].time_ns;
      end
    end
    for (int r = 0; r < rise_log[s].size(); r++) begin
      if (rise_log[s][r] >= start_time && rise_log[s][r] <= last_counted) begin
        seen = 1'b0;
        foreach (core_log[i]) begin
          if (core_log[i].rise && core_log[i].time_ns >= rise_log[s][r]
              && core_log[i].time_ns - rise_log[s][r] <= match_window) begin
            seen = 1'b1;
          end
        end
        if (!seen && rise_log[s][r] > barrier) begin
          barrier = rise_log[s][r];
        end
      end
    end

    first = -1;
    foreach (core_log[i]) begin
      if (first < 0 && core_log[i].rise && core_log[i].time_ns > barrier
          && core_log[i].time_ns >= start_time && core_log[i].time_ns <= stop_time) begin
        first = i;
      end
    end
    if (first < 0) begin
      return -1.0;
    end
    settled = core_log[first].time_ns;

    core_rises = 0;
    for (int i = first; i < core_log.size(); i++) begin
      if (core_log[i].rise && core_log[i].time_ns <= last_counted) begin
        core_rises++;
      end
    end
    source_rises = 0;
    for (int r = 0; r < rise_log[s].size(); r++) begin
      if (rise_log[s][r] >= settled - match_window && rise_log[s][r] <= last_counted - match_window) begin
        source_rises++;
      end
    end
    if (core_rises < 4 || core_rises < source_rises || core_rises > source_rises + 1) begin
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

  // Longest time without a mux output edge
  function automatic real longest_gap(input real start_time, input real stop_time);
    real previous;
    real gap;
    previous = start_time;
    gap = 0.0;
    foreach (core_log[i]) begin
      if (core_log[i].time_ns > start_time && core_log[i].time_ns <= stop_time) begin
        if (core_log[i].time_ns - previous > gap) begin
          gap = core_log[i].time_ns - previous;
        end
        previous = core_log[i].time_ns;
      end
    end
    if (stop_time - previous > gap) begin
      gap = stop_time - previous;
    end
    return gap;
  endfunction

  // ====================================================================
  // Register port
  // ====================================================================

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

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output bit error);
    int cycles;
    register_access(next_reg_rise($realtime + REG_PERIOD), 1'b0, address, '0, data, error, cycles);
  endtask

  // MODE write taken at write_edge
  task automatic write_mode(input real write_edge, input int value, inout string problems);
    logic [31:0] data;
    bit          error;
    int          cycles;
    register_access(write_edge, 1'b1, 16'h0001, 32'(value), data, error, cycles);
    if (error || cycles != 1) begin
      add_problem(problems, $sformatf("MODE write answer error=%0b cycles=%0d", error, cycles));
    end
  endtask

  // MODE write that the interlock refuses
  task automatic refused_mode(input real write_edge, input int value, inout string problems);
    logic [31:0] data;
    bit          error;
    int          cycles;
    register_access(write_edge, 1'b1, 16'h0001, 32'(value), data, error, cycles);
    if (!error || cycles != 1) begin
      add_problem(problems, $sformatf("MODE write not refused, error=%0b cycles=%0d", error, cycles));
    end
  endtask

  // MODE write that lowers its request as soon as the answer is seen, so
  // that the next transfer can take the edge 2 cycles later
  task automatic quick_write(input real request_edge, input int value, output bit error, output int cycles);
    if (request_edge - REG_PERIOD / 2.0 < $realtime) begin
      $fatal(1, "quick_write called %.3f ns late", $realtime - request_edge + REG_PERIOD / 2.0);
    end
    #(request_edge - REG_PERIOD / 2.0 - $realtime);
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

  task automatic check_mode(input int expected, inout string problems, output int value);
    logic [31:0] data;
    bit          error;
    read_register(16'h0001, data, error);
    value = (error || $isunknown(data[0])) ? -1 : int'(data[0]);
    if (value != expected) begin
      add_problem(problems, $sformatf("MODE reads %s", (value < 0) ? "no value" : $sformatf("%0d", value)));
    end
  endtask

  // Core register reads until one returns reg_ack, as software does
  // before a MODE write after a core reset
  task automatic core_answer(inout string problems, output real answer_time);
    logic [31:0] data;
    bit          error;
    answer_time = -1.0;
    for (int attempt = 0; attempt < 8 && answer_time < 0.0; attempt++) begin
      read_register(16'h0020, data, error);
      if (!error) begin
        answer_time = $realtime;
        if (data !== 32'h77) begin
          add_problem(problems, $sformatf("LANE_SELECT[0] reads %08h", data));
        end
      end
    end
    if (answer_time < 0.0) begin
      add_problem(problems, "no core answer");
    end
  endtask

  // ====================================================================
  // Context table
  // ====================================================================

  logic [31:0] shadow [256];

  // Word values are set through the macro model, once, at the start
  task automatic fill_table();
    for (int word = 0; word < 256; word++) begin
      shadow[word] = $urandom;
      `TABLE_MEMORY[word] = shadow[word];
    end
  endtask

  // Every word against the bench's copy; skip_word may hold either value
  function automatic void check_table(inout string problems, input int skip_word = -1);
    int changed;
    int first;
    changed = 0;
    first = -1;
    for (int word = 0; word < 256; word++) begin
      if (word != skip_word && `TABLE_MEMORY[word] !== shadow[word]) begin
        changed++;
        if (first < 0) begin
          first = word;
        end
      end
    end
    if (changed != 0) begin
      add_problem(problems, $sformatf("table lost %0d words, first %0d", changed, first));
    end
  endfunction

  // Macro clock edges, the writes among them, and unknown controls
  real table_rises[$];
  real table_writes[$];
  int  table_unknown;

  always @(posedge probe[1]) begin
    if (logging) begin
      table_rises.push_back($realtime);
      if (`TABLE_MACRO .A_MEN === 1'b1 && `TABLE_MACRO .A_WEN === 1'b1) begin
        table_writes.push_back($realtime);
      end
      if ($isunknown(`TABLE_MACRO .A_MEN)
          || (`TABLE_MACRO .A_MEN !== 1'b0 && $isunknown({`TABLE_MACRO .A_WEN, `TABLE_MACRO .A_REN}))
          || (`TABLE_MACRO .A_MEN !== 1'b0 && `TABLE_MACRO .A_WEN !== 1'b0
              && $isunknown({`TABLE_MACRO .A_ADDR, `TABLE_MACRO .A_DIN}))) begin
        table_unknown++;
      end
    end
  end

  // ====================================================================
  // Case report
  // ====================================================================

  int  case_number;
  int  inside_cases;
  int  inside_passed;
  int  outside_cases;
  int  outside_faults;
  int  current_mode;
  real case_start;
  real worst_settle;
  real shortest_mux_high;
  real shortest_mux_low;
  real shortest_referred;
  real shortest_bank_high;
  real shortest_bank_low;
  real shortest_bank_referred;

  // What an outside case ends with, printed beside its faults
  string case_facts;

  function automatic void add_problem(inout string problems, input string text);
    problems = (problems == "") ? text : {problems, ", ", text};
  endfunction

  task automatic start_case();
    core_log.delete();
    rise_log[WB].delete();
    rise_log[NB].delete();
    table_rises.delete();
    table_writes.delete();
    logging = 1'b1;
    for (int p = 0; p < ALL_PROBES; p++) begin
      case_high[p] = 1.0e9;
      case_low[p] = 1.0e9;
    end
    unknown_edges = 0;
    bank_unknown_edges = 0;
    both_open = 0;
    table_unknown = 0;
    case_facts = "";
    case_start = $realtime;
  endtask

  // A phase is short when it falls below the limit less the shrink that
  // every steady clk_wb phase shows at the same probe. The limit is never
  // raised where a steady phase is longer.
  function automatic real referred(input int p, input bit high, input real width);
    real shrink;
    shrink = high ? shrink_high[p] : shrink_low[p];
    return width + ((shrink > 0.0) ? shrink : 0.0);
  endfunction

  function automatic string phase_value(input real width);
    return (width > 1.0e8) ? "none" : $sformatf("%.3f", width);
  endfunction

  function automatic void check_phases(inout string problems, output real case_referred, output real bank_referred);
    real   value;
    real   worst_value;
    int    worst;
    int    short_count;
    int    missing;
    string first_missing;

    case_referred = 1.0e9;
    for (int p = 0; p < PROBES; p++) begin
      value = referred(p, 1'b1, case_high[p]);
      if (value < case_referred) begin
        case_referred = value;
      end
      if (value < minimum_phase - TOLERANCE) begin
        add_problem(problems, $sformatf("high phase %.3f ns at %s at %.3f ns", case_high[p], probe_name[p],
                                        case_high_time[p]));
      end
      value = referred(p, 1'b0, case_low[p]);
      if (value < case_referred) begin
        case_referred = value;
      end
      if (value < minimum_phase - TOLERANCE) begin
        add_problem(problems, $sformatf("low phase %.3f ns at %s at %.3f ns", case_low[p], probe_name[p],
                                        case_low_time[p]));
      end
    end
    if (unknown_edges != 0) begin
      add_problem(problems, $sformatf("%0d unknown clock edges", unknown_edges));
    end
    if (both_open != 0) begin
      add_problem(problems, "both gated sources high at once");
    end
    if (table_unknown != 0) begin
      add_problem(problems, $sformatf("%0d table edges with unknown controls", table_unknown));
    end

    // clk_bank, one problem for its shortest high and one for its
    // shortest low phase, since a short pulse reaches every probe
    bank_referred = 1.0e9;
    for (int high = 1; high >= 0; high--) begin
      worst = PROBES;
      worst_value = 1.0e9;
      short_count = 0;
      for (int p = PROBES; p < ALL_PROBES; p++) begin
        value = referred(p, high, high ? case_high[p] : case_low[p]);
        if (value < worst_value) begin
          worst_value = value;
          worst = p;
        end
        if (value < bank_minimum_phase - TOLERANCE) begin
          short_count++;
        end
      end
      if (worst_value < bank_referred) begin
        bank_referred = worst_value;
      end
      if (short_count != 0) begin
        add_problem(problems, $sformatf("%s phase %.3f ns at %s at %.3f ns, %0d of %0d clk_bank probes short",
                                        high ? "high" : "low", high ? case_high[worst] : case_low[worst],
                                        probe_name[worst], high ? case_high_time[worst] : case_low_time[worst],
                                        short_count, BANK_PROBES));
      end
    end

    // Every bank probe shows both phases wherever the mux output does
    missing = 0;
    for (int p = PROBES; p < ALL_PROBES; p++) begin
      if (case_high[0] < 1.0e8 && case_low[0] < 1.0e8 && (case_high[p] > 1.0e8 || case_low[p] > 1.0e8)) begin
        if (missing == 0) begin
          first_missing = probe_name[p];
        end
        missing++;
      end
    end
    if (missing != 0) begin
      add_problem(problems, $sformatf("no clk_bank phase at %0d of %0d probes, first %s", missing, BANK_PROBES,
                                      first_missing));
    end
    if (bank_unknown_edges != 0) begin
      add_problem(problems, $sformatf("%0d unknown clk_bank edges", bank_unknown_edges));
    end
  endfunction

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

  // One line a case. Inside a rule a problem fails the case. Outside it
  // the line says what was seen and the case does not fail.
  task automatic report(input string tag, input bit in_rule, input string description, input string settle_part,
                        input string problems_in);
    string problems;
    string verdict;
    real   case_referred;
    real   bank_referred;
    problems = problems_in;
    check_phases(problems, case_referred, bank_referred);
    logging = 1'b0;
    case_number++;
    if (in_rule) begin
      inside_cases++;
      if (problems == "") begin
        inside_passed++;
        verdict = "PASS";
      end else begin
        verdict = {"FAIL (", problems, ")"};
      end
      if (case_high[0] < shortest_mux_high) begin
        shortest_mux_high = case_high[0];
      end
      if (case_low[0] < shortest_mux_low) begin
        shortest_mux_low = case_low[0];
      end
      if (case_referred < shortest_referred) begin
        shortest_referred = case_referred;
      end
      for (int p = PROBES; p < ALL_PROBES; p++) begin
        if (case_high[p] < shortest_bank_high) begin
          shortest_bank_high = case_high[p];
        end
        if (case_low[p] < shortest_bank_low) begin
          shortest_bank_low = case_low[p];
        end
      end
      if (bank_referred < shortest_bank_referred) begin
        shortest_bank_referred = bank_referred;
      end
    end else begin
      outside_cases++;
      if (problems != "") begin
        outside_faults++;
      end
      verdict = {"SEEN (", (problems == "") ? "no fault" : problems, "; ", case_facts, ")"};
    end
    $display("case %0d %s %s %s: high %s low %s ns, %s, window %.3f..%.3f ns: %s", case_number, tag,
             in_rule ? "inside" : "outside", description, phase_value(case_high[0]), phase_value(case_low[0]),
             settle_part, case_start, $realtime, verdict);
  endtask

  function automatic void note_settle(input real settle);
    if (settle > worst_settle) begin
      worst_settle = settle;
    end
  endfunction

  function automatic string source_name(input int s);
    return (s == WB) ? "W" : "N";
  endfunction

  function automatic string clock_name(input int s);
    return (s == WB) ? "clk_wb" : "clk_nb";
  endfunction

  function automatic string level_name(input int level);
    case (level)
      RUNNING:      return "running";
      STOPPED_HIGH: return "stopped high";
      default:      return "stopped low";
    endcase
  endfunction

  // Source of clk_core at the end of a window, for outside cases
  function automatic string final_source(input real start_time);
    if (running_from(WB, start_time, $realtime) >= 0.0) begin
      return "clk_core from clk_wb";
    end
    if (running_from(NB, start_time, $realtime) >= 0.0) begin
      return "clk_core from clk_nb";
    end
    return "clk_core from neither source";
  endfunction

  // ====================================================================
  // Mode switch
  // ====================================================================

  // MODE written at a clk_reg edge with the sources' first rises after it
  // at phase_wb and phase_nb. A stopped old source stops STOP_LEAD ahead
  // of the write and resumes resume_after the write, once clk_core runs
  // from the new one.
  task automatic switch_case(input string tag, input int condition, input real phase_wb, input real phase_nb,
                             input real resume_after);
    int    old_source;
    int    new_source;
    int    mode_value;
    real   write_edge;
    real   resume_rise;
    real   settled;
    string problems;

    old_source = current_mode;
    new_source = 1 - current_mode;
    problems = "";
    write_edge = next_reg_rise($realtime + 400.0);
    align_source(WB, write_edge, phase_wb);
    align_source(NB, write_edge, phase_nb);
    start_case();

    if (condition != RUNNING) begin
      #(write_edge - STOP_LEAD - $realtime);
      hold[old_source] = condition;
    end
    #(write_edge - REG_PERIOD / 2.0 - 1.0 - $realtime);
    if (align_pending[WB] || align_pending[NB]) begin
      add_problem(problems, "phase not reached");
    end
    if (condition != RUNNING && !stopped_as(old_source, condition, 100.0)) begin
      add_problem(problems, "old source not stopped as set");
    end
    resume_rise = write_edge + resume_after;
    fork
      write_mode(write_edge, new_source, problems);
      if (condition != RUNNING) begin
        resume_source(old_source, resume_rise);
      end
    join

    // A resumed old source that reached clk_core moves the settling
    // time past its resumption
    #(resume_rise + OBSERVE_LENGTH - $realtime);
    settled = running_from(new_source, write_edge, $realtime);
    check_mode(new_source, problems, mode_value);
    check_table(problems);
    current_mode = new_source;
    if (settled >= 0.0) begin
      settled = settled - write_edge;
      note_settle(settled);
    end
    check_settle(problems, settled, SETTLE_LIMIT);
    report(tag, 1'b1, $sformatf("%s->%s, old %s%s, first rises wb +%.3f nb +%.3f ns after the write",
                                source_name(old_source), source_name(new_source), level_name(condition),
                                (condition == RUNNING) ? ""
                                                       : $sformatf(" and resuming %.1f ns after it", resume_after),
                                phase_wb, phase_nb),
           settle_text(settled, SETTLE_LIMIT, "write"), problems);
  endtask

  task automatic ensure_mode(input int s);
    if (current_mode != s) begin
      switch_case("switch", RUNNING, 1.3 + 0.7 * (case_number % 7), 0.9 + 1.1 * (case_number % 7), 0.0);
    end
  endtask

  // ====================================================================
  // R18: core reset around the last edge of a table write
  // ====================================================================

  // Timing of one write after a core reset released at a fixed clk_reg
  // and source phase. Each case repeats it exactly and asserts the reset
  // at an offset from the source rise that launches the table access.
  localparam real PREP_PHASE    = 12.0;
  localparam real WRITE_DELAY   = 400.0;
  real launch_offset;

  task automatic prepare_write(input int s, input real release_time);
    align_source(WB, release_time, 2.1);
    align_source(NB, release_time, 3.3);
    #(release_time - RESET_LENGTH - 50.0 - $realtime);
    rst_core_n = 1'b0;
    #(release_time - $realtime);
    rst_core_n = 1'b1;
  endtask

  // Finds the source rise behind the macro edge that loads the write
  task automatic find_launch(input int s);
    real         release_time;
    real         macro_launch;
    real         source_rise;
    logic [31:0] data;
    bit          error;
    int          cycles;
    string       problems;

    problems = "";
    release_time = next_reg_rise($realtime + 600.0) + PREP_PHASE;
    start_case();
    prepare_write(s, release_time);
    register_access(release_time - PREP_PHASE + WRITE_DELAY, 1'b1, 16'h0100, shadow[0], data, error, cycles);
    launch_offset = -1.0e9;
    if (error || table_writes.size() != 1) begin
      add_problem(problems, $sformatf("rehearsal write error=%0b edges=%0d", error, table_writes.size()));
    end else begin
      macro_launch = -1.0;
      foreach (table_rises[i]) begin
        if (table_rises[i] < table_writes[0] - 0.001) begin
          macro_launch = table_rises[i];
        end
      end
      source_rise = -1.0;
      for (int r = 0; r < rise_log[s].size(); r++) begin
        if (rise_log[s][r] < macro_launch) begin
          source_rise = rise_log[s][r];
        end
      end
      launch_offset = source_rise - release_time;
    end
    check_table(problems);
    report("R18", 1'b1, $sformatf("rehearsal in %s, launch at %s rise %.3f ns after the release",
                                  (s == WB) ? "func_w" : "func_n", clock_name(s), launch_offset),
           "table write with no reset", problems);
  endtask

  task automatic r18_case(input int s, input real offset, input int word);
    real         release_time;
    real         launch_rise;
    real         assert_time;
    real         restart_release;
    real         last_table_edge;
    real         restarted;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] found;
    logic [31:0] data;
    bit          error;
    bit          read_error;
    int          cycles;
    int          writes_before;
    int          writes_after;
    string       outcome;
    string       problems;

    problems = "";
    old_value = shadow[word];
    new_value = ~old_value ^ 32'h0000_5a5a;
    release_time = next_reg_rise($realtime + 600.0) + PREP_PHASE;
    launch_rise = release_time + launch_offset;
    assert_time = launch_rise + offset;
    restart_release = assert_time + RESET_LENGTH + 50.0;
    start_case();
    prepare_write(s, release_time);

    fork
      register_access(release_time - PREP_PHASE + WRITE_DELAY, 1'b1, 16'h0100 + 16'(word), new_value, data,
                      error, cycles);
      begin
        #(assert_time - $realtime);
        rst_core_n = 1'b0;
        #(restart_release - $realtime);
        rst_core_n = 1'b1;
      end
    join
    #(restart_release + OBSERVE_LENGTH - $realtime);

    // last macro edge before the stop and the writes on either side
    last_table_edge = -1.0;
    writes_before = 0;
    writes_after = 0;
    foreach (table_rises[i]) begin
      if (table_rises[i] < restart_release) begin
        last_table_edge = table_rises[i];
      end
    end
    foreach (table_writes[i]) begin
      if (table_writes[i] < restart_release) begin
        writes_before++;
      end else begin
        writes_after++;
      end
    end
    if (edges_between(assert_time + 60.0, restart_release) != 0) begin
      add_problem(problems, "clk_core not stopped in reset");
    end
    restarted = running_from(s, restart_release, $realtime);
    if (restarted >= 0.0) begin
      restarted = restarted - restart_release;
    end
    check_settle(problems, restarted, RESTART_LIMIT);

    // the word under write holds the old or the new value, the rest stay
    found = `TABLE_MEMORY[word];
    if (found === old_value) begin
      outcome = "old";
    end else if (found === new_value) begin
      outcome = "new";
      shadow[word] = new_value;
    end else begin
      outcome = $sformatf("%08h", found);
      add_problem(problems, $sformatf("word %0d holds %08h, neither old nor new", word, found));
    end
    if (!error && outcome != "new") begin
      add_problem(problems, "reg_ack without the write");
    end
    check_table(problems, word);
    read_register(16'h0100 + 16'(word), data, read_error);
    if (read_error || data !== found) begin
      add_problem(problems, $sformatf("port reads word %0d as %08h", word, data));
    end

    report("R18", 1'b1, $sformatf("%s, rst_core_n at launch %s rise %+.3f ns, last table edge %+.3f ns after it, word %0d, writes %0d before stop %0d after restart, %s, word %s",
                                  (s == WB) ? "func_w" : "func_n", clock_name(s), offset,
                                  last_table_edge - assert_time, word, writes_before, writes_after,
                                  error ? "reg_err" : "reg_ack", outcome),
           settle_text(restarted, RESTART_LIMIT, "release"), problems);
  endtask

  // ====================================================================
  // R19: spacing of the two resets
  // ====================================================================

  // Times relative to the assertion of rst_core_n, which lasts core_length.
  // Positive reg_start is after that assertion.
  task automatic r19_case(input bit in_rule, input string name, input real reg_start, input real reg_length,
                          input real core_length, input real release_phase);
    real   core_assert;
    real   core_release;
    real   reg_assert;
    real   reg_release;
    real   last_release;
    real   restarted;
    real   gap;
    int    expected;
    int    mode_value;
    bit    together;
    string problems;
    string settle_part;
    string description;

    problems = "";
    core_release = next_reg_rise($realtime + 900.0) + release_phase;
    core_assert = core_release - core_length;
    reg_assert = core_assert + reg_start;
    reg_release = reg_assert + reg_length;
    last_release = (core_release > reg_release) ? core_release : reg_release;
    together = (reg_assert < core_release) && (reg_release > core_assert);
    expected = (in_rule && together) ? WB : NB;
    align_source(WB, core_release, 1.9 + release_phase / 10.0);
    align_source(NB, core_release, 4.7 + release_phase / 10.0);
    start_case();

    fork
      begin
        #(core_assert - $realtime);
        rst_core_n = 1'b0;
        #(core_release - $realtime);
        rst_core_n = 1'b1;
      end
      begin
        #(reg_assert - $realtime);
        rst_reg_n = 1'b0;
        #(reg_release - $realtime);
        rst_reg_n = 1'b1;
      end
    join
    #(last_release + OBSERVE_LENGTH - $realtime);

    // rst_reg_n alone leaves a running clk_core running
    if (!together) begin
      gap = longest_gap((reg_assert > core_release + RESTART_LIMIT) ? reg_assert : core_release + RESTART_LIMIT,
                        reg_release + 100.0);
      if (gap > NB_PERIOD) begin
        add_problem(problems, $sformatf("clk_core stopped %.1f ns in rst_reg_n", gap));
      end
    end
    restarted = running_from(expected, core_release, $realtime);
    if (restarted >= 0.0) begin
      restarted = restarted - core_release;
    end
    check_settle(problems, restarted, RESTART_LIMIT);
    settle_part = settle_text(restarted, RESTART_LIMIT, "release");
    check_mode(expected, problems, mode_value);
    check_table(problems);
    case_facts = $sformatf("%s, MODE %0d", final_source(last_release), mode_value);
    description = $sformatf("%s, func_n, rst_reg_n %+.1f ns from rst_core_n for %.1f ns, rst_core_n %.1f ns released at %s",
                            name, reg_start, reg_length, core_length, phases_text());
    report("R19", in_rule, description, settle_part, problems);
    current_mode = (mode_value == 1) ? NB : WB;
  endtask

  // ====================================================================
  // R20 and R24: MODE writes and stopped sources after a reset
  // ====================================================================

  // From func_n with clk_nb stopped high, both resets select clk_wb and
  // clk_core waits until clk_wb has taken clk_nb as stopped. clk_nb then
  // resumes with its first rise at resume_rise (relative to the release),
  // and MODE is written to 1 at write_delay after it (0: no write). With
  // answer_first the write follows a core access that returned reg_ack.
  // With refused the interlock refuses the write and MODE stays 0.
  task automatic stopped_reset_case(input string tag, input bit in_rule, input string name, input int level,
                                    input real resume_rise, input real write_delay, input bit answer_first,
                                    input real release_phase, input bit refused = 1'b0);
    real   release_time;
    real   assert_time;
    real   write_edge;
    real   answer_time;
    real   restarted;
    real   settled;
    real   resume_time;
    int    expected;
    int    mode_value;
    string problems;
    string settle_part;

    problems = "";
    release_time = next_reg_rise($realtime + 900.0) + release_phase;
    assert_time = release_time - RESET_LENGTH - 100.0;
    align_source(WB, release_time, 0.7 + release_phase / 9.0);
    align_source(NB, release_time, 2.3);
    start_case();

    #(assert_time - STOP_LEAD - $realtime);
    hold[NB] = level;
    #(assert_time - $realtime);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(release_time - $realtime);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    resume_time = release_time + resume_rise;
    write_edge = -1.0;
    answer_time = -1.0;
    fork
      resume_source(NB, resume_time);
      if (write_delay > 0.0) begin
        if (answer_first) begin
          #(release_time + write_delay - $realtime);
          core_answer(problems, answer_time);
          write_edge = next_reg_rise($realtime + REG_PERIOD);
        end else begin
          write_edge = next_reg_rise(release_time + write_delay);
        end
        if (refused) begin
          refused_mode(write_edge, NB, problems);
        end else begin
          write_mode(write_edge, NB, problems);
        end
      end
    join
    #(((write_edge > resume_time) ? write_edge : resume_time) + OBSERVE_LENGTH - $realtime);

    // clk_wb first, after the stop is seen
    restarted = running_from(WB, release_time, resume_time);
    if (restarted >= 0.0) begin
      restarted = restarted - release_time;
    end
    expected = (write_edge > 0.0 && !refused) ? NB : WB;
    if (write_edge > 0.0 && !refused) begin
      settled = running_from(NB, write_edge, $realtime);
      if (settled >= 0.0) begin
        settled = settled - ((resume_time > write_edge) ? resume_time : write_edge);
      end
      settle_part = {settle_text(restarted, STOPPED_LIMIT, "release"), ", ",
                     settle_text(settled, SETTLE_LIMIT, "write")};
      if (in_rule) begin
        check_settle(problems, settled, SETTLE_LIMIT);
        note_settle(settled);
      end
    end else begin
      settle_part = settle_text(restarted, STOPPED_LIMIT, "release");
    end
    if (in_rule) begin
      check_settle(problems, restarted, STOPPED_LIMIT);
      if (answer_first && answer_time > 0.0 && write_edge - release_time < RULE_SPACING) begin
        add_problem(problems, "write earlier than the rule");
      end
    end
    check_mode(expected, problems, mode_value);
    check_table(problems);
    case_facts = $sformatf("%s, MODE %0d", final_source(release_time), mode_value);
    report(tag, in_rule, $sformatf("%s, func_n with clk_nb %s through both resets, clk_nb resumes %+.3f ns from the release%s",
                                  name, level_name(level), resume_rise,
                                  (write_edge > 0.0) ? $sformatf(", MODE 1 written %.1f ns after the release%s%s",
                                                                 write_edge - release_time,
                                                                 answer_first ? " after reg_ack" : "",
                                                                 refused ? " and refused" : "") : ""),
           settle_part, problems);
    current_mode = (mode_value == 1) ? NB : WB;
  endtask

  // From func_w with clk_wb stopped across rst_core_n alone, MODE written
  // to 1 write_delay after the release. The core stays in reset, so the
  // write is refused. clk_wb resumes afterwards, and a retried write is
  // accepted once the core is seen out of reset.
  task automatic stopped_selected_case(input int level, input real write_delay, input real release_phase);
    real   release_time;
    real   assert_time;
    real   write_edge;
    real   resume_time;
    real   restarted;
    real   settled;
    int    refusals;
    int    mode_value;
    int    cycles;
    bit    error;
    string problems;

    problems = "";
    release_time = next_reg_rise($realtime + 900.0) + release_phase;
    assert_time = release_time - RESET_LENGTH - 100.0;
    align_source(WB, release_time, 1.1);
    align_source(NB, release_time, 0.4 + release_phase / 7.0);
    start_case();

    #(assert_time - STOP_LEAD - $realtime);
    hold[WB] = level;
    #(assert_time - $realtime);
    rst_core_n = 1'b0;
    #(release_time - $realtime);
    rst_core_n = 1'b1;
    write_edge = next_reg_rise(release_time + write_delay);
    refused_mode(write_edge, NB, problems);
    #(write_edge + OBSERVE_LENGTH - $realtime);
    if (edges_between(write_edge, $realtime) != 0) begin
      add_problem(problems, "clk_core moved while clk_wb was stopped");
    end
    check_mode(WB, problems, mode_value);

    // clk_wb back, then the write retried at every second edge
    resume_time = $realtime + wb_period;
    resume_source(WB, resume_time);
    refusals = 0;
    error = 1'b1;
    write_edge = next_reg_rise(resume_time + REG_PERIOD / 2.0);
    while (error && write_edge - resume_time <= RETRY_LIMIT) begin
      quick_write(write_edge, NB, error, cycles);
      if (cycles != 1) begin
        add_problem(problems, $sformatf("retry answered in cycle %0d", cycles + 1));
      end
      if (error) begin
        refusals++;
        write_edge = write_edge + 2.0 * REG_PERIOD;
      end
    end
    if (error) begin
      add_problem(problems, "retry never accepted");
    end
    restarted = running_from(WB, resume_time, write_edge);
    if (restarted >= 0.0) begin
      restarted = restarted - resume_time;
    end
    check_settle(problems, restarted, RESTART_LIMIT);
    #(write_edge + OBSERVE_LENGTH - $realtime);
    settled = running_from(NB, write_edge, $realtime);
    if (settled >= 0.0) begin
      settled = settled - write_edge;
      note_settle(settled);
    end
    check_settle(problems, settled, SETTLE_LIMIT);
    check_mode(NB, problems, mode_value);
    check_table(problems);
    current_mode = NB;
    report("R20", 1'b1, $sformatf("func_w with clk_wb %s through rst_core_n, MODE 1 written %.1f ns after the release and refused, clk_wb resumes, retry accepted %.1f ns after it, %0d refused",
                                  level_name(level), next_reg_rise(release_time + write_delay) - release_time,
                                  write_edge - resume_time, refusals),
           {settle_text(restarted, RESTART_LIMIT, "resume"), ", ", settle_text(settled, SETTLE_LIMIT, "accepted write")},
           problems);
  endtask

  // Both sources running: rst_core_n alone, then MODE written after a
  // core access returned reg_ack and at least 200 ns after the release
  task automatic answered_switch_case(input real release_phase);
    real   release_time;
    real   answer_time;
    real   write_edge;
    real   restarted;
    real   settled;
    int    old_source;
    int    new_source;
    int    mode_value;
    string problems;

    problems = "";
    old_source = current_mode;
    new_source = 1 - current_mode;
    release_time = next_reg_rise($realtime + 900.0) + release_phase;
    align_source(WB, release_time, 0.3 + release_phase / 8.0);
    align_source(NB, release_time, 5.9 - release_phase / 11.0);
    start_case();
    #(release_time - RESET_LENGTH - 30.0 - $realtime);
    rst_core_n = 1'b0;
    #(release_time - $realtime);
    rst_core_n = 1'b1;
    #(RULE_SPACING);
    core_answer(problems, answer_time);
    write_edge = next_reg_rise($realtime + REG_PERIOD);
    write_mode(write_edge, new_source, problems);
    #(write_edge + OBSERVE_LENGTH - $realtime);
    restarted = running_from(old_source, release_time, write_edge);
    if (restarted >= 0.0) begin
      restarted = restarted - release_time;
    end
    check_settle(problems, restarted, RESTART_LIMIT);
    settled = running_from(new_source, write_edge, $realtime);
    if (settled >= 0.0) begin
      settled = settled - write_edge;
      note_settle(settled);
    end
    check_settle(problems, settled, SETTLE_LIMIT);
    check_mode(new_source, problems, mode_value);
    check_table(problems);
    current_mode = new_source;
    report("R20", 1'b1, $sformatf("%s->%s, rst_core_n alone released at %s, reg_ack %.1f ns and MODE write %.1f ns after the release",
                                  source_name(old_source), source_name(new_source), phases_text(),
                                  answer_time - release_time, write_edge - release_time),
           {settle_text(restarted, RESTART_LIMIT, "release"), ", ", settle_text(settled, SETTLE_LIMIT, "write")},
           problems);
  endtask

  // ====================================================================
  // Release 1.1 interlock windows
  // ====================================================================

  localparam int IN_RESET      = 0;
  localparam int AFTER_RELEASE = 1;
  localparam int AFTER_WRITE   = 2;

  // A MODE write of the other source in a window that the interlock
  // refuses, then the same write just after the window, which switches.
  // In rst_core_n the write comes at the fourth edge after the assertion,
  // after the release at its first edge, and after an accepted
  // write at its second edge. The retry after a refusal takes every second
  // edge; after_third writes once at the third edge instead.
  task automatic interlock_case(input int window, input bit after_third, input real phase_wb, input real phase_nb);
    real   reference;
    real   assert_time;
    real   release_time;
    real   write_edge;
    real   first_edge;
    real   first_settled;
    real   settled;
    int    old_source;
    int    new_source;
    int    held_source;
    int    refusals;
    int    mode_value;
    int    cycles;
    bit    error;
    string problems;
    string window_name;
    string settle_part;

    problems = "";
    old_source = current_mode;
    new_source = 1 - current_mode;
    held_source = old_source;
    reference = next_reg_rise($realtime + 900.0);
    align_source(WB, reference, phase_wb);
    align_source(NB, reference, phase_nb);
    refusals = 0;
    first_settled = -1.0;
    start_case();
    case (window)
      IN_RESET: begin
        window_name = "rst_core_n";
        assert_time = reference - 3.0 * REG_PERIOD - 10.0 - 4.0 * phase_nb;
        release_time = reference + REG_PERIOD;
        #(assert_time - $realtime);
        rst_core_n = 1'b0;
        write_edge = reference;
        quick_write(write_edge, new_source, error, cycles);
        #(release_time - $realtime);
        rst_core_n = 1'b1;
      end
      AFTER_RELEASE: begin
        window_name = "the release of rst_core_n";
        release_time = reference - 1.0 - 4.0 * phase_wb;
        assert_time = release_time - RESET_LENGTH;
        #(assert_time - $realtime);
        rst_core_n = 1'b0;
        write_edge = reference;
        fork
          begin
            #(release_time - $realtime);
            rst_core_n = 1'b1;
          end
          quick_write(write_edge, new_source, error, cycles);
        join
      end
      default: begin
        window_name = "an accepted write";
        first_edge = reference - 2.0 * REG_PERIOD;
        quick_write(first_edge, new_source, error, cycles);
        if (error || cycles != 1) begin
          add_problem(problems, $sformatf("first write answer error=%0b cycles=%0d", error, cycles));
        end
        held_source = new_source;
        new_source = old_source;
        write_edge = reference;
        if (after_third) begin
          write_edge = reference + REG_PERIOD;
          error = 1'b1;
          cycles = 1;
        end else begin
          quick_write(write_edge, new_source, error, cycles);
        end
      end
    endcase

    // the refusal, unless the write after an accepted one waits for the third edge
    if (!(window == AFTER_WRITE && after_third)) begin
      if (!error || cycles != 1) begin
        add_problem(problems, $sformatf("MODE write in the window not refused, error=%0b cycles=%0d", error, cycles));
      end
      refusals = 1;
      write_edge = write_edge + 2.0 * REG_PERIOD;
    end

    // the write just after the window, retried at every second edge
    error = 1'b1;
    while (error && write_edge - reference <= RETRY_LIMIT + 200.0) begin
      quick_write(write_edge, new_source, error, cycles);
      if (cycles != 1) begin
        add_problem(problems, $sformatf("retry answered in cycle %0d", cycles + 1));
      end
      if (error) begin
        refusals++;
        write_edge = write_edge + 2.0 * REG_PERIOD;
      end
    end
    if (error) begin
      add_problem(problems, "write after the window never accepted");
    end
    if (window == AFTER_WRITE && refusals != (after_third ? 0 : 1)) begin
      add_problem(problems, $sformatf("write after an accepted one taken %.1f ns after it",
                                      write_edge - first_edge));
    end
    if (window != IN_RESET && window != AFTER_WRITE && write_edge - release_time > RETRY_LIMIT) begin
      add_problem(problems, $sformatf("accepted %.1f ns after the release", write_edge - release_time));
    end

    // clk_core on the held source up to the accepted write, then the new one
    if (window == AFTER_WRITE) begin
      first_settled = running_from(held_source, first_edge, write_edge);
      if (first_settled >= 0.0) begin
        first_settled = first_settled - first_edge;
        note_settle(first_settled);
      end
      check_settle(problems, first_settled, SETTLE_LIMIT);
    end else if (running_from(held_source, release_time, write_edge) < 0.0) begin
      add_problem(problems, "not on the selected source before the accepted write");
    end
    #(write_edge + OBSERVE_LENGTH - $realtime);
    settled = running_from(new_source, write_edge, $realtime);
    if (settled >= 0.0) begin
      settled = settled - write_edge;
      note_settle(settled);
    end
    check_settle(problems, settled, SETTLE_LIMIT);
    settle_part = settle_text(settled, SETTLE_LIMIT, "accepted write");
    if (window == AFTER_WRITE) begin
      settle_part = {settle_text(first_settled, SETTLE_LIMIT, "first write"), ", ", settle_part};
    end
    check_mode(new_source, problems, mode_value);
    check_table(problems);
    current_mode = new_source;
    report("interlock", 1'b1, $sformatf("%s->%s after %s, %0d refused, accepted %.1f ns after the window's first request edge, sources aligned wb +%.3f nb +%.3f ns",
                                        source_name(held_source), source_name(new_source), window_name, refusals,
                                        write_edge - reference, phase_wb, phase_nb),
           settle_part, problems);
  endtask

  // Both resets together by the rule, after an outside case, so that no
  // state it left reaches the next case
  task automatic recover();
    hold[WB] = RUNNING;
    hold[NB] = RUNNING;
    #(100.0);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_LENGTH + 100.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #(OBSERVE_LENGTH);
    current_mode = WB;
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    real    restarted;
    real    reference;
    real    phase_wb;
    real    phase_nb;
    real    steady_start;
    real    lag;
    real    bank_shrink_high;
    real    bank_shrink_low;
    int     bank_short_high;
    int     bank_short_low;
    int     mode_value;
    int     word;
    string  problems;
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corner=%s", corner)) begin
      corner = "unnamed";
    end
    void'($urandom(seed));
    case_number = 0;
    inside_cases = 0;
    inside_passed = 0;
    outside_cases = 0;
    outside_faults = 0;
    worst_settle = -1.0;
    shortest_mux_high = 1.0e9;
    shortest_mux_low = 1.0e9;
    shortest_referred = 1.0e9;
    shortest_bank_high = 1.0e9;
    shortest_bank_low = 1.0e9;
    shortest_bank_referred = 1.0e9;
    measuring = 1'b0;
    calibrating = 1'b0;
    match_window = 2.0;
    for (int p = 0; p < ALL_PROBES; p++) begin
      probe_edge[p] = 0.0;
      steady_high[p] = 1.0e9;
      steady_low[p] = 1.0e9;
      shrink_high[p] = 0.0;
      shrink_low[p] = 0.0;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // both resets from power-up, clk_core from clk_wb
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(400.0);
    rst_reg_n = 1'b1;
    #(20.0);
    measuring = 1'b1;
    start_case();
    rst_core_n = 1'b1;

    // steady clk_wb phases at every probe, and the mux output's lag
    #(300.0);
    calibrating = 1'b1;
    steady_start = $realtime;
    #(1000.0);
    calibrating = 1'b0;
    lag = -1.0;
    foreach (core_log[i]) begin
      if (core_log[i].rise && core_log[i].time_ns > steady_start && lag < 0.0) begin
        for (int r = 0; r < rise_log[WB].size(); r++) begin
          if (rise_log[WB][r] <= core_log[i].time_ns) begin
            lag = core_log[i].time_ns - rise_log[WB][r];
          end
        end
      end
    end
    match_window = lag + 0.5;
    for (int p = 0; p < ALL_PROBES; p++) begin
      shrink_high[p] = high_phase(wb_period) - steady_high[p];
      shrink_low[p] = wb_period - high_phase(wb_period) - steady_low[p];
    end
    $display("calibration %s: steady clk_wb phases high/low ns mux %.3f/%.3f table %.3f/%.3f lane0 %.3f/%.3f lane1 %.3f/%.3f lane2 %.3f/%.3f lane3 %.3f/%.3f, mux lag %.3f ns",
             corner, steady_high[0], steady_low[0], steady_high[1], steady_low[1], steady_high[2], steady_low[2],
             steady_high[3], steady_low[3], steady_high[4], steady_low[4], steady_high[5], steady_low[5], lag);

    // clk_bank's steady phases, with the shortest of each among its registers
    problems = "";
    bank_short_high = PROBES + 1;
    bank_short_low = PROBES + 1;
    bank_shrink_high = -1.0e9;
    bank_shrink_low = -1.0e9;
    for (int p = PROBES; p < ALL_PROBES; p++) begin
      if (steady_high[p] > 1.0e8 || steady_low[p] > 1.0e8) begin
        add_problem(problems, $sformatf("no steady clk_bank phase at %s", probe_name[p]));
      end
      if (p > PROBES && steady_high[p] < steady_high[bank_short_high]) begin
        bank_short_high = p;
      end
      if (p > PROBES && steady_low[p] < steady_low[bank_short_low]) begin
        bank_short_low = p;
      end
      if (shrink_high[p] > bank_shrink_high) begin
        bank_shrink_high = shrink_high[p];
      end
      if (shrink_low[p] > bank_shrink_low) begin
        bank_shrink_low = shrink_low[p];
      end
    end
    $display("calibration %s: steady clk_wb phases high/low ns bank mux %.3f/%.3f, bank registers high %.3f at %s, low %.3f at %s",
             corner, steady_high[PROBES], steady_low[PROBES], steady_high[bank_short_high],
             probe_name[bank_short_high], steady_low[bank_short_low], probe_name[bank_short_low]);

    restarted = running_from(WB, steady_start - 300.0, $realtime);
    if (restarted >= 0.0) begin
      restarted = restarted - (steady_start - 300.0);
    end
    check_settle(problems, restarted, RESTART_LIMIT);
    check_mode(WB, problems, mode_value);
    current_mode = WB;

    // The table's controls are unknown until the first edge in reset
    // clears them, while the table holds no data yet
    table_unknown = 0;
    fill_table();
    report("power-up", 1'b1, "both resets, clk_core from clk_wb, MODE 0", settle_text(restarted, RESTART_LIMIT,
           "release"), problems);

    // mode switches at eight phase pairs, running and stopped high and
    // low, each switch going back the other way
    for (int condition = RUNNING; condition <= STOPPED_LOW; condition++) begin
      for (int p = 0; p < 8; p++) begin
        for (int direction = 0; direction < 2; direction++) begin
          phase_wb = ((3 * p + direction + condition) % 8) * wb_period / 8.0 + 0.05 + 0.11 * condition;
          phase_nb = ((5 * p + 2 * direction) % 8) * NB_PERIOD / 8.0 + 0.13 + 0.07 * condition;
          switch_case("switch", condition, phase_wb, phase_nb, OBSERVE_LENGTH);
        end
      end
    end

    // R20 inside: MODE written after reg_ack, both directions
    for (int k = 0; k < 4; k++) begin
      answered_switch_case(5.0 + 11.0 * k);
    end

    // R18 in each mode: a rehearsal, then rst_core_n swept across two
    // cycles of the source around the edge that launches the write
    for (int s = WB; s <= NB; s++) begin
      ensure_mode(s);
      find_launch(s);
      if (launch_offset > -1.0e8) begin
        for (real offset = -source_period[s] - 1.0; offset <= source_period[s] + 1.0;
             offset += (s == WB) ? 0.1 : 0.2) begin
          word = (37 * case_number + 11) % 256;
          r18_case(s, offset, word);
        end
      end
    end

    // R19 in func_n: inside the rule, then the row's failing cases
    for (int k = 0; k < 2; k++) begin
      ensure_mode(NB);
      r19_case(1'b1, "together", 0.0, 300.0, 300.0, 7.0 + 19.0 * k);
      ensure_mode(NB);
      r19_case(1'b1, "together, rst_reg_n later", 50.0, 300.0, 300.0, 13.0 + 17.0 * k);
      ensure_mode(NB);
      r19_case(1'b1, "together, rst_reg_n earlier", -60.0, 320.0, 280.0, 21.0 + 13.0 * k);
      ensure_mode(NB);
      r19_case(1'b1, "apart, rst_reg_n first", -450.0, 250.0, 250.0, 29.0 + 11.0 * k);
      ensure_mode(NB);
      r19_case(1'b1, "apart, rst_reg_n after", 450.0, 250.0, 250.0, 37.0 + 7.0 * k);
    end
    for (int k = 0; k < 5; k++) begin
      ensure_mode(NB);
      r19_case(1'b0, "rst_reg_n 10 ns after the release", 260.0, 250.0, 250.0, 3.0 + 10.0 * k);
      recover();
      ensure_mode(NB);
      r19_case(1'b0, "rst_reg_n 80 ns before the release", 170.0, 250.0, 250.0, 3.0 + 10.0 * k);
      recover();
    end

    // R24 inside: the stopped source resumes after clk_core runs from the
    // other one; R20 inside: then MODE after reg_ack
    for (int level = STOPPED_HIGH; level <= STOPPED_LOW; level++) begin
      ensure_mode(NB);
      stopped_reset_case("R24", 1'b1, "resumes after the restart", level, 200.0, 0.0, 1'b0, 9.0 * level);
      ensure_mode(NB);
      stopped_reset_case("R20", 1'b1, "resumes after the restart", level, 200.0, 250.0, 1'b1, 14.0 * level);
    end

    // R20 in release 1.1: MODE written 100 to 109 ns after the release,
    // in the row's case and with the selected source stopped, is refused
    for (int k = 0; k < 3; k++) begin
      ensure_mode(NB);
      stopped_reset_case("R20", 1'b1, "no answer awaited", STOPPED_HIGH, 400.0, 100.0, 1'b0, 49.0 - 4.0 * k, 1'b1);
      recover();
    end
    for (int level = STOPPED_HIGH; level <= STOPPED_LOW; level++) begin
      ensure_mode(WB);
      stopped_selected_case(level, 100.0, 50.0 - 3.0 * level);
      recover();
    end

    // Interlock windows at several phases: in rst_core_n, just after its
    // release, just after an accepted write
    for (int window = IN_RESET; window <= AFTER_WRITE; window++) begin
      for (int k = 0; k < 6; k++) begin
        if (window == AFTER_WRITE) begin
          ensure_mode(((k / 2) % 2 == 0) ? WB : NB);
        end
        interlock_case(window, k % 2, 0.37 + 1.17 * k, 0.91 + 1.63 * k);
      end
    end

    // R24 outside: clk_nb resumes 1 ns before a clk_wb rise after the
    // release, across the rises that may take it as stopped
    for (int k = 4; k <= 12; k++) begin
      ensure_mode(NB);
      reference = next_reg_rise($realtime + 900.0) + 10.0;
      stopped_reset_case("R24", 1'b0, $sformatf("first clk_nb rise 1 ns before clk_wb rise %0d", k), STOPPED_HIGH,
                         grid_rise(WB, reference, 0.7 + 10.0 / 9.0, reference) - reference
                         + (k - 1) * wb_period - 1.0, 0.0, 1'b0, 10.0);
      recover();
    end

    // R24 inside at its bound: the stopped old source resumes with its
    // first rise 70 ns after the write, past the 62.5 ns bound
    for (int condition = STOPPED_HIGH; condition <= STOPPED_LOW; condition++) begin
      for (int k = 0; k < 4; k++) begin
        switch_case("R24", condition, 1.7 + 1.05 * k, 3.9 + 1.3 * condition + 1.55 * k, 70.0);
      end
    end

    $display("timed %s: %0d of %0d inside cases passed, %0d outside cases, %0d with a fault, shortest phase at the mux high %s low %s ns, steady shrink high %.3f low %.3f ns, shortest referred phase %s ns of %.3f, shortest phase at the bank high %s low %s ns, bank steady shrink high %.3f low %.3f ns, shortest referred bank phase %s ns of %.3f, worst settle %s ns, clk_wb %.3f ns",
             corner, inside_passed, inside_cases, outside_cases, outside_faults, phase_value(shortest_mux_high),
             phase_value(shortest_mux_low), shrink_high[0], shrink_low[0], phase_value(shortest_referred), minimum_phase,
             phase_value(shortest_bank_high), phase_value(shortest_bank_low), bank_shrink_high, bank_shrink_low,
             phase_value(shortest_bank_referred), bank_minimum_phase,
             (worst_settle < 0.0) ? "none" : $sformatf("%.3f", worst_settle), wb_period);
    $finish;
  end

  // watchdog
  initial begin
    #(5.0e6);
    $display("timed %s: time-out after %0d cases", corner, case_number);
    $fatal(1, "time-out");
  end

endmodule
