// ======================================================================
// review_top.svh
// Top, idle inputs and helpers of the review benches
// ======================================================================

  // Ports of the top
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

  // clk_wb speed grade
  // The period under test comes from +period_ns, 6.667 ns unless given.
  // A source is high for half its period rounded down to the 1 ps grid,
  // so a 6.667 ns clk_wb runs 3.333 ns high and 3.334 ns low.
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

  real wb_period = period_argument();

  // Idle inputs
  initial begin
    {s_beam0_tvalid, s_beam0_tdata, s_beam0_tid} = '0;
    {s_beam1_tvalid, s_beam1_tdata, s_beam1_tid} = '0;
    {s_beam2_tvalid, s_beam2_tdata, s_beam2_tid} = '0;
    {s_beam3_tvalid, s_beam3_tdata, s_beam3_tid} = '0;
    {s_beam4_tvalid, s_beam4_tdata, s_beam4_tid} = '0;
    {s_beam5_tvalid, s_beam5_tdata, s_beam5_tid} = '0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    clk_scan  = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // Waits and problem lists
  task automatic wait_until(input real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  function automatic void add_problem(inout string problems, input string text);
    problems = (problems == "") ? text : {problems, "; ", text};
  endfunction
