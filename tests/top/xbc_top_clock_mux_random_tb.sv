// ======================================================================
// xbc_top_clock_mux_random_tb.sv
// Core clock mux under random stops and switches
// ======================================================================

`timescale 1ns/1ps

module xbc_top_clock_mux_random_tb;

  localparam int WIDEBAND   = 0;
  localparam int NARROWBAND = 1;
  localparam int SOFTWARE   = 2;

  // Clocks and run
  localparam real NB_HALF      = 5.208;
  localparam real REG_PERIOD   = 50.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real RUN_LENGTH   = 200000.0;
  localparam real WATCHDOG     = 20000.0;

  // Random run and stop intervals, log-uniform. With +brief a third of
  // the runs are instead 1 to 15 rises of the source, and a third of the
  // stops 1 to 15 of its cycles, both uniform.
  localparam real START_STOPPED     = 0.25;
  localparam real INTERVAL_SHORTEST = 20.0;
  localparam real INTERVAL_LONGEST  = 3000.0;
  localparam real BRIEF_CHANCE      = 1.0 / 3.0;
  localparam int  BRIEF_LONGEST     = 15;
  localparam int  BRIEF_RUNS_LEAST  = 20;

  // Software rules
  localparam real WRITE_CHANCE  = 0.25;
  localparam real TARGET_RUN    = 200.0;
  localparam real OLD_RUN       = 200.0;
  localparam real OLD_STOP      = 100.0;
  localparam real WRITE_SPACING = 500.0;
  localparam real RESUME_HOLD   = 300.0;
  localparam int  SWITCH_RISES  = 4;

  // Checks
  localparam real PHASE_START   = 150.0;
  localparam real SOURCE_RUN    = 150.0;
  localparam real SWITCH_SETTLE = 150.0;
  localparam int  WRITES_LEAST  = 20;
  localparam int  RISES_LEAST   = 2000;
  localparam int  REPORT_LIMIT  = 5;

  // clk_wb period of the speed grade under test (+period_ns). A source is
  // high for half its period rounded down to the 1 ps grid, and no clk_core
  // phase may be shorter than that high phase.
  function automatic real period_argument();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 6.667;
    end
    return period;
  endfunction

  function automatic int seed_argument();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    return seed;
  endfunction

  real wb_period     = period_argument();
  real wb_high       = $floor(wb_period * 500.0 + 0.001) / 1000.0;
  real minimum_phase = wb_high;
  int  seed          = seed_argument();
  bit  trace         = $test$plusargs("trace");
  bit  brief         = $test$plusargs("brief");

  logic clk_wb = 1'b0;
  logic clk_nb = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic mode_narrow = 1'b0;
  logic clk_core;
  logic clk_bank;
  logic clk_register;

  xbc_top_clock_mux dut (
    .clk_wb       (clk_wb),
    .clk_nb       (clk_nb),
    .clk_reg      (clk_reg),
    .clk_scan     (1'b0),
    .rst_core_n   (rst_core_n),
    .test_mode    (1'b0),
    .mode_narrow  (mode_narrow),
    .clk_core     (clk_core),
    .clk_bank     (clk_bank),
    .clk_register (clk_register)
  );

  // Random streams
  // Each source and the software draw from a stream of their own, so a
  // change of one does not shift the others.
  longint unsigned random_state[3] = '{64'd0, 64'd0, 64'd0};

  function automatic real uniform(input int stream);
    longint unsigned value;
    random_state[stream] = random_state[stream] + 64'h9E3779B97F4A7C15;
    value = random_state[stream];
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    value = value ^ (value >> 31);
    return real'(longint'(value >> 11)) / 9007199254740992.0;
  endfunction

  function automatic real on_grid(input real value);
    return $floor(value * 1000.0) / 1000.0;
  endfunction

  function automatic real interval(input int stream);
    return on_grid(INTERVAL_SHORTEST * $exp(uniform(stream) * $ln(INTERVAL_LONGEST / INTERVAL_SHORTEST)));
  endfunction

  // The brief draws are made only with +brief, so that the other runs keep
  // their streams.
  function automatic real stop_interval(input int side);
    if (brief && uniform(side) < BRIEF_CHANCE) begin
      return on_grid((1.0 + uniform(side) * (BRIEF_LONGEST - 1)) * (high_time[side] + low_time[side]));
    end
    return interval(side);
  endfunction

  function automatic int brief_rises(input int side);
    if (brief && uniform(side) < BRIEF_CHANCE) begin
      return 1 + int'($floor(uniform(side) * BRIEF_LONGEST));
    end
    return 0;
  endfunction

  // Source and switch state
  real     high_time[2];
  real     low_time[2];
  bit      running[2] = '{1'b0, 1'b0};
  realtime run_start[2] = '{0.0, 0.0};
  realtime stop_start[2] = '{0.0, 0.0};
  realtime last_rise[2] = '{-1.0, -1.0};
  realtime hit_rise[2] = '{-1.0, -1.0};
  int      stop_count[2] = '{0, 0};
  int      brief_runs = 0;
  logic [1:0] locked = 2'b00;

  // The release of rst_core_n counts as a switch to clk_wb
  int      selected = WIDEBAND;
  realtime write_commit = RESET_LENGTH;
  realtime write_edge = RESET_LENGTH;
  bit      switch_pending = 1'b1;
  int      switch_rises = 0;
  bit      restarted = 1'b0;
  int      writes = 0;

  // Check counts
  realtime last_core_edge = -1.0;
  real     shortest = 1000.0;
  int      short_phases = 0;
  int      foreign_rises = 0;
  int      missed_rises = 0;
  int      core_rises_checked = 0;
  int      source_rises_checked = 0;

  function automatic string source_name(input int side);
    return side == WIDEBAND ? "clk_wb" : "clk_nb";
  endfunction

  function automatic logic source_level(input int side);
    return side == WIDEBAND ? clk_wb : clk_nb;
  endfunction

  // Source edges
  // A rise is logged before the edge itself, so that a clk_core rise that
  // it causes in the same time step finds it already logged.
  task automatic toggle(input int side);
    logic value;
    value = ~source_level(side);
    if (value) last_rise[side] = $realtime;
    if (side == WIDEBAND) clk_wb = value;
    else clk_nb = value;
  endtask

  task automatic next_edge(input int side);
    #(source_level(side) ? high_time[side] : low_time[side]);
    toggle(side);
  endtask

  // A stopped source resumes neither from the commit of a write until
  // RESUME_HOLD after its clk_reg edge, nor while a switch holds it
  task automatic wait_resume(input int side);
    forever begin
      if (locked[side]) begin
        wait (!locked[side]);
      end else if ($realtime >= write_commit && $realtime < write_edge + RESUME_HOLD - 0.0005) begin
        #(write_edge + RESUME_HOLD - $realtime);
      end else begin
        break;
      end
    end
  endtask

  // Run and stop a source forever. A stop starts right after the edge
  // that leaves the source at the level drawn, and a brief run counts the
  // resume among its rises. A source stopped from power-up keeps the
  // random power-up state of its own flops.
  task automatic drive_source(input int side);
    realtime run_end;
    logic    level;
    int      rises;
    int      rises_done;
    if (uniform(side) < START_STOPPED) begin
      if (uniform(side) < 0.5) toggle(side);
      stop_count[side]++;
      if (switch_pending && side != selected) locked[side] = 1'b1;
      if (trace) $display("%0.3f: %s stopped from power-up %0s", $realtime, source_name(side),
                          source_level(side) ? "high" : "low");
      #(stop_interval(side));
      wait_resume(side);
    end else begin
      #(on_grid(uniform(side) * (high_time[side] + low_time[side])));
    end
    forever begin
      toggle(side);
      running[side] = 1'b1;
      run_start[side] = $realtime;
      if (trace) $display("%0.3f: %s resumes", $realtime, source_name(side));

      rises = brief_rises(side);
      if (rises == 0) begin
        run_end = $realtime + interval(side);
        while ($realtime < run_end) begin
          next_edge(side);
        end
      end else begin
        rises_done = source_level(side);
        while (rises_done < rises) begin
          next_edge(side);
          rises_done += source_level(side);
        end
      end
      level = uniform(side) < 0.5;
      if (source_level(side) != level) begin
        next_edge(side);
      end
      running[side] = 1'b0;
      stop_start[side] = $realtime;
      stop_count[side]++;
      if (rises != 0 && side != selected && !switch_pending) brief_runs++;
      if (switch_pending && side != selected) locked[side] = 1'b1;
      if (trace) begin
        $display("%0.3f: %s stops %0s%s", $realtime, source_name(side), level ? "high" : "low",
                 rises != 0 ? $sformatf(" after %0d rises", rises) : "");
      end

      #(stop_interval(side));
      wait_resume(side);
    end
  endtask

  // Software
  // Each write is decided 5 ps ahead of its clk_reg edge, so that a resume
  // in the same time step as the edge cannot race the decision.
  realtime reg_offset;

  function automatic bit write_allowed(input realtime when);
    int  target;
    bit  old_ready;
    target = 1 - selected;
    old_ready = (running[selected] && when - run_start[selected] >= OLD_RUN)
                || (!running[selected] && when - stop_start[selected] >= OLD_STOP);
    return restarted && when - write_edge >= WRITE_SPACING && running[target]
           && when - run_start[target] >= TARGET_RUN && old_ready;
  endfunction

  task automatic software();
    realtime request;
    int      old;
    request = reg_offset;
    while (request < RESET_LENGTH + WRITE_SPACING) request += REG_PERIOD;
    forever begin
      #(request - 0.005 - $realtime);
      if (write_allowed(request) && uniform(SOFTWARE) < WRITE_CHANCE) begin
        old = selected;
        selected = 1 - old;
        write_commit = $realtime;
        write_edge = request;
        switch_pending = 1'b1;
        switch_rises = 0;
        writes++;
        if (!running[old]) locked[old] = 1'b1;
        if (trace) begin
          $display("%0.3f: write to %s, %s %0s", request, source_name(selected), source_name(old),
                   running[old] ? "running" : "stopped");
        end
        #0.305;
        mode_narrow = selected == NARROWBAND;
      end
      request += REG_PERIOD;
    end
  endtask

  task automatic drive_register_clock();
    #(reg_offset);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  endtask

  // Checks
  function automatic bit armed(input realtime when);
    return when - write_edge >= SWITCH_SETTLE && when - run_start[selected] >= SOURCE_RUN;
  endfunction

  always @(clk_core) begin
    if (last_core_edge >= PHASE_START) begin
      if ($realtime - last_core_edge < shortest) shortest = $realtime - last_core_edge;
      if ($realtime - last_core_edge < minimum_phase - 0.0005) begin
        short_phases++;
        if (short_phases <= REPORT_LIMIT) begin
          $display("FAIL: clk_core %0s phase of %0.3f ns at %0.3f ns, %s selected", clk_core ? "low" : "high",
                   $realtime - last_core_edge, $realtime, source_name(selected));
        end
      end
    end
    last_core_edge = $realtime;
  end

  always @(posedge clk_core) begin
    if (last_rise[WIDEBAND] == $realtime) hit_rise[WIDEBAND] = $realtime;
    if (last_rise[NARROWBAND] == $realtime) hit_rise[NARROWBAND] = $realtime;

    if (switch_pending && $realtime > write_edge && last_rise[selected] == $realtime) begin
      switch_rises++;
      if (switch_rises == SWITCH_RISES) begin
        switch_pending = 1'b0;
        restarted = 1'b1;
        locked = 2'b00;
      end
    end

    if (armed($realtime)) begin
      core_rises_checked++;
      if (last_rise[selected] != $realtime) begin
        foreign_rises++;
        if (foreign_rises <= REPORT_LIMIT) begin
          $display("FAIL: clk_core rise at %0.3f ns off %s, last write at %0.3f ns, %s %0s since %0.3f ns",
                   $realtime, source_name(selected), write_edge, source_name(selected),
                   running[selected] ? "running" : "stopped",
                   running[selected] ? run_start[selected] : stop_start[selected]);
        end
      end
    end
  end

  // Every selected source rise gives a clk_core rise, looked at 1 ps later
  task automatic check_source_rise(input int side);
    realtime rise;
    bit      check;
    rise = $realtime;
    check = selected == side && armed(rise);
    #0.001;
    if (check) begin
      source_rises_checked++;
      if (hit_rise[side] != rise) begin
        missed_rises++;
        if (missed_rises <= REPORT_LIMIT) begin
          $display("FAIL: %s rise at %0.3f ns missing on clk_core, held %b, last write at %0.3f ns, running since %0.3f ns",
                   source_name(side), rise, clk_core, write_edge, run_start[side]);
        end
      end
    end
  endtask

  always @(posedge clk_wb) check_source_rise(WIDEBAND);
  always @(posedge clk_nb) check_source_rise(NARROWBAND);

  // Watchdog
  initial begin
    #(RUN_LENGTH + WATCHDOG);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Power-up, release, run and summary
  int    errors;
  string variant;
  string brief_summary;

  initial begin
    high_time[WIDEBAND] = wb_high;
    low_time[WIDEBAND] = wb_period - wb_high;
    high_time[NARROWBAND] = NB_HALF;
    low_time[NARROWBAND] = NB_HALF;
    random_state[WIDEBAND] = 64'(seed) * 3 + 1;
    random_state[NARROWBAND] = 64'(seed) * 3 + 2;
    random_state[SOFTWARE] = 64'(seed) * 3 + 3;
    reg_offset = on_grid(uniform(SOFTWARE) * REG_PERIOD);
    fork
      drive_source(WIDEBAND);
      drive_source(NARROWBAND);
      drive_register_clock();
      software();
    join_none

    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    #(RUN_LENGTH - RESET_LENGTH);

    variant = "";
    brief_summary = "";
    if (brief) begin
      variant = "brief intervals, ";
      brief_summary = $sformatf("%0d brief runs of the other source, ", brief_runs);
    end
    $display("seed %0d, clk_wb %0.3f ns, %s%0.0f ns: %0d writes, %0d clk_wb and %0d clk_nb stops, %s%0d clk_core rises and %0d source rises checked, %0d foreign, %0d missed, %0d short phases, shortest phase %0.3f ns of %0.3f",
             seed, wb_period, variant, $realtime, writes, stop_count[WIDEBAND], stop_count[NARROWBAND],
             brief_summary, core_rises_checked, source_rises_checked, foreign_rises, missed_rises, short_phases,
             shortest, minimum_phase);
    errors = foreign_rises + missed_rises + short_phases;
    if (writes < WRITES_LEAST || core_rises_checked < RISES_LEAST || source_rises_checked < RISES_LEAST) begin
      $display("FAIL: fewer than %0d writes or %0d checked rises", WRITES_LEAST, RISES_LEAST);
      errors++;
    end
    if (brief && brief_runs < BRIEF_RUNS_LEAST) begin
      $display("FAIL: fewer than %0d brief runs of the other source", BRIEF_RUNS_LEAST);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
