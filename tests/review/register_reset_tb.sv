// ======================================================================
// register_reset_tb.sv
// Register crossing across rst_reg_n alone, under traffic
// ======================================================================

`timescale 1ns/1ps

module register_reset_tb;

  // Limits from the interface
  localparam int  CROSSING_CYCLES = 12;
  localparam int  LOCAL_CYCLE     = 2;
  localparam int  SLOT_CYCLES     = 8;

  // Bench settings
  localparam real NB_HALF         = 5.208;
  localparam real REG_PERIOD      = 50.0;
  localparam real REG_OFFSET      = 3.3;
  localparam real INPUT_DELAY     = 1.0;
  localparam real MONITOR_DELAY   = 0.5;
  localparam int  ANSWER_CYCLES   = 40;
  localparam real LONG_WAIT       = 2000.0;
  localparam real COUNT_LEAD      = 1000.0;
  localparam real DRAIN_LENGTH    = 2000.0;
  localparam real MODE_WAIT       = 1000.0;
  localparam int  SETUP_WRITES    = 20;
  localparam int  VARIANTS        = 48;

  // Register map
  localparam logic [15:0] ID_ADDRESS       = 16'h0000;
  localparam logic [15:0] MODE_ADDRESS     = 16'h0001;
  localparam logic [15:0] LANE_SELECT      = 16'h0020;
  localparam logic [15:0] CTX_ENABLE       = 16'h0024;
  localparam logic [15:0] CTX_CLEAR        = 16'h0028;
  localparam logic [15:0] MISMATCH_COUNT_0 = 16'h003C;
  localparam logic [15:0] CONTEXT          = 16'h0100;

  // Set-up values
  localparam logic [31:0] NEIGHBORS_4_5    = 32'h0000_0054;
  localparam logic [31:0] NO_NEIGHBOR      = 32'h0000_0077;
  localparam logic [31:0] NO_NEIGHBOR_ALT  = 32'h0000_0066;
  localparam logic [31:0] PARAMETERS       = 32'h0000_0844;
  localparam logic [31:0] FREQUENCY        = 32'h0000_0000;
  localparam logic [15:0] SPARE_CONTEXT    = CONTEXT + 16'd31;

  // Last write before a reset
  localparam int  COUNTER_CLEAR   = 0;
  localparam int  SELECT_WRITE    = 1;
  localparam int  TABLE_WRITE     = 2;
  localparam int  CONTEXT_CLEAR   = 3;

  // Services of the core half
  localparam int  REGISTER_WRITE  = 0;
  localparam int  TABLE_ACCESS    = 1;
  localparam int  CLEAR           = 2;

  `include "review_top.svh"

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    clk_wb = 1'b0;
    #1.0;
    forever begin
      clk_wb = 1'b1;
      #(high_phase(wb_period));
      clk_wb = 1'b0;
      #(wb_period - high_phase(wb_period));
    end
  end

  initial begin
    clk_nb = 1'b0;
    #2.3;
    forever begin
      clk_nb = 1'b1;
      #(NB_HALF);
      clk_nb = 1'b0;
      #(NB_HALF);
    end
  end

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

  function automatic real next_rise(input real after);
    return REG_OFFSET + REG_PERIOD * $ceil((after - REG_OFFSET) / REG_PERIOD + 1.0e-9);
  endfunction

  // Earliest request edge after the last answer
  function automatic real soon();
    return next_rise($realtime + REG_PERIOD);
  endfunction

  // ====================================================================
  // Beam traffic
  // ====================================================================

  // One sample on every beam in each 8 cycles of the selected source.
  // Beams 0 to 3 carry context 0, and beams 4 and 5 take context 1 in
  // alternate slots, so lane 0 counts exactly one mismatch per slot.
  bit narrow;
  bit traffic_on;
  int source_cycle;
  int samples;

  task automatic drive_beams();
    logic        valid;
    logic [19:0] own;
    logic [19:0] neighbor;
    logic [4:0]  context_4;
    logic [4:0]  context_5;
    #(INPUT_DELAY);
    valid     = traffic_on && (source_cycle % SLOT_CYCLES == 0);
    own       = {samples[1] ? 10'h12C : 10'h2D4, samples[0] ? 10'h12C : 10'h2D4};
    neighbor  = {samples[0] ? 10'h3D8 : 10'h028, samples[1] ? 10'h028 : 10'h3D8};
    context_4 = {4'd0, ~samples[0]};
    context_5 = {4'd0, samples[0]};
    {s_beam0_tvalid, s_beam0_tdata, s_beam0_tid} = {valid, own, 5'd0};
    {s_beam1_tvalid, s_beam1_tdata, s_beam1_tid} = {valid, own, 5'd0};
    {s_beam2_tvalid, s_beam2_tdata, s_beam2_tid} = {valid, own, 5'd0};
    {s_beam3_tvalid, s_beam3_tdata, s_beam3_tid} = {valid, own, 5'd0};
    {s_beam4_tvalid, s_beam4_tdata, s_beam4_tid} = {valid, neighbor, context_4};
    {s_beam5_tvalid, s_beam5_tdata, s_beam5_tid} = {valid, neighbor, context_5};
    if (valid) begin
      samples++;
    end
    source_cycle++;
  endtask

  always @(posedge clk_wb) begin
    if (!narrow) begin
      drive_beams();
    end
  end

  always @(posedge clk_nb) begin
    if (narrow) begin
      drive_beams();
    end
  end

  function automatic real slot_length();
    return SLOT_CYCLES * (narrow ? 2.0 * NB_HALF : wb_period);
  endfunction

  // ====================================================================
  // Core half probes
  // ====================================================================

  // The only nets read inside the top: the core half's register write
  // strobe, table access and clear request. Each rise seen in the middle
  // of a clk_core cycle counts as one service.
  wire probe_clock          = dut.clk_core;
  wire probe_register_write = dut.register_write;
  wire probe_table_access   = dut.table_access;
  wire probe_clear          = dut.clear_pending;

  bit         watching;
  logic [2:0] strobes_before;
  real        service_times[$];
  int         service_kinds[$];
  int         unknown_strobes;

  always @(negedge probe_clock) begin
    logic [2:0] strobes;
    strobes = {probe_clear, probe_table_access, probe_register_write};
    if (watching) begin
      for (int kind = REGISTER_WRITE; kind <= CLEAR; kind++) begin
        if (strobes[kind] !== 1'b0 && strobes[kind] !== 1'b1) begin
          unknown_strobes++;
        end else if (strobes[kind] === 1'b1 && strobes_before[kind] !== 1'b1) begin
          service_times.push_back($realtime);
          service_kinds.push_back(kind);
        end
      end
    end
    strobes_before = strobes;
  end

  function automatic string service_name(input int kind);
    case (kind)
      REGISTER_WRITE: return "register write";
      TABLE_ACCESS:   return "table access";
      default:        return "clear";
    endcase
  endfunction

  function automatic string counted(input int count, input string name);
    string plural;
    plural = (name.substr(name.len() - 2, name.len() - 1) == "ss") ? {name, "es"} : {name, "s"};
    return $sformatf("%0d %s", count, (count == 1) ? name : plural);
  endfunction

  // Services in [from, to), listed against the reset assertion
  function automatic int services_between(input real from, input real to, input real assertion, output string text);
    int count;
    count = 0;
    text = "";
    foreach (service_times[index]) begin
      if (service_times[index] >= from && service_times[index] < to) begin
        count++;
        text = {text, (text == "") ? "" : ", ",
                $sformatf("%s at %.1f ns after the assertion", service_name(service_kinds[index]),
                          service_times[index] - assertion)};
      end
    end
    return count;
  endfunction

  // ====================================================================
  // Register master
  // ====================================================================

  // Answers seen in the middle of each clk_reg cycle, just after the master
  int answers_seen;
  int answers_taken;

  always @(negedge clk_reg) begin
    #(MONITOR_DELAY);
    if (watching && (reg_ack !== 1'b0 || reg_err !== 1'b0)) begin
      answers_seen++;
    end
  end

  // Request sampled at edge_time, answer looked for from cycle 2
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input real edge_time, output string answer, output int cycle,
                          output logic [31:0] read_data);
    answer = "none";
    cycle = 0;
    read_data = 'x;
    wait_until(edge_time - REG_PERIOD / 2.0);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    for (int index = LOCAL_CYCLE; index <= ANSWER_CYCLES; index++) begin
      wait_until(edge_time + (index - 1.5) * REG_PERIOD);
      if (reg_ack !== 1'b0 || reg_err !== 1'b0) begin
        if (reg_ack === 1'b1 && reg_err === 1'b0) begin
          answer = "ack";
        end else if (reg_ack === 1'b0 && reg_err === 1'b1) begin
          answer = "err";
        end else begin
          answer = $sformatf("ack %b err %b", reg_ack, reg_err);
        end
        cycle = index;
        read_data = reg_rdata;
        answers_taken++;
        break;
      end
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
  endtask

  function automatic string address_name(input logic [15:0] address);
    if (address == ID_ADDRESS) begin
      return "ID";
    end else if (address == MODE_ADDRESS) begin
      return "MODE";
    end else if (address == CTX_CLEAR) begin
      return "CTX_CLEAR";
    end else if (address[15:8] == 8'h01) begin
      return $sformatf("CONTEXT[%0d]", address[7:0]);
    end else if (address >= LANE_SELECT && address < CTX_ENABLE) begin
      return $sformatf("LANE_SELECT[%0d]", address - LANE_SELECT);
    end else if (address >= CTX_ENABLE && address < CTX_CLEAR) begin
      return $sformatf("CTX_ENABLE[%0d]", address - CTX_ENABLE);
    end else if (address >= MISMATCH_COUNT_0) begin
      return $sformatf("MISMATCH_COUNT[%0d]", address - MISMATCH_COUNT_0);
    end
    return $sformatf("0x%04h", address);
  endfunction

  // Crossing transfers since the last rst_reg_n and since the core reset,
  // and the services that the acknowledged ones ask for
  int crossing_transfers;
  int core_transfers;
  int expected_services[3];
  int worst_after;

  // Last transfer as the master saw it
  real         request_edge;
  real         answer_edge;
  string       last_answer;
  int          last_cycle;
  logic [31:0] last_data;

  // One transfer, checked against the handshake: ack in cycle 2 for ID
  // and MODE, by cycle 12 across the crossing, zero data for a write
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input real edge_time, inout string problems);
    bit    crossing;
    int    limit;
    string label;
    crossing = (address != ID_ADDRESS && address != MODE_ADDRESS);
    label = {address_name(address), write ? " write" : " read"};
    transfer(write, address, data, edge_time, last_answer, last_cycle, last_data);
    request_edge = edge_time;
    answer_edge = edge_time + (last_cycle - LOCAL_CYCLE) * REG_PERIOD;
    limit = crossing ? CROSSING_CYCLES : LOCAL_CYCLE;

    if (crossing && (last_answer == "ack" || (last_answer == "err" && last_cycle > LOCAL_CYCLE))) begin
      crossing_transfers++;
      core_transfers++;
    end
    if (crossing && last_answer == "ack") begin
      if (address[15:8] == 8'h01) begin
        expected_services[TABLE_ACCESS]++;
      end else if (address == CTX_CLEAR && write) begin
        expected_services[TABLE_ACCESS]++;
        expected_services[CLEAR]++;
      end else if (write) begin
        expected_services[REGISTER_WRITE]++;
      end
    end

    if (last_answer == "none") begin
      add_problem(problems, $sformatf("%s not answered in %0d cycles", label, ANSWER_CYCLES));
    end else if (last_answer != "ack" || last_cycle > limit || (!crossing && last_cycle != LOCAL_CYCLE)) begin
      add_problem(problems, $sformatf("%s answered %s in cycle %0d, ack by cycle %0d expected", label, last_answer, last_cycle, limit));
    end else if (write && last_data !== 32'd0) begin
      add_problem(problems, $sformatf("%s returned 0x%08h", label, last_data));
    end
  endtask

  // Worst answer cycle of the accesses after a reset
  task automatic note_after();
    if (last_cycle > worst_after) begin
      worst_after = last_cycle;
    end
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected,
                            input real edge_time, inout string problems);
    access(1'b0, address, 32'd0, edge_time, problems);
    if (last_answer == "ack" && last_data !== expected) begin
      add_problem(problems, $sformatf("%s read 0x%08h, 0x%08h expected", address_name(address), last_data, expected));
    end
  endtask

  // Mismatches counted since the acknowledged clear, one per slot. The
  // clear lands between its request edge and its answer and the read
  // samples between its own two, and one slot is allowed either side.
  function automatic string count_check(input real clear_request, input real clear_answer,
                                        input real read_request, input real read_answer,
                                        input logic [31:0] count, inout string problems);
    int    lowest;
    int    highest;
    string text;
    lowest  = $rtoi($floor((read_request - clear_answer) / slot_length())) - 1;
    highest = $rtoi($ceil((read_answer - clear_request) / slot_length())) + 1;
    text = $sformatf("MISMATCH_COUNT[0] %0d, %0d to %0d expected", count, lowest, highest);
    if ($isunknown(count) || int'(count) < lowest || int'(count) > highest) begin
      add_problem(problems, text);
    end
    return text;
  endfunction

  // ====================================================================
  // Resets and accesses after them
  // ====================================================================

  task automatic register_reset(input real assert_time, input real length);
    wait_until(assert_time);
    rst_reg_n = 1'b0;
    crossing_transfers = 0;
    wait_until(assert_time + length);
    rst_reg_n = 1'b1;
  endtask

  // Next crossing write and read back, then MODE, which the reset keeps
  int          select_toggle;
  logic [31:0] select_2;

  task automatic write_and_read_back(inout string problems);
    select_2 = select_toggle[0] ? NO_NEIGHBOR_ALT : NO_NEIGHBOR;
    select_toggle++;
    access(1'b1, LANE_SELECT + 16'd2, select_2, soon(), problems);
    note_after();
    read_check(LANE_SELECT + 16'd2, select_2, soon(), problems);
    note_after();
    read_check(MODE_ADDRESS, {31'd0, narrow}, soon(), problems);
  endtask

  // Service counts since a start index against those expected
  task automatic service_check(input int first_service, input int expected_before[3], inout string problems,
                               output string text);
    int seen[3];
    int expected[3];
    seen = '{0, 0, 0};
    for (int index = first_service; index < service_kinds.size(); index++) begin
      seen[service_kinds[index]]++;
    end
    text = "";
    for (int kind = REGISTER_WRITE; kind <= CLEAR; kind++) begin
      expected[kind] = expected_services[kind] - expected_before[kind];
      text = {text, (kind == REGISTER_WRITE) ? "" : ", ", $sformatf("%0d of %s", seen[kind], counted(expected[kind], service_name(kind)))};
      if (seen[kind] != expected[kind]) begin
        add_problem(problems, $sformatf("%s served for %0d accepted", counted(seen[kind], service_name(kind)), expected[kind]));
      end
    end
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  int    resets;
  int    idle_resets;
  string case_lines[4];
  string idle_problems;
  int    failed_idle;
  int    variant_resets[2];
  int    variant_failures[2];
  string variant_first[2];
  string variant_list[2];
  int    stray_before;

  function automatic int strays();
    return answers_seen - answers_taken;
  endfunction

  // The next accesses after a reset, the services since first_service and
  // any answer outside a transfer
  task automatic check_after_reset(input int first_service, input int expected_before[3], inout string problems,
                                   inout string after_problems, output string service_text);
    write_and_read_back(after_problems);
    wait_until($realtime + 1.0);
    service_check(first_service, expected_before, problems, service_text);
    if (strays() != stray_before) begin
      add_problem(after_problems, $sformatf("%s outside a transfer", counted(strays() - stray_before, "answer")));
    end
  endtask

  // One more reset, idle after it or not
  task automatic count_idle_reset(input string after_problems);
    resets++;
    idle_resets++;
    if (after_problems != "") begin
      failed_idle++;
      add_problem(idle_problems, $sformatf("reset %0d: %s", resets, after_problems));
    end
  endtask

  // Case 1: counter cleared before rst_reg_n alone, in func_w
  task automatic counter_case();
    string       problems;
    string       after_problems;
    string       during_text;
    string       count_text;
    string       service_text;
    real         clear_request;
    real         clear_answer;
    real         assert_time;
    real         release_time;
    int          during;
    int          first_service;
    int          expected_before[3];
    int          transfers;

    problems = "";
    after_problems = "";
    first_service = service_times.size();
    expected_before = expected_services;
    stray_before = strays();

    // Power-up set-up, 20 crossing writes
    for (int lane = 0; lane < 4; lane++) begin
      access(1'b1, LANE_SELECT + 16'(lane), (lane == 0) ? NEIGHBORS_4_5 : NO_NEIGHBOR, soon(), problems);
    end
    for (int lane = 0; lane < 4; lane++) begin
      access(1'b1, CTX_ENABLE + 16'(lane), 32'd1, soon(), problems);
    end
    for (int lane = 0; lane < 4; lane++) begin
      access(1'b1, CONTEXT + 16'(32 * lane), PARAMETERS, soon(), problems);
    end
    for (int lane = 0; lane < 4; lane++) begin
      access(1'b1, CONTEXT + 16'(128 + 32 * lane), FREQUENCY, soon(), problems);
    end
    for (int lane = 0; lane < 4; lane++) begin
      access(1'b1, CTX_CLEAR, 32'(lane) << 8, soon(), problems);
    end
    if (crossing_transfers != SETUP_WRITES) begin
      add_problem(problems, $sformatf("%0d set-up transfers crossed, %0d expected", crossing_transfers, SETUP_WRITES));
    end

    // Traffic, then the 21st crossing transfer clears the counter
    traffic_on = 1'b1;
    wait_until($realtime + COUNT_LEAD);
    access(1'b1, MISMATCH_COUNT_0, 32'd0, soon(), problems);
    clear_request = request_edge;
    clear_answer = answer_edge;
    transfers = crossing_transfers;

    // rst_reg_n alone 2 us after the answer, read 2 us after the release
    assert_time = next_rise(clear_answer + LONG_WAIT) - 20.0;
    release_time = assert_time + 200.0;
    register_reset(assert_time, 200.0);
    wait_until(release_time + LONG_WAIT);
    access(1'b0, MISMATCH_COUNT_0, 32'd0, soon(), after_problems);
    note_after();
    if (last_answer == "ack") begin
      count_text = count_check(clear_request, clear_answer, request_edge, answer_edge, last_data, problems);
    end else begin
      count_text = "MISMATCH_COUNT[0] not read";
    end
    during = services_between(clear_answer, request_edge, assert_time, during_text);
    if (during != 0) begin
      add_problem(problems, $sformatf("%s between the clear's answer and the read (%s)", counted(during, "service"), during_text));
    end
    check_after_reset(first_service, expected_before, problems, after_problems, service_text);

    count_idle_reset(after_problems);
    $display("reset %0d, func_w, counter case: %s", resets, (after_problems == "") ? "idle after" : {"not idle after (", after_problems, ")"});
    case_lines[0] = $sformatf("case 1 counter clear then rst_reg_n alone, func_w: crossing transfer %0d clears MISMATCH_COUNT[0], answered at %.1f ns, rst_reg_n low 200 ns at %.1f ns, read 2 us after the release: %s, %s in between, %s: %s",
                              transfers, clear_answer, assert_time, count_text, counted(during, "service"), service_text,
                              (problems == "") ? "PASS" : {"FAIL (", problems, ")"});
  endtask

  // Case 2 or 4: the last write before rst_reg_n alone, the services of
  // the core half around the reset, and the next accesses from the first
  // cycle after the release
  task automatic crossing_case(input int mode, input int kind, input bit odd, input real length,
                               input real gap, input real offset);
    string       problems;
    string       after_problems;
    string       during_text;
    string       count_text;
    string       service_text;
    string       kind_text;
    logic [15:0] address;
    logic [31:0] data;
    real         last_request;
    real         last_answer_edge;
    real         assert_time;
    real         release_time;
    real         first_edge;
    int          during;
    int          first_service;
    int          expected_before[3];
    int          transfers;
    int          total;
    int          first_cycle;

    problems = "";
    after_problems = "";
    count_text = "";
    first_service = service_times.size();
    expected_before = expected_services;
    stray_before = strays();

    // One read first where the write must be odd or even
    if (((crossing_transfers + 1) % 2 == 1) != odd) begin
      read_check(LANE_SELECT, NEIGHBORS_4_5, soon(), problems);
    end

    // Last write
    case (kind)
      COUNTER_CLEAR: begin
        address = MISMATCH_COUNT_0;
        data = 32'd0;
      end
      SELECT_WRITE: begin
        address = LANE_SELECT + 16'd1;
        data = resets[0] ? NO_NEIGHBOR_ALT : NO_NEIGHBOR;
      end
      TABLE_WRITE: begin
        address = SPARE_CONTEXT;
        data = 32'h00A5_0000 | 32'(resets);
      end
      default: begin
        address = CTX_CLEAR;
        data = 32'(resets % 4) << 8;
      end
    endcase
    access(1'b1, address, data, soon(), problems);
    last_request = request_edge;
    last_answer_edge = answer_edge;
    transfers = crossing_transfers;
    total = core_transfers;
    kind_text = {address_name(address), " write"};

    // rst_reg_n alone, offset ns before a clk_reg edge
    assert_time = next_rise(last_answer_edge + gap) - offset;
    release_time = assert_time + length;
    register_reset(assert_time, length);

    // First read at the first edge that can take it
    first_edge = next_rise(release_time) + 2.0 * REG_PERIOD;
    case (kind)
      COUNTER_CLEAR: begin
        access(1'b0, MISMATCH_COUNT_0, 32'd0, first_edge, after_problems);
        if (last_answer == "ack") begin
          count_text = {", ", count_check(last_request, last_answer_edge, request_edge, answer_edge, last_data, problems)};
        end
      end
      SELECT_WRITE, TABLE_WRITE: begin
        read_check(address, data, first_edge, after_problems);
      end
      default: begin
        read_check(LANE_SELECT, NEIGHBORS_4_5, first_edge, after_problems);
      end
    endcase
    first_cycle = last_cycle;
    note_after();
    during = services_between(last_answer_edge, first_edge, assert_time, during_text);
    if (during != 0) begin
      add_problem(problems, $sformatf("%s during the reset (%s)", counted(during, "service"), during_text));
    end
    check_after_reset(first_service, expected_before, problems, after_problems, service_text);

    // Report
    count_idle_reset(after_problems);
    variant_resets[mode]++;
    if (problems != "") begin
      variant_failures[mode]++;
      variant_list[mode] = {variant_list[mode], (variant_list[mode] == "") ? "" : " ", $sformatf("%0d", resets)};
      if (variant_first[mode] == "") begin
        variant_first[mode] = $sformatf("reset %0d: %s", resets, problems);
      end
    end
    $display("reset %0d, %s, %s as crossing transfer %0d since rst_reg_n and %0d since the core reset, rst_reg_n low %.0f ns from %.0f ns after its answer, %.0f ns before a clk_reg edge: %s during the reset, %s%s, first read in cycle %0d%s: %s",
             resets, narrow ? "func_n" : "func_w", kind_text, transfers, total, length,
             assert_time - last_answer_edge, offset, counted(during, "service"), service_text, count_text, first_cycle,
             (after_problems == "") ? ", idle after" : {", not idle after (", after_problems, ")"},
             (problems == "") ? "PASS" : {"FAIL (", problems, ")"});
  endtask

  // Switch to func_n with the lanes idle
  task automatic switch_to_narrow(inout string problems);
    traffic_on = 1'b0;
    wait_until($realtime + DRAIN_LENGTH);
    access(1'b1, MODE_ADDRESS, 32'd1, soon(), problems);
    wait_until($realtime + 2.0 * REG_PERIOD);
    narrow = 1'b1;
    wait_until($realtime + MODE_WAIT);
    read_check(MODE_ADDRESS, 32'd1, soon(), problems);
    traffic_on = 1'b1;
    wait_until($realtime + COUNT_LEAD);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  // The count since the core reset follows 1, 0, 0, 1 in every four
  // resets, so each kind of write meets the counts since rst_reg_n and
  // since the core reset in all four pairs of odd and even
  int    since_core_pattern[4] = '{1, 0, 0, 1};
  real   lengths[3]            = '{200.0, 260.0, 2000.0};
  real   offsets[4]            = '{3.0, 12.0, 26.0, 41.0};
  string switch_problems;
  string verdict;
  int    passes;

  task automatic crossing_cases(input int mode);
    bit odd;
    for (int variant = 0; variant < VARIANTS; variant++) begin
      odd = since_core_pattern[variant % 4] ^ ((core_transfers - crossing_transfers) % 2);
      crossing_case(mode, (variant / 4) % 4, odd, lengths[variant / 16], 400.0 + 37.0 * (variant % 7),
                    offsets[variant % 4]);
    end
  endtask

  function automatic string crossing_line(input int number, input int mode);
    return $sformatf("case %0d crossing alone, %s, %0d resets after odd and even transfer counts, 200, 260 and 2000 ns: %0d failed%s: %s",
                     number, (mode == 0) ? "func_w" : "func_n", variant_resets[mode], variant_failures[mode],
                     (variant_list[mode] == "") ? "" : {" (resets ", variant_list[mode], ")"},
                     (variant_failures[mode] == 0 && variant_resets[mode] > 0) ? "PASS" : {"FAIL (", variant_first[mode], ")"});
  endfunction

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #1000.0;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #1000.0;
    watching = 1'b1;
    idle_problems = "";
    switch_problems = "";

    // Cases 1 and 2 in func_w
    counter_case();
    crossing_cases(0);
    case_lines[1] = crossing_line(2, 0);

    // Case 4 in func_n
    switch_to_narrow(switch_problems);
    crossing_cases(1);
    case_lines[3] = crossing_line(4, 1);
    if (switch_problems != "") begin
      case_lines[3] = $sformatf("case 4 crossing alone, func_n: FAIL (switch to func_n: %s)", switch_problems);
    end

    // Case 3 over every reset
    case_lines[2] = $sformatf("case 3 both halves idle after each of %0d resets, next read and write acknowledged with their data by cycle %0d of %0d, %0d probe samples unknown: %s",
                              idle_resets, worst_after, CROSSING_CYCLES, unknown_strobes,
                              (failed_idle == 0 && unknown_strobes == 0 && idle_resets > 0) ? "PASS"
                              : {"FAIL (", (unknown_strobes != 0) ? "unknown probe samples; " : "", idle_problems, ")"});

    foreach (case_lines[index]) begin
      $display("%s", case_lines[index]);
      if (case_lines[index].substr(case_lines[index].len() - 4, case_lines[index].len() - 1) == "PASS") begin
        passes++;
      end
    end
    $display("register reset at %.3f ns: %0d of %0d cases passed", wb_period, passes, 4);
    verdict = (passes == 4) ? "BENCH PASS" : "BENCH FAIL";
    $display("%s", verdict);
    $finish;
  end

endmodule
