// ======================================================================
// switch_back_tb.sv
// MODE write back to a stopped source that resumes
// ======================================================================

`timescale 1ns/1ps

module switch_back_tb;

  // Limits from the specification
  localparam real SETTLE_LIMIT   = 62.5;
  localparam real STOP_LEAD      = 100.0;

  // Bench settings
  localparam real REG_PERIOD     = 50.0;
  localparam real REG_OFFSET     = 3.3;
  localparam real SAME_INSTANT   = 0.0001;
  localparam real PHASE_MARGIN   = 0.0005;
  localparam real OBSERVE_LENGTH = 300.0;
  localparam int  RUNNING_RISES  = 10;
  localparam int  WB             = 0;
  localparam int  NB             = 1;
  localparam int  NEITHER        = 2;
  localparam int  BOTH           = 3;

  `include "review_top.svh"

  // No clk_core phase may be shorter than half a clk_wb period
  real minimum_phase = high_phase(wb_period);

  // ====================================================================
  // Clocks
  // ====================================================================

  // A source asked to stop holds the level given from its next edge to
  // that level, and resumes with its next edge at resume_time
  real  high_length[2] = '{high_phase(wb_period), 5.208};
  real  low_length[2]  = '{wb_period - high_phase(wb_period), 5.208};
  real  last_rise[2]   = '{-1.0, -1.0};
  bit   stop_wanted[2];
  logic stop_level[2];
  bit   stopped[2];
  real  resume_time[2];
  logic source_clock[2];

  task automatic drive_source(input int source, input real start);
    source_clock[source] = 1'b0;
    #(start);
    forever begin
      source_clock[source] = ~source_clock[source];
      if (source_clock[source]) begin
        last_rise[source] = $realtime;
      end
      if (stop_wanted[source] && source_clock[source] == stop_level[source]) begin
        stop_wanted[source] = 1'b0;
        resume_time[source] = -1.0;
        stopped[source] = 1'b1;
        wait (resume_time[source] >= $realtime);
        #(resume_time[source] - $realtime);
        stopped[source] = 1'b0;
      end else begin
        #(source_clock[source] ? high_length[source] : low_length[source]);
      end
    end
  endtask

  initial drive_source(WB, 1.0);
  initial drive_source(NB, 2.3);

  assign clk_wb = source_clock[WB];
  assign clk_nb = source_clock[NB];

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

  // ====================================================================
  // clk_core monitors
  // ====================================================================

  // Shortest phase, high or low, since the case started
  real last_change = 0.0;
  real shortest_phase;
  real shortest_at;

  always @(dut.clk_core) begin
    if ($realtime - last_change < shortest_phase) begin
      shortest_phase = $realtime - last_change;
      shortest_at = $realtime;
    end
    last_change = $realtime;
  end

  // Every rise and the source that rose in the same instant. Stopped
  // and resumed sources can rise together, and such a rise counts for
  // either.
  real rise_times[$];
  int  rise_sources[$];

  always @(posedge dut.clk_core) begin
    real moment;
    moment = $realtime;
    #0.001;
    rise_times.push_back(moment);
    if (moment - last_rise[WB] < SAME_INSTANT && moment - last_rise[NB] < SAME_INSTANT) begin
      rise_sources.push_back(BOTH);
    end else if (moment - last_rise[WB] < SAME_INSTANT) begin
      rise_sources.push_back(WB);
    end else if (moment - last_rise[NB] < SAME_INSTANT) begin
      rise_sources.push_back(NB);
    end else begin
      rise_sources.push_back(NEITHER);
    end
  end

  // First rise from source after start, with every later rise up to
  // finish from it as well, or -1
  function automatic real running_from(input int source, input real start, input real finish);
    real first;
    int  count;
    first = -1.0;
    count = 0;
    foreach (rise_times[index]) begin
      if (rise_times[index] >= start && rise_times[index] <= finish) begin
        if (rise_sources[index] == source || rise_sources[index] == BOTH) begin
          if (first < 0.0) begin
            first = rise_times[index];
          end
          count++;
        end else begin
          first = -1.0;
          count = 0;
        end
      end
    end
    return (count >= RUNNING_RISES) ? first : -1.0;
  endfunction

  // The n-th rise of a source after a moment
  task automatic source_rise(input int source, input int count, input real after, output real moment);
    moment = -1.0;
    wait_until(after);
    for (int index = 0; index < count; index++) begin
      @(posedge source_clock[source]);
    end
    moment = $realtime;
  endtask

  // ====================================================================
  // Register master
  // ====================================================================

  // MODE write requested for edge_time, answer looked for in 4 cycles
  task automatic write_mode(input real edge_time, input int value, output string answer, output int cycle);
    answer = "none";
    cycle = 0;
    wait_until(edge_time - REG_PERIOD / 2.0);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = 16'h0001;
    reg_wdata = 32'(value);
    for (int index = 1; index <= 4; index++) begin
      wait_until(edge_time + (index - 0.5) * REG_PERIOD);
      if (reg_ack === 1'b1 || reg_err === 1'b1) begin
        answer = (reg_ack === 1'b1) ? "ack" : "err";
        cycle = index + 1;
        break;
      end
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  int  inside_cases;
  int  inside_passes;
  int  outside_cases;
  int  outside_short;
  int  cases;
  real inside_shortest = 1.0e9;
  real inside_settle   = -1.0;

  function automatic string source_name(input int source);
    return (source == WB) ? "clk_wb" : "clk_nb";
  endfunction

  function automatic string mode_name(input int source);
    return (source == WB) ? "func_w" : "func_n";
  endfunction

  // MODE to the mode of source with both sources running, then settled
  task automatic prepare(input int source, inout string problems);
    string answer;
    int    cycle;
    if (dut.mode_narrow !== source[0]) begin
      for (int attempt = 0; attempt < 4 && dut.mode_narrow !== source[0]; attempt++) begin
        write_mode(next_rise($realtime + REG_PERIOD), source, answer, cycle);
      end
      if (dut.mode_narrow !== source[0]) begin
        add_problem(problems, $sformatf("MODE %0d not written before the case", source));
      end
    end
    wait_until($realtime + OBSERVE_LENGTH);
  endtask

  // In the mode of old, old stops at level with its gate on and MODE is
  // switched to the other source. old then resumes run ns before MODE
  // is written back (inside the rule), or gap ns after the end of the
  // other source's last pulse after that write (outside it).
  task automatic switch_back_case(input int old, input logic level, input bit in_rule, input real run, input real gap);
    string problems;
    string answer;
    string back_answer;
    string timing;
    int    other;
    int    cycle;
    int    back_cycle;
    real   stop_time;
    real   away_edge;
    real   away_settled;
    real   back_edge;
    real   back_settled;
    real   last_pulse_end;
    real   resume;
    real   phase;
    real   period;

    problems = "";
    other = 1 - old;
    prepare(old, problems);

    // Start of the case
    shortest_phase = 1.0e9;
    shortest_at = -1.0;
    rise_times.delete();
    rise_sources.delete();

    // old stops with its gate on
    stop_level[old] = level;
    stop_wanted[old] = 1'b1;
    wait (stopped[old]);
    stop_time = $realtime;

    // Switch away from the stopped source
    away_edge = next_rise(stop_time + STOP_LEAD + REG_PERIOD / 2.0);
    write_mode(away_edge, other, answer, cycle);
    if (answer != "ack" || cycle != 2) begin
      add_problem(problems, $sformatf("switch away answered %s in cycle %0d", answer, cycle));
    end
    wait_until(away_edge + OBSERVE_LENGTH);
    away_settled = running_from(other, away_edge, $realtime);
    if (away_settled < 0.0 || away_settled - away_edge > SETTLE_LIMIT) begin
      add_problem(problems, $sformatf("clk_core not on %s within %.1f ns of the switch away", source_name(other), SETTLE_LIMIT));
    end

    // Write back, with old resumed before it or after
    if (in_rule) begin
      back_edge = next_rise($realtime + run + REG_PERIOD);
      resume = back_edge - run;
      resume_time[old] = resume;
      write_mode(back_edge, old, back_answer, back_cycle);
      last_pulse_end = -1.0;
    end else begin
      back_edge = next_rise($realtime + REG_PERIOD);
      fork
        write_mode(back_edge, old, back_answer, back_cycle);
        begin
          source_rise(other, 2, back_edge, last_pulse_end);
          last_pulse_end = last_pulse_end + high_length[other];
          resume = last_pulse_end + gap;
          resume_time[old] = resume;
        end
      join
    end
    wait_until(((resume > back_edge) ? resume : back_edge) + OBSERVE_LENGTH);
    back_settled = running_from(old, back_edge, $realtime);
    phase = resume - last_rise[other];
    period = high_length[other] + low_length[other];
    phase = phase - period * $floor(phase / period);

    // Checks of the write back
    if (back_answer != "ack" || back_cycle != 2) begin
      add_problem(problems, $sformatf("write back answered %s in cycle %0d", back_answer, back_cycle));
    end
    if (dut.mode_narrow !== old[0]) begin
      add_problem(problems, $sformatf("MODE %b after the write back", dut.mode_narrow));
    end
    if (back_settled < 0.0 || back_settled - back_edge > SETTLE_LIMIT) begin
      add_problem(problems, $sformatf("clk_core not on %s within %.1f ns of the write back", source_name(old), SETTLE_LIMIT));
    end
    if (shortest_phase < minimum_phase - PHASE_MARGIN) begin
      add_problem(problems, $sformatf("clk_core phase of %.3f ns at %.3f ns", shortest_phase, shortest_at));
    end

    // Report
    cases++;
    if (in_rule) begin
      timing = $sformatf("%s resumes %.3f ns before the write back", source_name(old), run);
    end else begin
      timing = $sformatf("write back while stopped, %s resumes %.3f ns after the last %s pulse ends",
                         source_name(old), gap, source_name(other));
    end
    timing = {timing, $sformatf(", at %.3f ns into a %s cycle", phase, source_name(other))};
    if (in_rule) begin
      inside_cases++;
      if (problems == "") begin
        inside_passes++;
      end
      if (shortest_phase < inside_shortest) begin
        inside_shortest = shortest_phase;
      end
      if (away_settled >= 0.0 && away_settled - away_edge > inside_settle) begin
        inside_settle = away_settled - away_edge;
      end
      if (back_settled >= 0.0 && back_settled - back_edge > inside_settle) begin
        inside_settle = back_settled - back_edge;
      end
    end else begin
      outside_cases++;
      if (shortest_phase < minimum_phase - PHASE_MARGIN) begin
        outside_short++;
      end
    end
    $display("case %0d %s: %s, %s stopped %s, %s: write back %s in cycle %0d, MODE %b, on %s %s, shortest phase %.3f ns: %s",
             cases, in_rule ? "inside" : "outside", mode_name(old), source_name(old), (level === 1'b1) ? "high" : "low", timing,
             back_answer, back_cycle, dut.mode_narrow, source_name(old),
             (back_settled < 0.0) ? "never" : $sformatf("%.1f ns after the write", back_settled - back_edge),
             shortest_phase,
             in_rule ? ((problems == "") ? "PASS" : {"FAIL (", problems, ")"})
                    : ((problems == "") ? "RECORDED" : {"RECORDED (", problems, ")"}));
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  real   runs[3]  = '{100.0, 150.0, 400.0};
  real   shifts[3] = '{0.0, 1.3, 2.9};
  real   gaps[12] = '{0.0, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 5.0, 8.0, 15.0};
  real   shortest_run;
  string verdict;

  initial begin
    // Every inside run can be set shorter, to see the bench fail
    if ($value$plusargs("inside_run_ns=%f", shortest_run)) begin
      runs = '{shortest_run, shortest_run, shortest_run};
    end

    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #1000.0;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #1000.0;

    for (int old = WB; old <= NB; old++) begin
      for (int level = 0; level < 2; level++) begin
        foreach (runs[run_index]) begin
          foreach (shifts[shift_index]) begin
            switch_back_case(old, level[0], 1'b1, runs[run_index] + shifts[shift_index], 0.0);
          end
        end
        foreach (gaps[gap_index]) begin
          switch_back_case(old, level[0], 1'b0, 0.0, gaps[gap_index]);
        end
      end
    end

    $display("switch back at %.3f ns: %0d of %0d inside cases passed, %0d of %0d outside cases with a short phase, shortest inside phase %.3f ns of %.3f, worst inside settle %.3f ns of %.1f",
             wb_period, inside_passes, inside_cases, outside_short, outside_cases, inside_shortest, minimum_phase,
             inside_settle, SETTLE_LIMIT);
    verdict = (inside_passes == inside_cases && inside_cases > 0) ? "BENCH PASS" : "BENCH FAIL";
    $display("%s", verdict);
    $finish;
  end

endmodule
