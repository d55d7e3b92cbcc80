// ======================================================================
// xbc_top_clock_mux_tb.sv
// Core clock mux switch and reset phases
// ======================================================================

`timescale 1ns/1ps

// The flops of the clk_nb side that no reset reaches while clk_nb is
// stopped, set at time 0 on a wideband-only board. The run script names
// them, and leaves the claim out for a mux that has none.
`ifndef FORCE_WB_PATH
`define FORCE_WB_PATH dut.force_wb
`endif
`ifndef ENABLE_NB_PATH
`define ENABLE_NB_PATH dut.u_enable_nb_sync.q
`endif

module xbc_top_clock_mux_tb;

  localparam real NB_HALF = 5.208;
  localparam real LIMIT   = 62.5;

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

  // Wideband-only board (+wideband_only): clk_nb held low from time 0,
  // the two clk_nb flops that no reset reaches set by +force_wb and
  // +enable_nb, and rst_core_n released after +reset_length ns
  localparam int  RESTART_CYCLES = 11;
  localparam real COUNT_LENGTH   = 2000.0;
  localparam real SECOND_RESET   = 300.0;

  function automatic bit flag_argument(input string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      value = 0;
    end
    return value != 0;
  endfunction

  function automatic real length_argument();
    real length;
    if (!$value$plusargs("reset_length=%f", length)) begin
      length = 200.0;
    end
    return length;
  endfunction

  bit  wideband_only = $test$plusargs("wideband_only");
  bit  force_wb_start = flag_argument("force_wb");
  bit  enable_nb_start = flag_argument("enable_nb");
  bit  claim_nb_start = flag_argument("claim_nb");
  real reset_length = length_argument();

  // Both sources stopped (+stop_first=nb or wb): the first source stops
  // at its first rise after +stop_time ns, at +first_level (low or high),
  // and the second +second_edges of its own rises after the first one's
  // last edge, at +second_level. Low means after the next fall.
  localparam real STOP_GAP      = 500.0;
  localparam real SWITCH_LENGTH = 2000.0;
  localparam real RESUME_LENGTH = 2000.0;

  function automatic int level_argument(input string name);
    string level;
    if (!$value$plusargs({name, "=%s"}, level)) begin
      return 0;
    end
    if (level == "low") return 1;
    if (level == "high") return 2;
    return 0;
  endfunction

  function automatic real stop_time_argument();
    real stop_time;
    if (!$value$plusargs("stop_time=%f", stop_time)) begin
      stop_time = 1200.0;
    end
    return stop_time;
  endfunction

  bit    both_stopped = $test$plusargs("stop_first");
  string stop_first = "";
  int    first_level = level_argument("first_level");
  int    second_level = level_argument("second_level");
  int    second_edges = 0;
  real   stop_time = stop_time_argument();

  // Brief resume of the old source (+burst_old=wb or nb): the old source
  // stops at +old_level with its gate on, and MODE switches away from it.
  // +burst_delay ns after the write (1000 unless given) it resumes for
  // +burst_rises of its own rises and stops at +burst_level. It resumes for
  // good +burst_resume ns after that stop, or stays stopped without it.
  localparam real OLD_STOP_LEAD = 200.0;
  localparam real BURST_WINDOW  = 1000.0;

  function automatic real burst_argument(input string name, input real fallback);
    real value;
    if (!$value$plusargs({name, "=%f"}, value)) begin
      value = fallback;
    end
    return value;
  endfunction

  bit    burst = $test$plusargs("burst_old");
  string burst_old = "";
  int    old_level = level_argument("old_level");
  int    burst_level = level_argument("burst_level");
  int    burst_rises = 0;
  real   burst_delay = burst_argument("burst_delay", 1000.0);
  real   burst_resume = burst_argument("burst_resume", -1.0);

  logic clk_wb = 1'b0;
  logic clk_nb = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic mode_narrow = 1'b0;
  logic clk_core;
  logic clk_bank;
  logic clk_register;

  // 0 running, 1 stopped low, 2 stopped high, 3 held at its level. A held
  // source resumes with an edge at the time it is set running, or at the
  // end of its own phase if that comes later.
  int      stop_wb = 0;
  int      stop_nb = 0;
  real     wb_offset = 0.0;
  real     nb_offset = 0.0;
  int      errors = 0;
  int      break_check = 0;
  real     lead = 200.0;
  realtime last_edge = 0;
  realtime last_wb_rise = 0;
  realtime last_nb_rise = 0;
  real     shortest = 1000.0;
  real     window_shortest = 1000.0;
  realtime request_time = 0;
  realtime settled_time = 0;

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

  // Sources, each with its own start phase and stop state
  initial begin
    void'($value$plusargs("wb_offset=%f", wb_offset));
    #(wb_offset);
    forever begin
      #(clk_wb ? wb_high : wb_low);
      if (stop_wb == 3) wait (stop_wb != 3);
      if (stop_wb == 0) clk_wb = ~clk_wb;
      else if (stop_wb == 1) clk_wb = 1'b0;
      else if (stop_wb == 2) clk_wb = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("nb_offset=%f", nb_offset));
    #(nb_offset);
    forever begin
      #(NB_HALF);
      if (stop_nb == 3) wait (stop_nb != 3);
      if (stop_nb == 0) clk_nb = ~clk_nb;
      else if (stop_nb == 1) clk_nb = 1'b0;
      else if (stop_nb == 2) clk_nb = 1'b1;
    end
  end

  always #25 clk_reg = ~clk_reg;

  int nb_edges = 0;

  always @(posedge clk_wb) last_wb_rise = $realtime;
  always @(posedge clk_nb) last_nb_rise = $realtime;
  always @(clk_nb) begin
    if ($realtime > 0.0) begin
      nb_edges++;
    end
  end

  // Phase check on every clk_core edge
  always @(clk_core) begin
    if (last_edge != 0 && ($realtime - last_edge) < shortest) begin
      shortest = $realtime - last_edge;
    end
    if (last_edge != 0 && ($realtime - last_edge) < window_shortest) begin
      window_shortest = $realtime - last_edge;
    end
    if (last_edge != 0 && ($realtime - last_edge) < minimum_phase - 0.0005) begin
      errors++;
      $display("FAIL: clk_core phase of %0.3f ns at %0.3f", $realtime - last_edge, $realtime);
    end
    last_edge = $realtime;
  end

`ifdef CLAIM_NB_PATH
  // A side's claim moves its own block only with its gate closed, the
  // condition of the false path on the blocking mux's gating hold check
  task automatic check_claim(input bit narrow);
    logic claim_before;
    logic block_before;
    logic enable_before;
    claim_before  = narrow ? dut.claim_nb  : dut.claim_wb;
    block_before  = narrow ? dut.block_nb  : dut.block_wb;
    enable_before = narrow ? dut.enable_nb : dut.enable_wb;
    #0.001;
    if ((narrow ? dut.claim_nb : dut.claim_wb) !== claim_before
        && (narrow ? dut.block_nb : dut.block_wb) !== block_before && enable_before !== 1'b0) begin
      errors++;
      $display("FAIL: %s claim moved its block with the gate open at %0.3f", narrow ? "clk_nb" : "clk_wb",
               $realtime - 0.001);
    end
  endtask

  always @(posedge clk_wb) check_claim(1'b0);
  always @(posedge clk_nb) check_claim(1'b1);
`endif

  // The output bank's clock follows clk_core outside test
  always @(clk_core, clk_bank) begin
    #0.001;
    if (clk_bank !== clk_core) begin
      errors++;
      $display("FAIL: clk_bank %b against clk_core %b at %0.3f", clk_bank, clk_core, $realtime);
    end
  end

  // Time from a request to the first clk_core rise on the new source,
  // followed by three more rises on it
  task automatic switch_to(input bit narrow, input string label);
    realtime request;
    realtime settled;
    realtime rise;
    int      matched;
    @(posedge clk_reg);
    request = $realtime;
    #0.3;
    mode_narrow = narrow;
    matched = 0;
    settled = 0;
    while (matched < 4 && $realtime - request < 300.0) begin
      fork
        @(posedge clk_core);
        #40;
      join_any
      disable fork;
      rise = $realtime;
      #0.01;
      if ((narrow && last_nb_rise == rise) || (!narrow && last_wb_rise == rise)) begin
        if (matched == 0) settled = rise;
        matched++;
      end else begin
        matched = 0;
      end
    end
    request_time = request;
    settled_time = (matched < 4) ? -1.0 : settled;
    if (matched < 4 || settled - request > (break_check == 1 ? 10.0 : LIMIT)) begin
      errors++;
      $display("FAIL: %s settled after %0.3f ns", label, settled - request);
    end else begin
      $display("%s settled after %0.3f ns", label, settled - request);
    end
  endtask

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Four clk_core rises on the given source within 300 ns
  task automatic check_running(input bit narrow, input string label);
    realtime rise;
    realtime start;
    int      matched;
    matched = 0;
    start = $realtime;
    while (matched < 4 && $realtime - start < 300.0) begin
      fork
        @(posedge clk_core);
        #40;
      join_any
      disable fork;
      rise = $realtime;
      #0.01;
      if ((narrow && last_nb_rise == rise) || (!narrow && last_wb_rise == rise)) begin
        matched++;
      end else begin
        matched = 0;
      end
    end
    if (matched < 4) begin
      errors++;
      $display("FAIL: %s, clk_core not running", label);
    end
  endtask

  // Stop a source the given lead before the next clk_reg edge
  task automatic stop_before_request(input bit wideband, input int level);
    int periods;
    periods = int'($ceil((lead + 0.1) / 50.0));
    @(posedge clk_reg);
    #(50.0 * periods - lead);
    if (wideband) stop_wb = level;
    else stop_nb = level;
    #(lead - 0.1);
  endtask

  // clk_core from the release of rst_core_n: the first rise on clk_wb
  // within RESTART_CYCLES, then every clk_wb rise and no other rise
  // until COUNT_LENGTH after the release
  realtime wb_rise_log[$];
  realtime core_rise_log[$];
  bit      rise_logging = 1'b0;

  always @(posedge clk_wb) if (rise_logging) wb_rise_log.push_back($realtime);
  always @(posedge clk_core) if (rise_logging) core_rise_log.push_back($realtime);

  function automatic bit logged_at(ref realtime times[$], input realtime when);
    foreach (times[i]) begin
      if (times[i] > when - 0.001 && times[i] < when + 0.001) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_wideband_restart(input string label);
    realtime release_time;
    realtime first_rise;
    int      matched;
    int      foreign;
    int      missed;
    release_time = $realtime;
    wb_rise_log.delete();
    core_rise_log.delete();
    rise_logging = 1'b1;
    #(COUNT_LENGTH);
    rise_logging = 1'b0;

    first_rise = -1.0;
    matched = 0;
    foreign = 0;
    foreach (core_rise_log[i]) begin
      if (logged_at(wb_rise_log, core_rise_log[i])) begin
        if (first_rise < 0.0) begin
          first_rise = core_rise_log[i];
        end
        matched++;
      end else begin
        foreign++;
      end
    end
    missed = 0;
    foreach (wb_rise_log[i]) begin
      if (first_rise >= 0.0 && wb_rise_log[i] > first_rise && wb_rise_log[i] < release_time + COUNT_LENGTH - 0.01
          && !logged_at(core_rise_log, wb_rise_log[i])) begin
        missed++;
      end
    end
    if (first_rise < 0.0 || first_rise - release_time > RESTART_CYCLES * wb_period || foreign != 0
        || missed != 0) begin
      errors++;
      $display("FAIL: %s, first clk_wb rise on clk_core %s ns after the release (limit %0.3f), %0d rises in %0.0f ns, %0d off clk_wb, %0d clk_wb rises missed",
               label, (first_rise < 0.0) ? "none" : $sformatf("%0.3f", first_rise - release_time),
               RESTART_CYCLES * wb_period, matched, COUNT_LENGTH, foreign, missed);
    end else begin
      $display("%s settled after %0.3f ns (%0.1f clk_wb cycles), %0d rises in %0.0f ns", label,
               first_rise - release_time, (first_rise - release_time) / wb_period, matched, COUNT_LENGTH);
    end
  endtask

  // The deposit precedes the fall of rst_core_n at time 0, so that the
  // reset, as an edge, still clears any of these flops that it reaches.
  initial begin
    void'($value$plusargs("break=%d", break_check));
    void'($value$plusargs("lead=%f", lead));
    if (wideband_only) begin
      stop_nb = 1;
      `FORCE_WB_PATH = force_wb_start;
      `ENABLE_NB_PATH = enable_nb_start;
`ifdef CLAIM_NB_PATH
      `CLAIM_NB_PATH = claim_nb_start;
`endif
    end
    rst_core_n = 1'b0;
    if (wideband_only) begin
      wideband_only_case();
    end else if (both_stopped) begin
      both_stopped_case();
    end else if (burst) begin
      burst_case();
    end else begin
      switch_cases();
    end

    if (wideband_only && nb_edges != 0) begin
      errors++;
      $display("FAIL: clk_nb toggled %0d times", nb_edges);
    end
    $display("clk_wb period %0.3f ns, shortest clk_core phase %0.3f ns of %0.3f", wb_period, shortest, minimum_phase);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // clk_core edges against one source's edges over a window. Edges within
  // 10 ps of either end are left out, because a source edge and the
  // change of the logging flag in one time step fall in either order.
  bit      edge_logging = 1'b0;
  realtime wb_rises[$];
  realtime wb_falls[$];
  realtime nb_rises[$];
  realtime nb_falls[$];
  realtime core_rises[$];
  realtime core_falls[$];
  int      core_rise_count;
  int      source_rise_count;
  int      foreign_rises;
  int      missed_rises;
  int      stray_falls;

  always @(posedge clk_wb) if (edge_logging) wb_rises.push_back($realtime);
  always @(negedge clk_wb) if (edge_logging) wb_falls.push_back($realtime);
  always @(posedge clk_nb) if (edge_logging) nb_rises.push_back($realtime);
  always @(negedge clk_nb) if (edge_logging) nb_falls.push_back($realtime);
  always @(posedge clk_core) if (edge_logging) core_rises.push_back($realtime);
  always @(negedge clk_core) if (edge_logging) core_falls.push_back($realtime);

  function automatic int inside_count(ref realtime times[$], input realtime first, input realtime last);
    int count;
    count = 0;
    foreach (times[i]) begin
      if (times[i] > first + 0.01 && times[i] < last - 0.01) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unmatched(ref realtime times[$], ref realtime others[$], input realtime first,
                                   input realtime last);
    int count;
    count = 0;
    foreach (times[i]) begin
      if (times[i] > first + 0.01 && times[i] < last - 0.01 && !logged_at(others, times[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic count_edges(input bit narrow, input real length);
    realtime first;
    realtime last;
    wb_rises.delete();
    wb_falls.delete();
    nb_rises.delete();
    nb_falls.delete();
    core_rises.delete();
    core_falls.delete();
    first = $realtime;
    edge_logging = 1'b1;
    #(length);
    edge_logging = 1'b0;
    last = $realtime;

    core_rise_count = inside_count(core_rises, first, last);
    if (narrow) begin
      source_rise_count = inside_count(nb_rises, first, last);
      foreign_rises = unmatched(core_rises, nb_rises, first, last);
      missed_rises = unmatched(nb_rises, core_rises, first, last);
      stray_falls = unmatched(core_falls, nb_falls, first, last) + unmatched(nb_falls, core_falls, first, last);
    end else begin
      source_rise_count = inside_count(wb_rises, first, last);
      foreign_rises = unmatched(core_rises, wb_rises, first, last);
      missed_rises = unmatched(wb_rises, core_rises, first, last);
      stray_falls = unmatched(core_falls, wb_falls, first, last) + unmatched(wb_falls, core_falls, first, last);
    end
  endtask

  function automatic string edge_summary(input string source);
    string summary;
    string level;
    summary = $sformatf("%0d clk_core rises, %0d off %s, %0d of %0d %s rises missed, %0d falls apart",
                        core_rise_count, foreign_rises, source, missed_rises, source_rise_count, source,
                        stray_falls);
    if (core_rise_count == 0) begin
      level = "unknown";
      if (clk_core === 1'b1) level = "high";
      if (clk_core === 1'b0) level = "low";
      summary = {summary, ", clk_core held ", level};
    end
    return {summary, $sformatf(", shortest phase %0.3f ns", window_shortest)};
  endfunction

  // Source control by side
  task automatic set_stop(input bit wideband, input int level);
    if (wideband) stop_wb = level;
    else stop_nb = level;
  endtask

  task automatic wait_rise(input bit wideband);
    if (wideband) @(posedge clk_wb);
    else @(posedge clk_nb);
  endtask

  task automatic wait_fall(input bit wideband);
    if (wideband) @(negedge clk_wb);
    else @(negedge clk_nb);
  endtask

  // Steps shared by the stopped-source cases
  function automatic string level_text(input int level);
    return (level == 1) ? "low" : (level == 2) ? "high" : "running";
  endfunction

  // Release rst_core_n with both sources running, then move to clk_nb if
  // asked
  task automatic start_on(input bit narrow);
    #200;
    rst_core_n = 1'b1;
    #300;
    if (narrow) begin
      switch_to(1'b1, "W to N, both running");
      #500;
    end
  endtask

  // A window of edge counts opens with its own shortest phase; its
  // verdict also takes every error counted since it opened
  function automatic int open_window();
    window_shortest = 1000.0;
    return errors;
  endfunction

  function automatic string window_verdict(input int errors_before);
    bit pass;
    pass = errors == errors_before && foreign_rises == 0 && missed_rises == 0 && stray_falls == 0;
    if (!pass) errors++;
    return pass ? "PASS" : "FAIL";
  endfunction

  function automatic string settle_text();
    if (settled_time < 0.0) return "not settled";
    return $sformatf("settled after %0.3f ns", settled_time - request_time);
  endfunction

  // Both sources stopped, the second one a given count of its own rises
  // after the first one's last edge. The mux then switches to the first
  // source after it has resumed, and later the second one resumes.
  task automatic both_stopped_case();
    bit      narrow;
    bit      second_wideband;
    string   new_name;
    string   old_name;
    string   switch_label;
    string   verdict;
    int      errors_before;
    realtime first_last;
    realtime second_last;

    void'($value$plusargs("stop_first=%s", stop_first));
    void'($value$plusargs("second_edges=%d", second_edges));
    if ((stop_first != "nb" && stop_first != "wb") || first_level == 0 || second_level == 0 || second_edges < 1) begin
      $display("BENCH FAIL: +stop_first, +first_level, +second_level or +second_edges missing or wrong");
      $finish;
    end
    narrow = (stop_first == "nb");
    second_wideband = narrow;
    new_name = narrow ? "clk_nb" : "clk_wb";
    old_name = narrow ? "clk_wb" : "clk_nb";
    switch_label = narrow ? "W to N" : "N to W";

    // Start on the second source
    start_on(!narrow);
    if ($realtime < stop_time) begin
      #(stop_time - $realtime);
    end

    // First stop
    errors_before = open_window();
    wait_rise(!second_wideband);
    set_stop(!second_wideband, first_level);
    if (first_level == 1) wait_fall(!second_wideband);
    first_last = $realtime;

    // Second stop
    repeat (second_edges) wait_rise(second_wideband);
    set_stop(second_wideband, second_level);
    if (second_level == 1) wait_fall(second_wideband);
    second_last = $realtime;
    $display("%s stopped %s at %0.3f ns, %s stopped %s at %0.3f ns, %0d of its rises later", new_name,
             level_text(first_level), first_last, old_name, level_text(second_level), second_last, second_edges);

    // New source back, then the switch
    #(STOP_GAP);
    set_stop(!second_wideband, 0);
    #(STOP_GAP);
    switch_to(narrow, $sformatf("%s, %s stopped %s", switch_label, old_name, level_text(second_level)));
    count_edges(narrow, request_time + SWITCH_LENGTH - $realtime);
    verdict = window_verdict(errors_before);
    $display("check A, %s away from stopped %s: %s, %s, %s", switch_label, old_name, verdict, settle_text(),
             edge_summary(new_name));

    // Old source back after the switch
    errors_before = open_window();
    set_stop(second_wideband, 0);
    count_edges(narrow, RESUME_LENGTH);
    verdict = window_verdict(errors_before);
    $display("check B, %s resumed after the switch: %s, %s", old_name, verdict, edge_summary(new_name));
  endtask

  // The old source stopped with its gate on, the switch away from it, and
  // a few of its own rises some time after the switch
  task automatic burst_case();
    bit      narrow;
    bit      old_wideband;
    string   new_name;
    string   old_name;
    string   switch_label;
    string   verdict;
    string   second_resume;
    int      errors_before;
    realtime old_last;
    realtime resume_time;
    realtime burst_last;

    void'($value$plusargs("burst_old=%s", burst_old));
    void'($value$plusargs("burst_rises=%d", burst_rises));
    if ((burst_old != "nb" && burst_old != "wb") || old_level == 0 || burst_level == 0 || burst_rises < 1
        || burst_delay < 300.0) begin
      $display("BENCH FAIL: +burst_old, +old_level, +burst_level, +burst_rises or +burst_delay missing or wrong");
      $finish;
    end
    old_wideband = (burst_old == "wb");
    narrow = old_wideband;
    new_name = narrow ? "clk_nb" : "clk_wb";
    old_name = narrow ? "clk_wb" : "clk_nb";
    switch_label = narrow ? "W to N" : "N to W";

    // Start on the old source
    start_on(!old_wideband);

    // Old source stop with its gate on
    wait_rise(old_wideband);
    if (old_level == 1) wait_fall(old_wideband);
    set_stop(old_wideband, 3);
    old_last = $realtime;
    #(OLD_STOP_LEAD);

    // Switch away
    errors_before = open_window();
    switch_to(narrow, $sformatf("%s, %s stopped %s", switch_label, old_name, level_text(old_level)));
    count_edges(narrow, request_time + burst_delay - 1.0 - $realtime);
    verdict = window_verdict(errors_before);
    $display("check C, %s away from %s stopped %s %0.3f ns before the write: %s, %s, %s", switch_label, old_name,
             level_text(old_level), request_time - old_last, verdict, settle_text(), edge_summary(new_name));

    // Old source back for its rises, then stopped or back again. The
    // window opens 1 ns ahead of the resume, because an edge at either
    // end of it is not counted.
    errors_before = open_window();
    fork
      count_edges(narrow, BURST_WINDOW + 1.0);
      begin
        #1.0;
        resume_time = $realtime;
        set_stop(old_wideband, 0);
        repeat (burst_rises) wait_rise(old_wideband);
        if (burst_level == 1) wait_fall(old_wideband);
        set_stop(old_wideband, 3);
        burst_last = $realtime;
        if (burst_resume >= 0.0) begin
          #(burst_resume);
          set_stop(old_wideband, 0);
        end
      end
    join
    second_resume = "stayed stopped";
    if (burst_resume >= 0.0) second_resume = $sformatf("back %0.3f ns later", burst_resume);
    verdict = window_verdict(errors_before);
    $display("check D, %s back %0.3f ns after the write for %0d rises, stopped %s at %0.3f ns, %s: %s, %s", old_name,
             resume_time - request_time, burst_rises, level_text(burst_level), burst_last, second_resume, verdict,
             edge_summary(new_name));
  endtask

  // Power-up with clk_nb never running, then a second rst_core_n pulse
  task automatic wideband_only_case();
    string label;
    label = $sformatf("wideband only, force_wb %0b enable_nb %0b claim_nb %0b", force_wb_start, enable_nb_start,
                      claim_nb_start);
    #0.001;
`ifdef CLAIM_NB_PATH
    $display("power-up state in rst_core_n: force_wb %0b enable_nb %0b claim_nb %0b", `FORCE_WB_PATH, `ENABLE_NB_PATH,
             `CLAIM_NB_PATH);
`else
    $display("power-up state in rst_core_n: force_wb %0b enable_nb %0b", `FORCE_WB_PATH, `ENABLE_NB_PATH);
`endif
    #(reset_length - 0.001);
    rst_core_n = 1'b1;
    check_wideband_restart($sformatf("%s, power-up reset of %0.1f ns", label, reset_length));
    #1.3;
    rst_core_n = 1'b0;
    #(SECOND_RESET);
    rst_core_n = 1'b1;
    check_wideband_restart($sformatf("%s, second reset of %0.1f ns", label, SECOND_RESET));
  endtask

  task automatic switch_cases();
    #200;
    rst_core_n = 1'b1;
    #300;

    // Both running
    switch_to(1'b1, "W to N, both running");
    #500;
    switch_to(1'b0, "N to W, both running");
    #500;

    // Old source stopped low, then high
    stop_before_request(1'b1, 1);
    switch_to(1'b1, "W to N, W stopped low");
    stop_wb = 0;
    #500;
    switch_to(1'b0, "N to W, W restarted");
    #500;
    stop_before_request(1'b1, 2);
    switch_to(1'b1, "W to N, W stopped high");

    // Core reset with the blocked old source still stopped high, asserted
    // 1.3 ns into a clk_nb low phase
    #298.1;
    rst_core_n = 1'b0;
    #200;
    rst_core_n = 1'b1;
    #300;
    check_running(1'b1, "N after reset, W stopped high");
    stop_wb = 0;
    #500;
    switch_to(1'b0, "N to W, W restarted");
    #500;
    switch_to(1'b1, "W to N, both running");
    #500;
    stop_before_request(1'b0, 1);
    switch_to(1'b0, "N to W, N stopped low");
    stop_nb = 0;
    #500;
    switch_to(1'b1, "W to N, N restarted");
    #500;
    stop_before_request(1'b0, 2);
    switch_to(1'b0, "N to W, N stopped high");
    stop_nb = 0;
    #500;

    // Core reset in the middle of a phase, in each mode
    #1.3;
    rst_core_n = 1'b0;
    #200;
    rst_core_n = 1'b1;
    #300;
    switch_to(1'b1, "W to N after reset");
    #2.9;
    rst_core_n = 1'b0;
    #200;
    rst_core_n = 1'b1;
    #300;
  endtask

endmodule
