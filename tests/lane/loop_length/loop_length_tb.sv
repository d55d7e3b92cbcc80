// ======================================================================
// loop_length_tb.sv
// Decision-loop length at the tap macro pins
// ======================================================================

`timescale 1ns/1ps

module loop_length_tb;

  // clk_core at 6.667 ns, the grade that sign-off times. The bench counts
  // cycles, so the period does not change its outcome.
  localparam real HIGH    = 3.333;
  localparam real LOW     = 3.334;
  localparam int  CONTEXT = 11;
  localparam int  SAMPLES = 40;

  logic        clk;
  logic        rst_n;
  logic        in_slot;
  logic        in_valid;
  logic [4:0]  in_ctx;
  logic [19:0] in_own;
  logic [19:0] in_nb0;
  logic [19:0] in_nb1;
  logic [31:0] in_param;
  logic        in_clear;
  logic [4:0]  in_clear_ctx;
  logic [15:0] in_clear_freq;
  logic [31:0] cfg_ctx_enable;
  logic        out_valid;
  logic [4:0]  out_ctx;
  logic [31:0] out_data;
  logic        sts_drop;
  logic        scan_en;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;

  xbc_lane dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #(clk ? HIGH : LOW);
      clk = ~clk;
    end
  end

  // Tap macro 0 wrapper pins
  wire       read_enable   = dut.g_engine[0].u_engine.u_taps.u_macro.A_REN;
  wire [7:0] read_address  = dut.g_engine[0].u_engine.u_taps.u_macro.A_ADDR;
  wire       write_enable  = dut.g_engine[0].u_engine.u_taps.u_macro.B_WEN;
  wire [7:0] write_address = dut.g_engine[0].u_engine.u_taps.u_macro.B_ADDR;

  localparam logic [7:0] FIRST_TAP = {5'(CONTEXT), 3'd0};

  int cycle;
  int read_cycles [$];
  int lengths [$];

  // Edges at which the macro takes a read or a write of tap 0
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1) begin
      if (read_enable === 1'b1 && read_address === FIRST_TAP) begin
        read_cycles.push_back(cycle);
      end
      if (write_enable === 1'b1 && write_address === FIRST_TAP) begin
        if (read_cycles.size() == 0) begin
          $display("ERROR: write-back of tap 0 at cycle %0d without a read", cycle);
          lengths.push_back(-1);
        end else begin
          lengths.push_back(cycle - read_cycles.pop_front());
        end
      end
    end
  end

  initial begin
    int length;
    bit failed;
    cycle = 0;
    scan_en = 1'b0;
    scan_in = '0;
    in_slot = 1'b0;
    in_valid = 1'b0;
    in_clear = 1'b0;
    in_ctx = 5'(CONTEXT);
    in_clear_ctx = '0;
    in_clear_freq = '0;
    in_own = '0;
    in_nb0 = '0;
    in_nb1 = '0;
    in_param = 32'h0000_0ff4;
    cfg_ctx_enable = '1;
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // One context in every slot
    for (int i = 0; i < SAMPLES; i++) begin
      in_slot  <= 1'b1;
      in_valid <= 1'b1;
      in_own   <= {10'($urandom_range(0, 1023)), 10'($urandom_range(0, 1023))};
      in_nb0   <= {10'($urandom_range(0, 1023)), 10'($urandom_range(0, 1023))};
      in_nb1   <= {10'($urandom_range(0, 1023)), 10'($urandom_range(0, 1023))};
      @(posedge clk);
      in_slot  <= 1'b0;
      in_valid <= 1'b0;
      repeat (7) @(posedge clk);
    end
    repeat (64) @(posedge clk);

    // Every sample must give the same length
    failed = 1'b0;
    length = (lengths.size() > 0) ? lengths[0] : -1;
    foreach (lengths[i]) begin
      if (lengths[i] != length) begin
        $display("ERROR: sample %0d loop length %0d, sample 0 had %0d", i, lengths[i], length);
        failed = 1'b1;
      end
    end
    if (lengths.size() != SAMPLES) begin
      $display("ERROR: %0d write-backs of tap 0 for %0d samples", lengths.size(), SAMPLES);
      failed = 1'b1;
    end
    $display("FIGURE decision_loop_cycles %0d", length);

    // Limit of 24, and 16 or 24 would read and write one address in one cycle
    if (length < 1 || length > 24 || length == 16 || length == 24) begin
      $display("ERROR: decision loop of %0d cycles", length);
      failed = 1'b1;
    end
    if (failed) begin
      $display("loop length: FAIL");
      $fatal(1, "loop length failed");
    end
    $display("loop length: PASS");
    $finish;
  end

endmodule
