// ======================================================================
// xbc_top.sv
// Kokanee-XBC top level
// ======================================================================

module xbc_top (
  // Clocks and resets
  input  logic        clk_wb,
  input  logic        clk_nb,
  input  logic        clk_reg,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // Beam inputs
  input  logic        s_beam0_tvalid,
  input  logic [19:0] s_beam0_tdata,
  input  logic [4:0]  s_beam0_tid,
  input  logic        s_beam1_tvalid,
  input  logic [19:0] s_beam1_tdata,
  input  logic [4:0]  s_beam1_tid,
  input  logic        s_beam2_tvalid,
  input  logic [19:0] s_beam2_tdata,
  input  logic [4:0]  s_beam2_tid,
  input  logic        s_beam3_tvalid,
  input  logic [19:0] s_beam3_tdata,
  input  logic [4:0]  s_beam3_tid,
  input  logic        s_beam4_tvalid,
  input  logic [19:0] s_beam4_tdata,
  input  logic [4:0]  s_beam4_tid,
  input  logic        s_beam5_tvalid,
  input  logic [19:0] s_beam5_tdata,
  input  logic [4:0]  s_beam5_tid,

  // Lane outputs
  output logic        m_beam0_tvalid,
  output logic [31:0] m_beam0_tdata,
  output logic [4:0]  m_beam0_tid,
  output logic        m_beam1_tvalid,
  output logic [31:0] m_beam1_tdata,
  output logic [4:0]  m_beam1_tid,
  output logic        m_beam2_tvalid,
  output logic [31:0] m_beam2_tdata,
  output logic [4:0]  m_beam2_tid,
  output logic        m_beam3_tvalid,
  output logic [31:0] m_beam3_tdata,
  output logic [4:0]  m_beam3_tid,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [27:0] scan_in,
  output logic [27:0] scan_out
);

  logic              clk_core;
  logic              clk_bank;
  logic              clk_register;
  logic              core_rst_n;
  logic              register_rst_n;
  logic              register_rst_core_n;
  logic              mode_narrow;
  logic [2:0]        phase;
  logic [2:0]        slot;

  logic [5:0]        beam_tvalid;
  logic [5:0][19:0]  beam_tdata;
  logic [5:0][4:0]   beam_tid;
  logic [5:0]        sample_valid;
  logic [5:0][19:0]  sample_data;
  logic [5:0][4:0]   sample_context;
  logic [5:0]        head_valid;
  logic [5:0][4:0]   head_context;
  logic [5:0][19:0]  head_data;
  logic [5:0]        overrun;

  logic [4:0]        bus_valid;
  logic [4:0][2:0]   bus_beam;
  logic [4:0][4:0]   bus_context;
  logic [4:0][19:0]  bus_data;
  logic [3:0]        lookup_valid;
  logic [3:0][4:0]   lookup_context;
  logic [4:0]        chain_valid;
  logic [4:0][1:0]   chain_lane;
  logic [4:0][4:0]   chain_context;
  logic [4:0][31:0]  chain_data;

  logic [3:0]        lane_in_slot;
  logic [3:0]        lane_in_valid;
  logic [3:0][4:0]   lane_in_ctx;
  logic [3:0][19:0]  lane_in_own;
  logic [3:0][19:0]  lane_in_nb0;
  logic [3:0][19:0]  lane_in_nb1;
  logic [3:0][31:0]  lane_in_param;
  logic [3:0]        lane_in_clear;
  logic [3:0][4:0]   lane_in_clear_ctx;
  logic [3:0][15:0]  lane_in_clear_freq;
  logic [3:0]        lane_out_valid;
  logic [3:0][4:0]   lane_out_ctx;
  logic [3:0][31:0]  lane_out_data;
  logic [3:0]        lane_sts_drop;
  logic [3:0][1:0]   mismatch;
  logic [3:0]        drop;
  logic [3:0]        m_tvalid;
  logic [3:0][31:0]  m_tdata;
  logic [3:0][4:0]   m_tid;

  logic [5:0][2:0]   align_delay;
  logic [3:0][2:0]   select_0;
  logic [3:0][2:0]   select_1;
  logic [3:0][31:0]  context_enable;

  logic              request_flag;
  logic [8:0]        request_address;
  logic              request_write;
  logic [31:0]       request_data;
  logic              answer_flag;
  logic [31:0]       answer_data;
  logic              register_write;
  logic [31:0]       register_data;
  logic              table_access;
  logic              table_write;
  logic [7:0]        table_address;
  logic [31:0]       table_data;
  logic              clear_pending;
  logic [1:0]        clear_lane;
  logic [4:0]        clear_context;
  logic [15:0]       clear_frequency;

  // Beam port arrays
  assign beam_tvalid[0] = s_beam0_tvalid;
  assign beam_tdata[0]  = s_beam0_tdata;
  assign beam_tid[0]    = s_beam0_tid;
  assign beam_tvalid[1] = s_beam1_tvalid;
  assign beam_tdata[1]  = s_beam1_tdata;
  assign beam_tid[1]    = s_beam1_tid;
  assign beam_tvalid[2] = s_beam2_tvalid;
  assign beam_tdata[2]  = s_beam2_tdata;
  assign beam_tid[2]    = s_beam2_tid;
  assign beam_tvalid[3] = s_beam3_tvalid;
  assign beam_tdata[3]  = s_beam3_tdata;
  assign beam_tid[3]    = s_beam3_tid;
  assign beam_tvalid[4] = s_beam4_tvalid;
  assign beam_tdata[4]  = s_beam4_tdata;
  assign beam_tid[4]    = s_beam4_tid;
  assign beam_tvalid[5] = s_beam5_tvalid;
  assign beam_tdata[5]  = s_beam5_tdata;
  assign beam_tid[5]    = s_beam5_tid;

  // Lane output ports
  assign m_beam0_tvalid = m_tvalid[0];
  assign m_beam0_tdata  = m_tdata[0];
  assign m_beam0_tid    = m_tid[0];
  assign m_beam1_tvalid = m_tvalid[1];
  assign m_beam1_tdata  = m_tdata[1];
  assign m_beam1_tid    = m_tid[1];
  assign m_beam2_tvalid = m_tvalid[2];
  assign m_beam2_tdata  = m_tdata[2];
  assign m_beam2_tid    = m_tid[2];
  assign m_beam3_tvalid = m_tvalid[3];
  assign m_beam3_tdata  = m_tdata[3];
  assign m_beam3_tid    = m_tid[3];

  // Clock muxes
  xbc_top_clock_mux u_clock_mux (
    .clk_wb       (clk_wb),
    .clk_nb       (clk_nb),
    .clk_reg      (clk_reg),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .mode_narrow  (mode_narrow),
    .clk_core     (clk_core),
    .clk_bank     (clk_bank),
    .clk_register (clk_register)
  );

  // Reset synchronizers
  xbc_top_resets u_resets (
    .clk_core            (clk_core),
    .clk_register        (clk_register),
    .rst_core_n          (rst_core_n),
    .rst_reg_n           (rst_reg_n),
    .test_mode           (test_mode),
    .core_rst_n          (core_rst_n),
    .register_rst_n      (register_rst_n),
    .register_rst_core_n (register_rst_core_n)
  );

  // Slot counter
  xbc_top_slot_counter u_slot_counter (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .phase (phase),
    .slot  (slot)
  );

  // Beam capture and alignment
  for (genvar beam = 0; beam < 6; beam++) begin : g_beam
    xbc_top_input_capture u_capture (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .s_tvalid       (beam_tvalid[beam]),
      .s_tdata        (beam_tdata[beam]),
      .s_tid          (beam_tid[beam]),
      .sample_valid   (sample_valid[beam]),
      .sample_data    (sample_data[beam]),
      .sample_context (sample_context[beam])
    );

    xbc_top_beam_align u_align (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .phase          (phase),
      .slot           (slot),
      .align_delay    (align_delay[beam]),
      .sample_valid   (sample_valid[beam]),
      .sample_data    (sample_data[beam]),
      .sample_context (sample_context[beam]),
      .head_valid     (head_valid[beam]),
      .head_context   (head_context[beam]),
      .head_data      (head_data[beam]),
      .overrun        (overrun[beam])
    );
  end

  // Beam bus source, entering under lane 0
  xbc_top_beam_mux u_beam_mux (
    .phase        (phase),
    .head_valid   (head_valid),
    .head_context (head_context),
    .head_data    (head_data),
    .word_valid   (bus_valid[0]),
    .word_beam    (bus_beam[0]),
    .word_context (bus_context[0]),
    .word_data    (bus_data[0])
  );

  // Output chain, empty at the west end
  assign chain_valid[0]   = 1'b0;
  assign chain_lane[0]    = 2'd0;
  assign chain_context[0] = 5'd0;
  assign chain_data[0]    = 32'd0;

  // Crossbar slices and lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    xbc_top_crossbar_slice #(
      .LANE  (lane),
      .LANES (4)
    ) u_slice (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .phase            (phase),
      .bus_valid_in     (bus_valid[lane]),
      .bus_beam_in      (bus_beam[lane]),
      .bus_context_in   (bus_context[lane]),
      .bus_data_in      (bus_data[lane]),
      .bus_valid        (bus_valid[lane+1]),
      .bus_beam         (bus_beam[lane+1]),
      .bus_context      (bus_context[lane+1]),
      .bus_data         (bus_data[lane+1]),
      .lookup_valid     (lookup_valid[lane]),
      .lookup_context   (lookup_context[lane]),
      .table_data       (table_data),
      .select_0         (select_0[lane]),
      .select_1         (select_1[lane]),
      .clear_pending    (clear_pending),
      .clear_lane       (clear_lane),
      .clear_context    (clear_context),
      .clear_frequency  (clear_frequency),
      .sts_drop         (lane_sts_drop[lane]),
      .in_slot          (lane_in_slot[lane]),
      .in_valid         (lane_in_valid[lane]),
      .in_ctx           (lane_in_ctx[lane]),
      .in_own           (lane_in_own[lane]),
      .in_nb0           (lane_in_nb0[lane]),
      .in_nb1           (lane_in_nb1[lane]),
      .in_param         (lane_in_param[lane]),
      .in_clear         (lane_in_clear[lane]),
      .in_clear_ctx     (lane_in_clear_ctx[lane]),
      .in_clear_freq    (lane_in_clear_freq[lane]),
      .out_valid        (lane_out_valid[lane]),
      .out_ctx          (lane_out_ctx[lane]),
      .out_data         (lane_out_data[lane]),
      .chain_valid_in   (chain_valid[lane]),
      .chain_lane_in    (chain_lane[lane]),
      .chain_context_in (chain_context[lane]),
      .chain_data_in    (chain_data[lane]),
      .chain_valid      (chain_valid[lane+1]),
      .chain_lane       (chain_lane[lane+1]),
      .chain_context    (chain_context[lane+1]),
      .chain_data       (chain_data[lane+1]),
      .mismatch         (mismatch[lane]),
      .drop             (drop[lane])
    );

    // Output bank at the east end of the chain
    xbc_top_output_bank #(
      .LANE (lane)
    ) u_output (
      .clk           (clk_bank),
      .rst_n         (core_rst_n),
      .chain_valid   (chain_valid[4]),
      .chain_lane    (chain_lane[4]),
      .chain_context (chain_context[4]),
      .chain_data    (chain_data[4]),
      .m_tvalid      (m_tvalid[lane]),
      .m_tdata       (m_tdata[lane]),
      .m_tid         (m_tid[lane])
    );
  end

  xbc_lane u_lane0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_slot        (lane_in_slot[0]),
    .in_valid       (lane_in_valid[0]),
    .in_ctx         (lane_in_ctx[0]),
    .in_own         (lane_in_own[0]),
    .in_nb0         (lane_in_nb0[0]),
    .in_nb1         (lane_in_nb1[0]),
    .in_param       (lane_in_param[0]),
    .in_clear       (lane_in_clear[0]),
    .in_clear_ctx   (lane_in_clear_ctx[0]),
    .in_clear_freq  (lane_in_clear_freq[0]),
    .cfg_ctx_enable (context_enable[0]),
    .out_valid      (lane_out_valid[0]),
    .out_ctx        (lane_out_ctx[0]),
    .out_data       (lane_out_data[0]),
    .sts_drop       (lane_sts_drop[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:0]),
    .scan_out       (scan_out[5:0])
  );

  xbc_lane u_lane1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_slot        (lane_in_slot[1]),
    .in_valid       (lane_in_valid[1]),
    .in_ctx         (lane_in_ctx[1]),
    .in_own         (lane_in_own[1]),
    .in_nb0         (lane_in_nb0[1]),
    .in_nb1         (lane_in_nb1[1]),
    .in_param       (lane_in_param[1]),
    .in_clear       (lane_in_clear[1]),
    .in_clear_ctx   (lane_in_clear_ctx[1]),
    .in_clear_freq  (lane_in_clear_freq[1]),
    .cfg_ctx_enable (context_enable[1]),
    .out_valid      (lane_out_valid[1]),
    .out_ctx        (lane_out_ctx[1]),
    .out_data       (lane_out_data[1]),
    .sts_drop       (lane_sts_drop[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:6]),
    .scan_out       (scan_out[11:6])
  );

  xbc_lane u_lane2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_slot        (lane_in_slot[2]),
    .in_valid       (lane_in_valid[2]),
    .in_ctx         (lane_in_ctx[2]),
    .in_own         (lane_in_own[2]),
    .in_nb0         (lane_in_nb0[2]),
    .in_nb1         (lane_in_nb1[2]),
    .in_param       (lane_in_param[2]),
    .in_clear       (lane_in_clear[2]),
    .in_clear_ctx   (lane_in_clear_ctx[2]),
    .in_clear_freq  (lane_in_clear_freq[2]),
    .cfg_ctx_enable (context_enable[2]),
    .out_valid      (lane_out_valid[2]),
    .out_ctx        (lane_out_ctx[2]),
    .out_data       (lane_out_data[2]),
    .sts_drop       (lane_sts_drop[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:12]),
    .scan_out       (scan_out[17:12])
  );

  xbc_lane u_lane3 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_slot        (lane_in_slot[3]),
    .in_valid       (lane_in_valid[3]),
    .in_ctx         (lane_in_ctx[3]),
    .in_own         (lane_in_own[3]),
    .in_nb0         (lane_in_nb0[3]),
    .in_nb1         (lane_in_nb1[3]),
    .in_param       (lane_in_param[3]),
    .in_clear       (lane_in_clear[3]),
    .in_clear_ctx   (lane_in_clear_ctx[3]),
    .in_clear_freq  (lane_in_clear_freq[3]),
    .cfg_ctx_enable (context_enable[3]),
    .out_valid      (lane_out_valid[3]),
    .out_ctx        (lane_out_ctx[3]),
    .out_data       (lane_out_data[3]),
    .sts_drop       (lane_sts_drop[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:18]),
    .scan_out       (scan_out[23:18])
  );

  // Top chains are stitched in the layout
  assign scan_out[27:24] = 4'd0;

  // Context table
  xbc_top_context_table u_context_table (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .phase          (phase),
    .lookup_valid   (lookup_valid),
    .lookup_context (lookup_context),
    .access         (table_access),
    .access_write   (table_write),
    .access_address (table_address),
    .access_data    (request_data),
    .read_data      (table_data)
  );

  // Core registers
  xbc_top_registers u_registers (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .write          (register_write),
    .address        (request_address[5:0]),
    .write_data     (request_data),
    .read_data      (register_data),
    .overrun        (overrun),
    .drop           (drop),
    .mismatch       (mismatch),
    .align_delay    (align_delay),
    .select_0       (select_0),
    .select_1       (select_1),
    .context_enable (context_enable)
  );

  // Register crossing
  xbc_top_register_port u_register_port (
    .clk             (clk_register),
    .rst_n           (register_rst_n),
    .core_rst_n      (core_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata),
    .mode_narrow     (mode_narrow),
    .request_flag    (request_flag),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .answer_flag     (answer_flag),
    .answer_data     (answer_data)
  );

  xbc_top_crossing_core u_crossing_core (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .register_rst_n  (register_rst_core_n),
    .phase           (phase),
    .request_flag    (request_flag),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .answer_flag     (answer_flag),
    .answer_data     (answer_data),
    .register_write  (register_write),
    .register_data   (register_data),
    .table_access    (table_access),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .clear_pending   (clear_pending),
    .clear_lane      (clear_lane),
    .clear_context   (clear_context),
    .clear_frequency (clear_frequency)
  );

endmodule
