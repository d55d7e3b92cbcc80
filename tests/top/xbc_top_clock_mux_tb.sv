// ======================================================================
// xbc_top_clock_mux_tb.sv
// Core clock mux switch and reset phases
// ======================================================================

`timescale 1ns/1ps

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

  logic clk_wb = 1'b0;
  logic clk_nb = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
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

  always @(posedge clk_wb) last_wb_rise = $realtime;
  always @(posedge clk_nb) last_nb_rise = $realtime;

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

  initial begin
    void'($value$plusargs("break=%d", break_check));
    void'($value$plusargs("lead=%f", lead));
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

    $display("clk_wb period %0.3f ns, shortest clk_core phase %0.3f ns of %0.3f", wb_period, shortest, minimum_phase);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
