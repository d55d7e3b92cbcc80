// ======================================================================
// four_state_tb.sv
// Known control outputs after reset, from unknown state
// ======================================================================

`timescale 1ns/1ps

module four_state_tb;

  // clk_wb at 6.667 ns, the grade that sign-off times. The check looks
  // only for unknown outputs, which the period does not change.
  localparam real WB_HIGH      = 3.333;
  localparam real WB_LOW       = 3.334;
  localparam real NB_PERIOD    = 10.416;
  localparam real REG_PERIOD   = 50.0;
  localparam real SCAN_PERIOD  = 40.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int  SLOTS        = 40;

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

  // clocks
  initial begin
    clk_wb = 1'b0;
    #1.3;
    forever begin
      clk_wb = ~clk_wb;
      #(clk_wb ? WB_HIGH : WB_LOW);
    end
  end

  initial begin
    clk_nb = 1'b0;
    #4.1;
    forever begin
      clk_nb = ~clk_nb;
      #(NB_PERIOD / 2.0);
    end
  end

  initial begin
    clk_reg = 1'b0;
    #3.3;
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      clk_scan = ~clk_scan;
    end
  end

  // ====================================================================
  // Control output check
  // ====================================================================

  // A netlist drives each scan output from the last register of its
  // chain, which no reset clears, so a netlist run leaves them out
`ifdef FOUR_STATE_NETLIST
  wire [4 * 6 + 2 - 1:0] control = {m_beam0_tvalid, m_beam0_tid, m_beam1_tvalid, m_beam1_tid,
                         m_beam2_tvalid, m_beam2_tid, m_beam3_tvalid, m_beam3_tid,
                         reg_ack, reg_err};
`else
  wire [4 * 6 + 2 + 28 - 1:0] control = {m_beam0_tvalid, m_beam0_tid, m_beam1_tvalid, m_beam1_tid,
                         m_beam2_tvalid, m_beam2_tid, m_beam3_tvalid, m_beam3_tid,
                         reg_ack, reg_err, scan_out};
`endif

  bit checking;
  int unknowns;
  int checks;
  int unanswered;

  task automatic check_control(input string where);
    checks++;
    if ($isunknown(control)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("%.3f ns %s: unknown control output%s%s%s%s%s%s%s", $realtime, where,
               $isunknown({m_beam0_tvalid, m_beam0_tid}) ? " m_beam0" : "",
               $isunknown({m_beam1_tvalid, m_beam1_tid}) ? " m_beam1" : "",
               $isunknown({m_beam2_tvalid, m_beam2_tid}) ? " m_beam2" : "",
               $isunknown({m_beam3_tvalid, m_beam3_tid}) ? " m_beam3" : "",
               $isunknown(reg_ack) ? " reg_ack" : "",
               $isunknown(reg_err) ? " reg_err" : "",
               $isunknown(scan_out) ? " scan_out" : "");
      end
    end
  endtask

  always @(control) begin
    if (checking) begin
      check_control("change");
    end
  end

  int outputs;

  always @(posedge clk_wb) begin
    if (checking) begin
      check_control("clk_wb");
      outputs += (m_beam0_tvalid === 1'b1) + (m_beam1_tvalid === 1'b1)
               + (m_beam2_tvalid === 1'b1) + (m_beam3_tvalid === 1'b1);
    end
  end

  always @(posedge clk_reg) begin
    if (checking) begin
      check_control("clk_reg");
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  // One register transfer, driven on the falling edge of clk_reg
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    bit answered;
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    answered = 1'b0;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1 || reg_err === 1'b1) begin
        answered = 1'b1;
        break;
      end
    end
    if (!answered) begin
      unanswered++;
      $error("%.3f ns: transfer to %h has no answer", $realtime, address);
    end
    @(negedge clk_reg);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    @(negedge clk_reg);
  endtask

  // One sample per beam in every slot of 8 clk_wb cycles
  initial begin
    {s_beam0_tvalid, s_beam0_tdata, s_beam0_tid} = '0;
    {s_beam1_tvalid, s_beam1_tdata, s_beam1_tid} = '0;
    {s_beam2_tvalid, s_beam2_tdata, s_beam2_tid} = '0;
    {s_beam3_tvalid, s_beam3_tdata, s_beam3_tid} = '0;
    {s_beam4_tvalid, s_beam4_tdata, s_beam4_tid} = '0;
    {s_beam5_tvalid, s_beam5_tdata, s_beam5_tid} = '0;
    wait (rst_core_n === 1'b1);
    forever begin
      repeat (7) @(posedge clk_wb);
      #0.5;
      s_beam0_tvalid = 1'b1;
      s_beam0_tdata  = $urandom;
      s_beam0_tid    = $urandom % 4;
      s_beam1_tvalid = 1'b1;
      s_beam1_tdata  = $urandom;
      s_beam1_tid    = s_beam0_tid;
      s_beam2_tvalid = 1'b1;
      s_beam2_tdata  = $urandom;
      s_beam2_tid    = $urandom % 4;
      s_beam3_tvalid = 1'b1;
      s_beam3_tdata  = $urandom;
      s_beam3_tid    = $urandom % 4;
      s_beam4_tvalid = 1'b1;
      s_beam4_tdata  = $urandom;
      s_beam4_tid    = s_beam2_tid;
      s_beam5_tvalid = 1'b1;
      s_beam5_tdata  = $urandom;
      s_beam5_tid    = s_beam3_tid;
      @(posedge clk_wb);
      #0.5;
      s_beam0_tvalid = 1'b0;
      s_beam1_tvalid = 1'b0;
      s_beam2_tvalid = 1'b0;
      s_beam3_tvalid = 1'b0;
      s_beam4_tvalid = 1'b0;
      s_beam5_tvalid = 1'b0;
    end
  end

  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    checking  = 1'b0;
    unknowns   = 0;
    checks     = 0;
    unanswered = 0;
    outputs    = 0;

    // both resets together from unknown state
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #1;
    $display("four-state: control outputs unknown before reset: %s", $isunknown(control) ? "yes" : "no");
`ifdef FOUR_STATE_NETLIST
    $display("four-state: netlist run, scan outputs not checked");
`endif
    #(RESET_LENGTH + 99.0);
    rst_reg_n = 1'b1;
    #(30.0);
    rst_core_n = 1'b1;

    // synchronized releases and two slots
    #(4 * REG_PERIOD);
    checking = 1'b1;
    check_control("start");

    // register traffic with the lanes running
    register_access(1'b0, 16'h0000, '0);
    register_access(1'b1, 16'h0020, 32'h0000_0010);
    register_access(1'b1, 16'h0021, 32'h0000_0020);
    register_access(1'b1, 16'h0022, 32'h0000_0045);
    register_access(1'b1, 16'h0023, 32'h0000_0054);
    for (int lane = 0; lane < 4; lane++) begin
      register_access(1'b1, 16'(16'h0024 + lane), 32'h0000_000F);
    end
    register_access(1'b0, 16'h0030, '0);
    register_access(1'b0, 16'h7FFF, '0);
    register_access(1'b1, 16'h0000, 32'h1);
    repeat (SLOTS * 8) @(posedge clk_wb);

    checking = 1'b0;
    if (checks == 0 || unknowns != 0 || unanswered != 0) begin
      $error("four-state: %0d checks, %0d with an unknown control output, %0d transfers without answer",
             checks, unknowns, unanswered);
      $display("four-state: FAIL");
    end else begin
      $display("four-state: %0d checks, %0d lane outputs, no unknown control output: PASS", checks, outputs);
    end
    $finish;
  end

endmodule
