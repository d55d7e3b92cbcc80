// ======================================================================
// xbc_top_register_port.sv
// Register port, clk_reg half with ID and MODE
// ======================================================================

module xbc_top_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        mode_narrow,
  output logic        request_flag,
  output logic [8:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        answer_flag,
  input  logic [31:0] answer_data
);

  localparam logic [31:0] ID_VALUE = 32'h5842_4331;

  logic       core_released;
  logic       core_in_reset;
  logic       answer_seen;
  logic       answer_late;
  logic       answered;
  logic       crossing_busy;
  logic       waiting;
  logic [4:0] wait_cycles;
  logic       start;
  logic       crossing_start;
  logic       is_id;
  logic       is_mode;
  logic       is_core;
  logic       low_mapped;
  logic       both_resets;
  logic       mode_open;
  logic       mode_written;
  logic       mode_settling;

  // Core reset and answer flag seen in clk_reg
  // Neither synchronizer is reset, so both carry the core's true state
  // through a register-domain reset.
  xbc_sync #(
    .WIDTH        (2),
    .RESET_VALUE  (2'b00),
    .RESET_STAGES (0)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({core_rst_n, answer_flag}),
    .q     ({core_released, answer_seen})
  );

  // The core reset clears the answer flag at once. One more stage on the
  // answer makes that clear arrive no earlier than the core reset itself,
  // so it is never taken for an answer.
  always_ff @(posedge clk) begin
    answer_late <= answer_seen;
  end

  assign core_in_reset = ~core_released;
  assign answered      = (answer_late == request_flag);
  assign crossing_busy = ~answered;

  // Address decode
  always_comb begin
    case (reg_addr[5:3])
      3'b010:  low_mapped = (reg_addr[2:0] < 3'd6);
      3'b100:  low_mapped = 1'b1;
      3'b101:  low_mapped = (reg_addr[2:0] == 3'd0);
      3'b110:  low_mapped = (reg_addr[2:0] < 3'd6);
      3'b111:  low_mapped = 1'b1;
      default: low_mapped = 1'b0;
    endcase
  end

  assign is_id   = (reg_addr == 16'h0000);
  assign is_mode = (reg_addr == 16'h0001);
  assign is_core = (reg_addr[15:8] == 8'h01) || ((reg_addr[15:6] == 10'd0) && low_mapped);

  // A transfer starts when the port is idle and not answering
  assign start          = reg_req & ~waiting & ~reg_ack & ~reg_err;
  assign crossing_start = rst_n & start & is_core & ~core_in_reset & ~crossing_busy;

  // MODE interlock
  // A MODE write is refused while the core is seen in reset, because the
  // core leaves reset only after clk_core has run from the selected gate,
  // and at the earliest edge after an accepted MODE write, 100 ns later,
  // so that the next switch starts after the mux's longest settling. In
  // this side's own reset the transfer flops are clear, so start follows
  // reg_req and rst_n alone keeps MODE still.
  assign mode_open    = ~core_in_reset & ~mode_settling;
  assign mode_written = rst_n & start & is_mode & reg_write & mode_open;

  // Held through the write's acknowledge cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_settling <= 1'b0;
    end else begin
      mode_settling <= mode_written | (mode_settling & reg_ack);
    end
  end

  // Transfer control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack      <= 1'b0;
      reg_err      <= 1'b0;
      reg_rdata    <= 32'd0;
      waiting      <= 1'b0;
      wait_cycles  <= 5'd0;
    end else begin
      reg_ack     <= 1'b0;
      reg_err     <= 1'b0;
      reg_rdata   <= 32'd0;
      wait_cycles <= wait_cycles + 5'd1;

      if (waiting) begin
        if (core_in_reset || (!answered && wait_cycles == 5'd30)) begin
          reg_err <= 1'b1;
          waiting <= 1'b0;
        end else if (answered) begin
          reg_ack   <= 1'b1;
          reg_rdata <= request_write ? 32'd0 : answer_data;
          waiting   <= 1'b0;
        end
      end else if (start) begin
        if (is_id && !reg_write) begin
          reg_ack   <= 1'b1;
          reg_rdata <= ID_VALUE;
        end else if (is_mode && (!reg_write || mode_open)) begin
          reg_ack   <= 1'b1;
          reg_rdata <= reg_write ? 32'd0 : {31'd0, mode_narrow};
        end else if (!crossing_start) begin
          reg_err <= 1'b1;
        end else begin
          waiting     <= 1'b1;
          wait_cycles <= 5'd0;
        end
      end
    end
  end

  // Request flag
  // The register reset leaves the flag as it is, so that it makes no
  // change that the core half could take for a request. The core's reset
  // returns both halves of the crossing to idle.
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      request_flag <= 1'b0;
    end else if (crossing_start) begin
      request_flag <= ~request_flag;
    end
  end

  // Crossing payload, held without reset
  // The core half may serve a request taken just before a reset of this
  // side alone after that reset, so the payload must survive it.
  always_ff @(posedge clk) begin
    if (crossing_start) begin
      request_address <= reg_addr[8:0];
      request_write   <= reg_write;
      request_data    <= reg_wdata;
    end
  end

  // MODE, reset only when both resets are seen
  assign both_resets = ~rst_n & core_in_reset;

  always_ff @(posedge clk) begin
    if (both_resets) begin
      mode_narrow <= 1'b0;
    end else if (mode_written) begin
      mode_narrow <= reg_wdata[0];
    end
  end

endmodule
