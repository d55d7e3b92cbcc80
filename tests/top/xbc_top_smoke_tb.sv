// ======================================================================
// xbc_top_smoke_tb.sv
// Top-level smoke test with a lane stand-in
// ======================================================================

`timescale 1ns/1ps

module xbc_top_smoke_tb;

  localparam real NB_HALF  = 5.208;
  localparam real REG_HALF = 25.0;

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
  real wb_high       = high_phase(wb_period);
  real wb_low        = wb_period - high_phase(wb_period);
  real minimum_phase = high_phase(wb_period);

  logic        clk_wb = 1'b0;
  logic        clk_nb = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        run_wb = 1'b1;
  logic        run_nb = 1'b1;
  logic [5:0]        s_tvalid = '0;
  logic [5:0][19:0]  s_tdata = '0;
  logic [5:0][4:0]   s_tid = '0;
  logic [3:0]        m_tvalid;
  logic [3:0][31:0]  m_tdata;
  logic [3:0][4:0]   m_tid;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic [27:0] scan_out;
  int          errors = 0;
  int          break_check = 0;
  bit          lane_stub;

  // Clocks
  always begin
    #(clk_wb ? wb_high : wb_low);
    if (run_wb) clk_wb = ~clk_wb;
  end

  always begin
    #(NB_HALF);
    if (run_nb) clk_nb = ~clk_nb;
  end

  always #(REG_HALF) clk_reg = ~clk_reg;

  // Design
  xbc_top dut (
    .clk_wb (clk_wb), .clk_nb (clk_nb), .clk_reg (clk_reg), .clk_scan (clk_scan),
    .rst_core_n (rst_core_n), .rst_reg_n (rst_reg_n),
    .s_beam0_tvalid (s_tvalid[0]), .s_beam0_tdata (s_tdata[0]), .s_beam0_tid (s_tid[0]),
    .s_beam1_tvalid (s_tvalid[1]), .s_beam1_tdata (s_tdata[1]), .s_beam1_tid (s_tid[1]),
    .s_beam2_tvalid (s_tvalid[2]), .s_beam2_tdata (s_tdata[2]), .s_beam2_tid (s_tid[2]),
    .s_beam3_tvalid (s_tvalid[3]), .s_beam3_tdata (s_tdata[3]), .s_beam3_tid (s_tid[3]),
    .s_beam4_tvalid (s_tvalid[4]), .s_beam4_tdata (s_tdata[4]), .s_beam4_tid (s_tid[4]),
    .s_beam5_tvalid (s_tvalid[5]), .s_beam5_tdata (s_tdata[5]), .s_beam5_tid (s_tid[5]),
    .m_beam0_tvalid (m_tvalid[0]), .m_beam0_tdata (m_tdata[0]), .m_beam0_tid (m_tid[0]),
    .m_beam1_tvalid (m_tvalid[1]), .m_beam1_tdata (m_tdata[1]), .m_beam1_tid (m_tid[1]),
    .m_beam2_tvalid (m_tvalid[2]), .m_beam2_tdata (m_tdata[2]), .m_beam2_tid (m_tid[2]),
    .m_beam3_tvalid (m_tvalid[3]), .m_beam3_tdata (m_tdata[3]), .m_beam3_tid (m_tid[3]),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_err (reg_err), .reg_rdata (reg_rdata),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (28'd0), .scan_out (scan_out)
  );

  // Checks
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("check failed: %s", message);
    end
  endtask

  // Register access, returns the cycle count from the request
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_value, output bit failed, output int cycles);
    @(posedge clk_reg);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles    = 0;
    // Outputs sampled in mid-cycle, so cycles is the cycle that answers
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (!reg_ack && !reg_err && cycles < 100);
    read_value = reg_rdata;
    failed     = reg_err;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit failed;
    int cycles;
    access(1'b1, address, data, value, failed, cycles);
    check(!failed && cycles <= 12, $sformatf("write 0x%04h: err %0d after %0d cycles", address, failed, cycles));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit failed;
    int cycles;
    access(1'b0, address, 32'd0, value, failed, cycles);
    check(!failed && value == expected,
          $sformatf("read 0x%04h: got 0x%08h err %0d, expected 0x%08h", address, value, failed, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input int max_cycles);
    logic [31:0] value;
    bit failed;
    int cycles;
    access(write, address, 32'd0, value, failed, cycles);
    check(failed && cycles <= max_cycles && value == 32'd0,
          $sformatf("access 0x%04h: err %0d after %0d cycles, expected err within %0d",
                    address, failed, cycles, max_cycles));
  endtask

  // Beam samples, one clk_core cycle wide
  task automatic send(input logic [5:0] beams, input logic [19:0] data, input logic [4:0] sample_context,
                      input logic [5:0] other_beams = 6'd0, input logic [4:0] other_context = 5'd0);
    @(posedge dut.clk_core);
    #1;
    for (int beam = 0; beam < 6; beam++) begin
      if (beams[beam] || other_beams[beam]) begin
        s_tvalid[beam] = 1'b1;
        s_tdata[beam]  = data ^ 20'(beam);
        s_tid[beam]    = beams[beam] ? sample_context : other_context;
      end
    end
    @(posedge dut.clk_core);
    #1;
    s_tvalid = '0;
  endtask

  // Lane 0 port monitor
  int          lane0_samples = 0;
  logic [19:0] lane0_own;
  logic [19:0] lane0_nb0;
  logic [19:0] lane0_nb1;
  logic [31:0] lane0_param;
  logic [4:0]  lane0_ctx;
  int          lane1_clears = 0;
  logic [4:0]  lane1_clear_ctx;
  logic [15:0] lane1_clear_freq;
  int          m0_outputs = 0;
  logic [31:0] m0_data;

  always @(posedge dut.clk_core) begin
    // Counted only while the lanes are out of reset
    if (dut.core_rst_n) begin
      if (dut.u_lane0.in_valid) begin
        lane0_samples++;
        lane0_own   = dut.u_lane0.in_own;
        lane0_nb0   = dut.u_lane0.in_nb0;
        lane0_nb1   = dut.u_lane0.in_nb1;
        lane0_param = dut.u_lane0.in_param;
        lane0_ctx   = dut.u_lane0.in_ctx;
      end
      if (dut.u_lane1.in_clear) begin
        lane1_clears++;
        lane1_clear_ctx  = dut.u_lane1.in_clear_ctx;
        lane1_clear_freq = dut.u_lane1.in_clear_freq;
      end
      if (m_tvalid[0]) begin
        m0_outputs++;
        m0_data = m_tdata[0];
      end
    end
  end


  // Lane slot spacing and table words under traffic
  int          core_cycle = 0;
  int          last_slot [4];
  int          slot_errors = 0;
  int          param_errors = 0;
  int          traffic_samples = 0;
  bit          traffic_check = 1'b0;

  always @(posedge dut.clk_core) begin
    core_cycle++;
    for (int lane = 0; lane < 4; lane++) begin
      if (!dut.core_rst_n) begin
        last_slot[lane] = 0;
      end else if (dut.lane_in_slot[lane]) begin
        if (last_slot[lane] != 0 && core_cycle - last_slot[lane] != 8) slot_errors++;
        if (lane > 0 && last_slot[lane-1] != 0 && core_cycle - last_slot[lane-1] != 2) slot_errors++;
        last_slot[lane] = core_cycle;
      end
      if (traffic_check && dut.lane_in_valid[lane]) begin
        traffic_samples++;
        if (dut.lane_in_param[lane] != table_word(lane, dut.lane_in_ctx[lane])) begin
          param_errors++;
          $display("lane %0d context %0d parameter 0x%08h", lane, dut.lane_in_ctx[lane], dut.lane_in_param[lane]);
        end
      end
    end
  end

  function automatic logic [31:0] table_word(input int lane, input logic [4:0] word_context);
    return 32'h00a0_0000 | (lane << 8) | 32'(word_context);
  endfunction

  // Core clock phases: no high or low phase under half a clk_wb period
  realtime last_edge = 0;
  int  short_phases = 0;
  real shortest_phase = 1.0e9;

  // From a random start state both gates can be open until the reset has
  // reached them, so phases are checked once it has
  always @(dut.clk_core) begin
    if ($time > 300 && last_edge != 0 && ($realtime - last_edge) < shortest_phase) begin
      shortest_phase = $realtime - last_edge;
    end
    if ($time > 300 && last_edge != 0 && ($realtime - last_edge) < minimum_phase - 0.0005) begin
      short_phases++;
      $display("short clk_core phase of %0.3f ns at %0t", $realtime - last_edge, $time);
    end
    last_edge = $realtime;
  end

  // Control outputs known once both resets have ended
  int unknown_outputs = 0;

  always @(posedge clk_reg) begin
    if ($time > 600 && $isunknown({m_tvalid, reg_ack, reg_err, dut.clk_core, scan_out})) begin
      unknown_outputs++;
    end
  end

  // Period of clk_core over 8 cycles
  task automatic measure_core(output real period);
    realtime start;
    @(posedge dut.clk_core);
    start = $realtime;
    repeat (8) @(posedge dut.clk_core);
    period = ($realtime - start) / 8.0;
  endtask

  logic [31:0] value;
  bit          failed;
  int          cycles;
  real         period;
  int          answers;

  initial begin
    lane_stub = $test$plusargs("lane_stub");
    if ($value$plusargs("break=%d", break_check)) begin
      $display("deliberately wrong expectation %0d", break_check);
    end

    // Both resets, asserted with an edge so a random start state clears
    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #400;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (3) @(posedge clk_reg);

    // Register-domain registers
    access(1'b0, 16'h0000, 32'd0, value, failed, cycles);
    check(!failed && cycles == 2 && value == (break_check == 1 ? 32'h0 : 32'h5842_4331),
          $sformatf("ID read 0x%08h after %0d cycles", value, cycles));
    read_expect(16'h0001, 32'd0);
    expect_error(1'b1, 16'h0000, 2);
    expect_error(1'b0, 16'h0002, 2);
    expect_error(1'b0, 16'h0016, 2);
    expect_error(1'b0, 16'h0200, 2);

    // Core registers and reset values
    read_expect(16'h0020, 32'h0000_0077);
    read_expect(16'h0013, 32'd0);
    write_ok(16'h0013, 32'hffff_fffd);
    read_expect(16'h0013, 32'd5);
    write_ok(16'h0013, 32'd0);
    write_ok(16'h0020, 32'h0000_0014);
    read_expect(16'h0020, 32'h0000_0014);
    write_ok(16'h0024, 32'h0000_0004);
    read_expect(16'h0024, 32'h0000_0004);
    read_expect(16'h0028, 32'd0);

    // Context table
    write_ok(16'h0102, 32'h0000_2abc);
    write_ok(16'h0105, 32'h1234_5678);
    read_expect(16'h0105, 32'h1234_5678);
    read_expect(16'h0102, 32'h0000_2abc);
    write_ok(16'h01a3, 32'h0000_beef);
    read_expect(16'h01a3, 32'h0000_beef);

    // Context clear of lane 1, context 3
    write_ok(16'h0028, 32'h0000_0103);
    check(lane1_clears == 1 && lane1_clear_ctx == 5'd3 && lane1_clear_freq == 16'hbeef,
          $sformatf("clear seen %0d times, context %0d, frequency 0x%04h",
                    lane1_clears, lane1_clear_ctx, lane1_clear_freq));

    // One sample through lane 0: neighbor 0 is beam 4, neighbor 1 beam 1
    s_tvalid = '0;
    send(6'b010001, 20'h12345, 5'd2, 6'b000010, 5'd7);
    repeat (40) @(posedge dut.clk_core);
    check(lane0_samples == 1, $sformatf("lane 0 got %0d samples", lane0_samples));
    check(lane0_own == 20'h12345 && lane0_nb0 == (20'h12345 ^ 20'd4) && lane0_nb1 == 20'd0,
          $sformatf("lane 0 own 0x%05h nb0 0x%05h nb1 0x%05h", lane0_own, lane0_nb0, lane0_nb1));
    check(lane0_param == 32'h0000_2abc && lane0_ctx == 5'd2,
          $sformatf("lane 0 parameter 0x%08h context %0d", lane0_param, lane0_ctx));
    // The lane stand-in answers every sample; the lane outputs from the fourth
    if (lane_stub) begin
      check(m0_outputs == 1 && m0_data[23:0] == {10'h048, 2'b00, 10'h345, 2'b00},
            $sformatf("m_beam0 %0d outputs, data 0x%08h", m0_outputs, m0_data));
    end
    read_expect(16'h003c, 32'd1);
    write_ok(16'h003c, 32'd0);
    read_expect(16'h003c, 32'd0);

    // Overrun on beam 2, drop on lane 3
    wait (dut.phase == 3'd2);
    send(6'b001100, 20'h00001, 5'd9);
    send(6'b000100, 20'h00002, 5'd9);
    repeat (24) @(posedge dut.clk_core);
    read_expect(16'h0032, 32'd1);
    read_expect(16'h003b, 32'd1);
    write_ok(16'h0032, 32'd0);
    read_expect(16'h0032, 32'd0);

    // Full traffic on all lanes with table reads and writes
    for (int lane = 0; lane < 4; lane++) begin
      write_ok(16'h0024 + 16'(lane), 32'hffff_ffff);
      for (int word_context = 0; word_context < 4; word_context++) begin
        write_ok(16'h0100 + 16'(32 * lane + word_context), table_word(lane, 5'(word_context)));
      end
    end
    traffic_check = 1'b1;
    fork
      begin
        for (int slot_count = 0; slot_count < 60; slot_count++) begin
          send(6'b001111, 20'(slot_count), 5'(slot_count % 4));
          repeat (6) @(posedge dut.clk_core);
        end
      end
      begin
        for (int round = 0; round < 6; round++) begin
          read_expect(16'h0100 + 16'(32 * (round % 4) + 1), table_word(round % 4, 5'd1));
          write_ok(16'h01f0 + 16'(round), 32'(round));
          read_expect(16'h01f0 + 16'(round), 32'(round));
        end
      end
    join
    repeat (16) @(posedge dut.clk_core);
    traffic_check = 1'b0;
    check(traffic_samples == 240 && param_errors == 0,
          $sformatf("traffic: %0d samples, %0d wrong table words", traffic_samples, param_errors));
    for (int lane = 0; lane < 4; lane++) begin
      write_ok(16'h0024 + 16'(lane), lane == 0 ? 32'h0000_0004 : 32'd0);
    end
    write_ok(16'h003c, 32'd0);

    // Alignment delay of 2 slots on beam 0
    write_ok(16'h0010, 32'd2);
    lane0_samples = 0;
    send(6'b000001, 20'h00777, 5'd2);
    repeat (12) @(posedge dut.clk_core);
    check(lane0_samples == 0, "delayed sample arrived early");
    repeat (20) @(posedge dut.clk_core);
    check(lane0_samples == 1 && lane0_own == 20'h00777,
          $sformatf("delayed sample: %0d samples, own 0x%05h", lane0_samples, lane0_own));

    // Register-domain reset alone keeps MODE and the core
    write_ok(16'h0001, 32'd1);
    #200;
    measure_core(period);
    check(period > 10.3 && period < 10.5, $sformatf("narrowband period %0.3f", period));
    @(posedge clk_reg);
    #3;
    rst_reg_n = 1'b0;
    #200;
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    @(posedge clk_reg);
    read_expect(16'h0001, 32'd1);
    read_expect(16'h0010, 32'd2);

    // Core reset alone: core registers cleared, MODE kept, err meanwhile
    @(posedge clk_reg);
    #3;
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    expect_error(1'b0, 16'h0010, 2);
    read_expect(16'h0001, 32'd1);
    #200;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    read_expect(16'h0010, 32'd0);
    read_expect(16'h0020, 32'h0000_0077);
    read_expect(16'h0001, 32'd1);
    measure_core(period);
    check(period > 10.3 && period < 10.5, $sformatf("narrowband period after core reset %0.3f", period));

    // Back to wideband
    write_ok(16'h0001, 32'd0);
    #100;
    measure_core(period);
    check(period > wb_period - 0.1 && period < wb_period + 0.1, $sformatf("wideband period %0.3f", period));

    // Stopped core clock: time-out, busy, then the late answer is dropped
    run_wb = 1'b0;
    #100;
    access(1'b0, 16'h0013, 32'd0, value, failed, cycles);
    check(failed && cycles == 33, $sformatf("time-out err %0d after %0d cycles", failed, cycles));
    expect_error(1'b0, 16'h0013, 2);
    read_expect(16'h0000, 32'h5842_4331);
    run_wb = 1'b1;
    #300;
    write_ok(16'h0013, 32'd6);
    read_expect(16'h0013, 32'd6);

    // Core reset during an open table read: err, or ack if already answered
    fork
      access(1'b0, 16'h0105, 32'd0, value, failed, cycles);
      begin
        repeat (2) @(posedge clk_reg);
        #7;
        rst_core_n = 1'b0;
      end
    join
    check(cycles <= 6 && (failed || value == 32'h1234_5678),
          $sformatf("core reset in transfer: err %0d after %0d cycles, data 0x%08h", failed, cycles, value));
    #200;
    rst_core_n = 1'b1;

    // Retry from the first cycle after the pin release until served
    answers = 0;
    do begin
      access(1'b0, 16'h0013, 32'd0, value, failed, cycles);
      answers++;
    end while (failed && answers < 10);
    check(!failed && value == 32'd0, $sformatf("after core reset: err %0d value 0x%08h", failed, value));

    // Register-domain reset during an open transfer drops it silently
    answers = 0;
    fork
      begin
        @(posedge clk_reg);
        #1;
        reg_req   = 1'b1;
        reg_write = 1'b1;
        reg_addr  = 16'h0014;
        reg_wdata = 32'd3;
        @(posedge clk_reg);
        #3;
        rst_reg_n = 1'b0;
        #1;
        reg_req = 1'b0;
        #200;
        rst_reg_n = 1'b1;
      end
      begin
        repeat (10) begin
          @(negedge clk_reg);
          if (reg_ack || reg_err) answers++;
        end
      end
    join
    check(answers == 0, $sformatf("%0d answers to a transfer dropped by reset", answers));

    // First cycle after the register-domain release
    @(posedge clk_reg);
    access(1'b0, 16'h0000, 32'd0, value, failed, cycles);
    check(!failed && cycles == 2 && value == 32'h5842_4331,
          $sformatf("first access after reset: err %0d, %0d cycles, 0x%08h", failed, cycles, value));
    read_expect(16'h0001, 32'd0);
    value = 32'd0;
    access(1'b0, 16'h0014, 32'd0, value, failed, cycles);
    check(!failed && (value == 32'd0 || value == 32'd3),
          $sformatf("dropped write left 0x%08h, err %0d", value, failed));

    // Samples during core reset are dropped, the first after it is taken
    @(posedge clk_reg);
    #3;
    rst_core_n = 1'b0;
    s_tvalid[0] = 1'b1;
    s_tid[0]    = 5'd2;
    #200;
    rst_core_n = 1'b1;
    @(posedge dut.core_rst_n);
    repeat (3) @(posedge dut.clk_core);
    #1;
    s_tvalid[0] = 1'b0;
    repeat (4) @(posedge clk_reg);
    read_expect(16'h0030, 32'd2);

    // Register-domain reset while clk_core is stopped: errs until it runs
    run_wb = 1'b0;
    #100;
    @(posedge clk_reg);
    #3;
    rst_reg_n = 1'b0;
    #200;
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    access(1'b0, 16'h0013, 32'd0, value, failed, cycles);
    check(failed && (cycles == 2 || cycles == 33),
          $sformatf("stopped core after reset: err %0d after %0d cycles", failed, cycles));
    read_expect(16'h0001, 32'd0);
    run_wb = 1'b1;
    #300;
    read_expect(16'h0013, 32'd0);

    // Both resets return MODE to wideband
    write_ok(16'h0001, 32'd1);
    #200;
    @(posedge clk_reg);
    #3;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #200;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (4) @(posedge clk_reg);
    read_expect(16'h0001, 32'd0);
    measure_core(period);
    check(period > wb_period - 0.1 && period < wb_period + 0.1, $sformatf("wideband period after both resets %0.3f", period));

    check(slot_errors == 0, $sformatf("%0d lane slots off the 8-cycle grid or stagger", slot_errors));
    check(unknown_outputs == 0, $sformatf("%0d cycles with unknown control outputs", unknown_outputs));
    check(short_phases == 0, $sformatf("%0d short clk_core phases", short_phases));
    $display("clk_wb period %0.3f ns, shortest clk_core phase %0.3f ns of %0.3f", wb_period, shortest_phase, minimum_phase);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
