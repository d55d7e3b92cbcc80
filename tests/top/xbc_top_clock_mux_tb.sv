// ======================================================================
// xbc_top_clock_mux_tb.sv
// Core clock mux switch and reset phases
// ======================================================================

`timescale 1ns/1ps

// The two flops of the clk_nb side that no reset reaches while clk_nb is
// stopped, set at time 0 on a wideband-only board. The run script names
// them.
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
  real reset_length = length_argument();

  logic clk_wb = 1'b0;
  logic clk_nb = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic mode_narrow = 1'b0;
  logic clk_core;
  logic clk_bank;
  logic clk_register;

  // 0 running, 1 stopped low, 2 stopped high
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
      if (stop_wb == 0) clk_wb = ~clk_wb;
      else if (stop_wb == 1) clk_wb = 1'b0;
      else clk_wb = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("nb_offset=%f", nb_offset));
    #(nb_offset);
    forever begin
      #(NB_HALF);
      if (stop_nb == 0) clk_nb = ~clk_nb;
      else if (stop_nb == 1) clk_nb = 1'b0;
      else clk_nb = 1'b1;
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
    if (last_edge != 0 && ($realtime - last_edge) < minimum_phase - 0.0005) begin
      errors++;
      $display("FAIL: clk_core phase of %0.3f ns at %0.3f", $realtime - last_edge, $realtime);
    end
    last_edge = $realtime;
  end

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
    end
    rst_core_n = 1'b0;
    if (wideband_only) begin
      wideband_only_case();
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

  // Power-up with clk_nb never running, then a second rst_core_n pulse
  task automatic wideband_only_case();
    string label;
    label = $sformatf("wideband only, force_wb %0b enable_nb %0b", force_wb_start, enable_nb_start);
    #0.001;
    $display("power-up state in rst_core_n: force_wb %0b enable_nb %0b", `FORCE_WB_PATH, `ENABLE_NB_PATH);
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
