// ======================================================================
// xbc_top_clock_mux.sv
// Glitch-free core clock mux and test muxes
// ======================================================================

module xbc_top_clock_mux (
  input  logic clk_wb,
  input  logic clk_nb,
  input  logic clk_reg,
  input  logic clk_scan,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic mode_narrow,
  output logic clk_core,
  output logic clk_bank,
  output logic clk_register
);

  logic mux_rst_n;
  logic wb_rst_n;
  logic nb_rst_n;
  logic toggle_wb;
  logic toggle_nb;
  logic toggle_nb_seen_wb;
  logic toggle_wb_seen_nb;
  logic history_nb_in_wb;
  logic history_wb_in_nb;
  logic [2:0] quiet_nb_in_wb;
  logic [2:0] quiet_wb_in_nb;
  logic stopped_nb;
  logic stopped_wb;
  logic enable_held_wb;
  logic enable_held_nb;
  logic [1:0] enable_nb_seen_pair;
  logic [1:0] enable_wb_seen_pair;
  logic enable_nb_seen_wb;
  logic enable_wb_seen_nb;
  logic force_nb;
  logic force_wb;
  logic claim_due_wb;
  logic claim_due_nb;
  logic claim_wb;
  logic claim_nb;
  logic claim_nb_seen_wb;
  logic claim_wb_seen_nb;
  logic forces_idle;
  logic owner_wb;
  logic select_wb;
  logic select_nb;
  logic enable_wb;
  logic enable_nb;
  logic block_wb;
  logic block_nb;
  logic gated_wb;
  logic gated_nb;
  logic passed_wb;
  logic passed_nb;
  logic clk_functional;

  // After reset the quiet count starts at -3, so the reset values in the
  // synchronizer never count as quiet cycles and the other source has left
  // its own reset synchronizer before it can be taken as stopped.
  localparam logic [2:0] QUIET_START = 3'(-3);

  assign mux_rst_n = rst_core_n | test_mode;

  // Source resets
  // Each source releases its own flops on its own clock. A source that is
  // stopped stays in reset, so its toggle stays still and the other side
  // takes it as stopped.
  xbc_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_reset_wb (
    .clk        (clk_wb),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (wb_rst_n)
  );

  xbc_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_reset_nb (
    .clk        (clk_nb),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (nb_rst_n)
  );

  // Source toggles
  always_ff @(posedge clk_wb or negedge wb_rst_n) begin
    if (!wb_rst_n) begin
      toggle_wb <= 1'b0;
    end else begin
      toggle_wb <= ~toggle_wb;
    end
  end

  always_ff @(posedge clk_nb or negedge nb_rst_n) begin
    if (!nb_rst_n) begin
      toggle_nb <= 1'b0;
    end else begin
      toggle_nb <= ~toggle_nb;
    end
  end

  // Narrowband stop detector in clk_wb
  xbc_sync #(
    .WIDTH        (1),
    .RESET_VALUE  (1'b0),
    .RESET_STAGES (2)
  ) u_toggle_nb_sync (
    .clk   (clk_wb),
    .rst_n (wb_rst_n),
    .d     (toggle_nb),
    .q     (toggle_nb_seen_wb)
  );

  always_ff @(posedge clk_wb or negedge wb_rst_n) begin
    if (!wb_rst_n) begin
      history_nb_in_wb <= 1'b0;
      quiet_nb_in_wb   <= QUIET_START;
    end else begin
      history_nb_in_wb <= toggle_nb_seen_wb;
      if (toggle_nb_seen_wb != history_nb_in_wb) begin
        quiet_nb_in_wb <= 3'd0;
      end else if (quiet_nb_in_wb != 3'd3) begin
        quiet_nb_in_wb <= quiet_nb_in_wb + 3'd1;
      end
    end
  end

  assign stopped_nb = (quiet_nb_in_wb == 3'd3);

  // Wideband stop detector in clk_nb
  xbc_sync #(
    .WIDTH        (1),
    .RESET_VALUE  (1'b0),
    .RESET_STAGES (2)
  ) u_toggle_wb_sync (
    .clk   (clk_nb),
    .rst_n (nb_rst_n),
    .d     (toggle_wb),
    .q     (toggle_wb_seen_nb)
  );

  always_ff @(posedge clk_nb or negedge nb_rst_n) begin
    if (!nb_rst_n) begin
      history_wb_in_nb <= 1'b0;
      quiet_wb_in_nb   <= QUIET_START;
    end else begin
      history_wb_in_nb <= toggle_wb_seen_nb;
      if (toggle_wb_seen_nb != history_wb_in_nb) begin
        quiet_wb_in_nb <= 3'd0;
      end else if (quiet_wb_in_nb != 3'd3) begin
        quiet_wb_in_nb <= quiet_wb_in_nb + 3'd1;
      end
    end
  end

  assign stopped_wb = (quiet_wb_in_nb == 3'd3);

  // Stopped-source override
  // A stopped source leaves its enable stuck on. The other side then
  // overrides it, and keeps the override until that enable has been seen
  // off, so a restarting old source cannot reach clk_core. A gate's latch
  // keeps the enable of the low phase through the high phase, so a source
  // that stops high at the edge that drops its enable still has its gate
  // open. The other side therefore also watches the enable of the cycle
  // before, and ends its override only once both are off.
  always_ff @(posedge clk_wb) begin
    enable_held_wb <= enable_wb;
  end

  always_ff @(posedge clk_nb) begin
    enable_held_nb <= enable_nb;
  end

  xbc_sync #(
    .WIDTH        (2),
    .RESET_VALUE  (2'b00),
    .RESET_STAGES (2)
  ) u_enable_nb_seen (
    .clk   (clk_wb),
    .rst_n (wb_rst_n),
    .d     ({enable_held_nb, enable_nb}),
    .q     (enable_nb_seen_pair)
  );

  xbc_sync #(
    .WIDTH        (2),
    .RESET_VALUE  (2'b00),
    .RESET_STAGES (2)
  ) u_enable_wb_seen (
    .clk   (clk_nb),
    .rst_n (nb_rst_n),
    .d     ({enable_held_wb, enable_wb}),
    .q     (enable_wb_seen_pair)
  );

  assign enable_nb_seen_wb = |enable_nb_seen_pair;
  assign enable_wb_seen_nb = |enable_wb_seen_pair;

  // Claims
  // A side's force stops with its own source, so a stopped side can hold
  // a stale force on the other gate. Only the side that last took the
  // other source as stopped owns the forces: a side claims them while it
  // takes the other source as stopped, unless its own gate is open and
  // blocked. A resumed side whose flops still hold its stop is in that
  // state, so it claims only once its gate has closed, where the claim
  // moves no block.
  assign claim_due_wb = stopped_nb & ~(enable_wb & block_wb);
  assign claim_due_nb = stopped_wb & ~(enable_nb & block_nb);

  xbc_sync #(
    .WIDTH        (1),
    .RESET_VALUE  (1'b0),
    .RESET_STAGES (0)
  ) u_claim_nb_seen (
    .clk   (clk_wb),
    .rst_n (1'b1),
    .d     (claim_nb),
    .q     (claim_nb_seen_wb)
  );

  xbc_sync #(
    .WIDTH        (1),
    .RESET_VALUE  (1'b0),
    .RESET_STAGES (0)
  ) u_claim_wb_seen (
    .clk   (clk_nb),
    .rst_n (1'b1),
    .d     (claim_wb),
    .q     (claim_wb_seen_nb)
  );

  // In its own reset a side clears its claim, which defines both claims
  // once both sources have run through a reset. It does so only while
  // neither force is in use, where the owner moves no block.
  assign forces_idle = ~(enable_nb & force_wb) & ~(enable_wb & force_nb);

  always_ff @(posedge clk_wb) begin
    if (!wb_rst_n) begin
      if (forces_idle) begin
        claim_wb <= 1'b0;
      end
    end else if (claim_due_wb) begin
      claim_wb <= ~claim_nb_seen_wb;
    end
  end

  always_ff @(posedge clk_nb) begin
    if (!nb_rst_n) begin
      if (forces_idle) begin
        claim_nb <= 1'b0;
      end
    end else if (claim_due_nb) begin
      claim_nb <= claim_wb_seen_nb;
    end
  end

  // The claims differ while the clk_wb side owns the forces
  assign owner_wb = claim_wb ^ claim_nb;

  // Overrides
  // No reset reaches them: an override that ended at once would unblock
  // a source stopped high at any instant. Each ends with its own enable,
  // at an edge of its own source.
  always_ff @(posedge clk_wb) begin
    force_nb <= stopped_nb | (force_nb & enable_wb & enable_nb_seen_wb);
  end

  always_ff @(posedge clk_nb) begin
    force_wb <= stopped_wb | (force_wb & enable_nb & enable_wb_seen_nb);
  end

  // Cross-coupled enables
  // A side turns on only after the other side's enable is off, or while
  // it overrides a stopped other side.
  assign select_wb = ~mode_narrow & (~enable_nb | stopped_nb | force_nb);
  assign select_nb =  mode_narrow & (~enable_wb | stopped_wb | force_wb);

  // The reset clears only the first stage, so each gate closes at a
  // falling edge of its own source and no pulse is cut short.
  xbc_sync #(
    .WIDTH        (1),
    .RESET_VALUE  (1'b0),
    .RESET_STAGES (1)
  ) u_enable_wb_sync (
    .clk   (clk_wb),
    .rst_n (mux_rst_n),
    .d     (select_wb),
    .q     (enable_wb)
  );

  xbc_sync #(
    .WIDTH        (1),
    .RESET_VALUE  (1'b0),
    .RESET_STAGES (1)
  ) u_enable_nb_sync (
    .clk   (clk_nb),
    .rst_n (mux_rst_n),
    .d     (select_nb),
    .q     (enable_nb)
  );

  // Source gates
  xbc_clock_gate u_gate_wb (
    .clk         (clk_wb),
    .enable      (enable_wb),
    .test_enable (1'b0),
    .gated_clk   (gated_wb)
  );

  xbc_clock_gate u_gate_nb (
    .clk         (clk_nb),
    .enable      (enable_nb),
    .test_enable (1'b0),
    .gated_clk   (gated_nb)
  );

  // Forced gate-off
  // A source stopped high holds its gate latch closed with the enable on,
  // so the overriding side blocks that gated clock behind the gate. The
  // block rises with the new enable, one source edge before its first
  // pulse, and only the owner's force counts.
  assign block_wb = enable_nb & force_wb & ~owner_wb;
  assign block_nb = enable_wb & force_nb &  owner_wb;

  xbc_clock_mux2 u_block_wb (
    .clk_0   (gated_wb),
    .clk_1   (1'b0),
    .select  (block_wb),
    .clk_out (passed_wb)
  );

  xbc_clock_mux2 u_block_nb (
    .clk_0   (gated_nb),
    .clk_1   (1'b0),
    .select  (block_nb),
    .clk_out (passed_nb)
  );

  // Combine and test muxes
  xbc_clock_or u_combine (
    .clk_a   (passed_wb),
    .clk_b   (passed_nb),
    .clk_out (clk_functional)
  );

  xbc_clock_mux2 u_test_core (
    .clk_0   (clk_functional),
    .clk_1   (clk_scan),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  // The output bank's own test mux. Its functional side leads the core
  // tree, and its scan side is padded into the core window.
  xbc_clock_mux2 u_test_bank (
    .clk_0   (clk_functional),
    .clk_1   (clk_scan),
    .select  (test_mode),
    .clk_out (clk_bank)
  );

  xbc_clock_mux2 u_test_register (
    .clk_0   (clk_reg),
    .clk_1   (clk_scan),
    .select  (test_mode),
    .clk_out (clk_register)
  );

endmodule
