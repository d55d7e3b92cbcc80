// ======================================================================
// reset_edge_tb.sv
// MODE writes at the clk_reg edges of a register reset
// ======================================================================

`timescale 1ns/1ps

module reset_edge_tb;

  // Limits and periods
  localparam real NB_HALF        = 5.208;
  localparam real REG_OFFSET     = 3.3;
  localparam real EDGE_MATCH     = 0.01;
  localparam real SAME_INSTANT   = 0.0001;
  localparam real SETTLE_LENGTH  = 300.0;
  localparam real COUNT_LENGTH   = 200.0;
  localparam int  COUNT_MINIMUM  = 15;
  localparam int  RELEASE_EDGE   = 6;

  // Request kinds
  localparam int  FIRST_EDGE     = 0;
  localparam int  SECOND_EDGE    = 1;
  localparam int  IN_WINDOW      = 2;
  localparam int  HELD_ACROSS    = 3;

  `include "review_top.svh"

  // ====================================================================
  // Clocks
  // ====================================================================

  real register_period = 50.0;
  real register_rise   = 0.0;
  real wb_rise         = -1.0;
  real nb_rise         = -1.0;

  initial begin
    clk_wb = 1'b0;
    #1.0;
    forever begin
      clk_wb = 1'b1;
      wb_rise = $realtime;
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
      nb_rise = $realtime;
      #(NB_HALF);
      clk_nb = 1'b0;
      #(NB_HALF);
    end
  end

  // The period is read at each rise, so a new one starts at the next rise
  initial begin
    real period;
    clk_reg = 1'b0;
    #(REG_OFFSET);
    forever begin
      period = register_period;
      clk_reg = 1'b1;
      register_rise = $realtime;
      #(period / 2.0);
      clk_reg = 1'b0;
      #(period / 2.0);
    end
  end

  function automatic real next_rise(input real after);
    return register_rise + register_period * $ceil((after - register_rise) / register_period + 1.0e-9);
  endfunction

  // ====================================================================
  // Monitors
  // ====================================================================

  // Answers as the master sees them, in the middle of each cycle
  bit    recording;
  real   answer_times[$];
  string answer_kinds[$];
  int    ack_rises;
  int    acks_seen;

  always @(negedge clk_reg) begin
    if (recording && (reg_ack !== 1'b0 || reg_err !== 1'b0)) begin
      answer_times.push_back($realtime - register_period / 2.0);
      if (reg_ack === 1'b1 && reg_err === 1'b0) begin
        answer_kinds.push_back("ack");
        acks_seen++;
      end else if (reg_ack === 1'b0 && reg_err === 1'b1) begin
        answer_kinds.push_back("err");
      end else begin
        answer_kinds.push_back($sformatf("ack %b err %b", reg_ack, reg_err));
      end
    end
  end

  always @(posedge reg_ack) begin
    if (recording) begin
      ack_rises++;
    end
  end

  // MODE register changes
  real  mode_times[$];
  logic mode_values[$];

  always @(dut.mode_narrow) begin
    if (recording) begin
      mode_times.push_back($realtime);
      mode_values.push_back(dut.mode_narrow);
    end
  end

  // Release of the core's synchronized reset
  real core_release;

  always @(posedge dut.core_rst_n) begin
    core_release = $realtime;
  end

  // Source of each clk_core rise, both when the sources rise together
  bit counting;
  int from_both;
  int from_wb;
  int from_nb;
  int from_neither;

  always @(posedge dut.clk_core) begin
    real moment;
    moment = $realtime;
    #0.001;
    if (counting) begin
      if (moment - wb_rise < SAME_INSTANT && moment - nb_rise < SAME_INSTANT) begin
        from_both++;
      end else if (moment - wb_rise < SAME_INSTANT) begin
        from_wb++;
      end else if (moment - nb_rise < SAME_INSTANT) begin
        from_nb++;
      end else begin
        from_neither++;
      end
    end
  end

  task automatic count_sources(input real length);
    from_both = 0;
    from_wb = 0;
    from_nb = 0;
    from_neither = 0;
    counting = 1'b1;
    #(length);
    counting = 1'b0;
  endtask

  // ====================================================================
  // Register master
  // ====================================================================

  // Request raised at raise_time and sampled in the middle of each cycle
  // up to last_sample. It is lowered at the answer, or else at drop_time.
  task automatic request(input real raise_time, input real last_sample, input real drop_time,
                         input bit write, input logic [31:0] data,
                         output string answer, output real answer_edge, output logic [31:0] read_data);
    real sample;
    answer = "none";
    answer_edge = -1.0;
    read_data = '0;
    wait_until(raise_time);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = 16'h0001;
    reg_wdata = data;
    sample = next_rise(raise_time) + register_period / 2.0;
    while (sample <= last_sample + EDGE_MATCH) begin
      wait_until(sample);
      if (reg_ack === 1'b1 || reg_err === 1'b1) begin
        answer = (reg_ack === 1'b1) ? "ack" : "err";
        answer_edge = sample - register_period / 2.0;
        read_data = reg_rdata;
        break;
      end
      sample = sample + register_period;
    end
    if (answer == "none") begin
      wait_until(drop_time);
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
  endtask

  // MODE read, answered in its second cycle
  task automatic read_mode(output int value, inout string problems);
    real         edge_time;
    real         answer_edge;
    string       answer;
    logic [31:0] data;
    edge_time = next_rise($realtime + register_period);
    request(edge_time - register_period / 2.0, edge_time + 1.5 * register_period,
            edge_time + 1.5 * register_period, 1'b0, 32'd0, answer, answer_edge, data);
    value = data[0];
    if (answer != "ack" || answer_edge - edge_time > EDGE_MATCH || edge_time - answer_edge > EDGE_MATCH) begin
      add_problem(problems, $sformatf("MODE read answered %s", answer));
      value = -1;
    end
  endtask

  // MODE write retried at every second edge until acknowledged
  task automatic write_mode(input int value, inout string problems);
    real         edge_time;
    real         answer_edge;
    string       answer;
    logic [31:0] data;
    edge_time = next_rise($realtime + register_period);
    for (int attempt = 0; attempt < 8; attempt++) begin
      request(edge_time - register_period / 2.0, edge_time + 1.5 * register_period,
              edge_time + 1.5 * register_period, 1'b1, 32'(value), answer, answer_edge, data);
      if (answer == "ack") begin
        return;
      end
      edge_time = next_rise($realtime + register_period);
    end
    add_problem(problems, $sformatf("MODE %0d never acknowledged before the case", value));
  endtask

  // ====================================================================
  // Cases
  // ====================================================================

  int cases;
  int passes;

  function automatic string kind_name(input int kind);
    case (kind)
      FIRST_EDGE:  return "request at edge 1";
      SECOND_EDGE: return "request at edge 2, idle at edge 1";
      IN_WINDOW:   return "request at edges 3 to 5";
      default:     return "request from edge 3 held across the release";
    endcase
  endfunction

  // An edge as its count after the assertion, or after the release
  function automatic string edge_name(input real moment, input real first_edge);
    int index;
    index = $rtoi((moment - first_edge) / register_period + 0.5) + 1;
    if (index >= RELEASE_EDGE) begin
      return $sformatf("release edge %0d", index - RELEASE_EDGE + 1);
    end
    return $sformatf("edge %0d", index);
  endfunction

  // rst_reg_n alone, or with rst_core_n, asserted offset ns before edge 1
  // and released offset ns before edge 6. MODE holds old_mode before, and
  // a write of the other value is requested as kind gives.
  task automatic reset_case(input bit both, input int old_mode, input real offset, input int kind);
    real         first_edge;
    real         assert_time;
    real         release_time;
    real         release_edge;
    real         answer_edge;
    real         expected_times[$];
    logic        expected_values[$];
    real         expected_answer_edge;
    string       expected_answer;
    string       answer;
    string       problems;
    string       seen;
    logic [31:0] data;
    int          new_mode;
    int          final_mode;
    int          read_value;
    int          unseen;

    problems = "";
    new_mode = 1 - old_mode;

    // MODE to its old value, clk_core settled
    write_mode(old_mode, problems);
    wait_until($realtime + SETTLE_LENGTH);

    // Edges of the case
    first_edge   = next_rise($realtime + 2.0 * register_period);
    assert_time  = first_edge - offset;
    release_edge = first_edge + (RELEASE_EDGE - 1) * register_period;
    release_time = release_edge - offset;
    answer_times.delete();
    answer_kinds.delete();
    mode_times.delete();
    mode_values.delete();
    ack_rises = 0;
    acks_seen = 0;
    core_release = -1.0;
    recording = 1'b1;

    // Reset pulse and request together
    fork
      begin
        wait_until(assert_time);
        rst_reg_n = 1'b0;
        if (both) begin
          rst_core_n = 1'b0;
        end
        wait_until(release_time);
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;
      end
      begin
        case (kind)
          FIRST_EDGE: begin
            request(first_edge - register_period / 2.0, first_edge + 1.5 * register_period,
                    first_edge + 1.5 * register_period, 1'b1, 32'(new_mode), answer, answer_edge, data);
          end
          SECOND_EDGE: begin
            request(first_edge + register_period / 2.0, first_edge + 2.5 * register_period,
                    first_edge + 2.5 * register_period, 1'b1, 32'(new_mode), answer, answer_edge, data);
          end
          IN_WINDOW: begin
            request(first_edge + 1.5 * register_period, first_edge + 3.5 * register_period,
                    first_edge + 4.0 * register_period + 1.0, 1'b1, 32'(new_mode), answer, answer_edge, data);
          end
          default: begin
            request(first_edge + 1.5 * register_period, release_edge + 5.5 * register_period,
                    release_edge + 5.5 * register_period, 1'b1, 32'(new_mode), answer, answer_edge, data);
          end
        endcase
      end
    join
    wait_until(release_edge + 3.0 * register_period + 1.0);
    recording = 1'b0;

    // Expected answers and MODE changes
    expected_answer = "none";
    expected_answer_edge = -1.0;
    case (kind)
      FIRST_EDGE: begin
        expected_answer = "ack";
        expected_answer_edge = first_edge;
        expected_times.push_back(first_edge);
        expected_values.push_back(new_mode[0]);
      end
      SECOND_EDGE: begin
        expected_times.push_back(first_edge + register_period);
        expected_values.push_back(new_mode[0]);
      end
      default: begin
      end
    endcase
    final_mode = (kind == FIRST_EDGE || kind == SECOND_EDGE) ? new_mode : old_mode;
    if (both && final_mode == 1) begin
      expected_times.push_back(first_edge + 2.0 * register_period);
      expected_values.push_back(1'b0);
      final_mode = 0;
    end

    // A request held across the release is answered at its third edge.
    // After both resets the core must be seen out of reset through two
    // clk_reg stages by then, or the write is refused.
    if (kind == HELD_ACROSS) begin
      expected_answer_edge = release_edge + 2.0 * register_period;
      expected_answer = "ack";
      if (both && !(core_release > release_time && core_release < release_edge)) begin
        expected_answer = "err";
      end
      if (expected_answer == "ack" && final_mode != new_mode) begin
        expected_times.push_back(expected_answer_edge);
        expected_values.push_back(new_mode[0]);
        final_mode = new_mode;
      end
    end

    // Answers in cycles
    seen = "";
    foreach (answer_times[index]) begin
      seen = {seen, (seen == "") ? "" : ", ", answer_kinds[index], " at ", edge_name(answer_times[index], first_edge)};
    end
    if (seen == "") begin
      seen = "no answer";
    end
    if (expected_answer == "none") begin
      if (answer_times.size() != 0) begin
        add_problem(problems, "answer seen where none is stated");
      end
    end else if (answer_times.size() != 1 || answer_kinds[0] != expected_answer
                 || answer_times[0] - expected_answer_edge > EDGE_MATCH
                 || expected_answer_edge - answer_times[0] > EDGE_MATCH) begin
      add_problem(problems, $sformatf("expected %s at %s", expected_answer, edge_name(expected_answer_edge, first_edge)));
    end

    // MODE register changes
    if (mode_times.size() != expected_times.size()) begin
      add_problem(problems, $sformatf("MODE changed %0d times, %0d expected", mode_times.size(), expected_times.size()));
    end else begin
      foreach (mode_times[index]) begin
        if (mode_values[index] !== expected_values[index]
            || mode_times[index] - expected_times[index] > EDGE_MATCH
            || expected_times[index] - mode_times[index] > EDGE_MATCH) begin
          add_problem(problems, $sformatf("MODE %b at %s, expected %b at %s", mode_values[index],
                                          edge_name(mode_times[index], first_edge), expected_values[index],
                                          edge_name(expected_times[index], first_edge)));
        end
      end
    end

    // MODE read back, and the source of clk_core
    read_mode(read_value, problems);
    if (read_value != final_mode || dut.mode_narrow !== final_mode[0]) begin
      add_problem(problems, $sformatf("MODE reads %0d, register %b, expected %0d", read_value, dut.mode_narrow, final_mode));
    end
    wait_until($realtime + SETTLE_LENGTH);
    count_sources(COUNT_LENGTH);
    if (from_neither != 0 || (final_mode == 0 ? (from_nb != 0 || from_wb < COUNT_MINIMUM)
                                              : (from_wb != 0 || from_nb < COUNT_MINIMUM))) begin
      add_problem(problems, $sformatf("clk_core not on clk_%s", (final_mode == 0) ? "wb" : "nb"));
    end

    // Report
    unseen = ack_rises - acks_seen;
    cases++;
    if (problems == "") begin
      passes++;
    end
    $display("case %0d: clk_reg %.0f ns, %s, MODE %0d->%0d, assertion %.0f ns before edge 1, %s: %s, MODE %s, reads %0d, clk_core rises %0d clk_wb %0d clk_nb%s%s: %s",
             cases, register_period, both ? "both resets" : "rst_reg_n alone", old_mode, new_mode, offset,
             kind_name(kind), seen,
             (mode_times.size() == 0) ? "unchanged" : $sformatf("%b at %s%s", mode_values[0], edge_name(mode_times[0], first_edge),
                                                                 (mode_times.size() > 1) ? $sformatf(" then %b at %s", mode_values[mode_times.size() - 1],
                                                                                                     edge_name(mode_times[mode_times.size() - 1], first_edge)) : ""),
             read_value, from_wb, from_nb,
             (both && kind == HELD_ACROSS) ? $sformatf(", core out of reset %.1f ns after the release", core_release - release_time) : "",
             (unseen > 0) ? $sformatf(", %0d reg_ack pulse cleared in the same instant", unseen) : "",
             (problems == "") ? "PASS" : {"FAIL (", problems, ")"});
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  real periods[2] = '{50.0, 44.0};
  real offsets[5];
  string verdict;

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #1000.0;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #1000.0;

    foreach (periods[period_index]) begin
      register_period = periods[period_index];
      @(posedge clk_reg);
      @(posedge clk_reg);
      offsets = '{3.0, 5.0, 10.0, 25.0, register_period - 5.0};
      for (int both = 0; both < 2; both++) begin
        for (int old_mode = 0; old_mode < 2; old_mode++) begin
          foreach (offsets[offset_index]) begin
            for (int kind = FIRST_EDGE; kind <= HELD_ACROSS; kind++) begin
              reset_case(both[0], old_mode, offsets[offset_index], kind);
            end
          end
        end
      end
    end

    $display("reset edge at %.3f ns: %0d of %0d cases passed", wb_period, passes, cases);
    verdict = (passes == cases && cases > 0) ? "BENCH PASS" : "BENCH FAIL";
    $display("%s", verdict);
    $finish;
  end

endmodule
