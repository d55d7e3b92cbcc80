// ======================================================================
// xbc_top_registers.sv
// Core configuration registers and event counters
// ======================================================================

module xbc_top_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            write,
  input  logic [5:0]      address,
  input  logic [31:0]     write_data,
  output logic [31:0]     read_data,
  input  logic [5:0]      overrun,
  input  logic [3:0]      drop,
  input  logic [3:0][1:0] mismatch,
  output logic [5:0][2:0] align_delay,
  output logic [3:0][2:0] select_0,
  output logic [3:0][2:0] select_1,
  output logic [3:0][31:0] context_enable
);

  logic [5:0]       clear_overrun;
  logic [3:0]       clear_drop;
  logic [3:0]       clear_mismatch;
  logic [5:0][15:0] overrun_count;
  logic [3:0][15:0] drop_count;
  logic [3:0][15:0] mismatch_count;

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_delay    <= '0;
      select_0       <= {4{3'd7}};
      select_1       <= {4{3'd7}};
      context_enable <= '0;
    end else if (write) begin
      for (int beam = 0; beam < 6; beam++) begin
        if (address == 6'h10 + 6'(beam)) begin
          align_delay[beam] <= write_data[2:0];
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (address == 6'h20 + 6'(lane)) begin
          select_0[lane] <= write_data[2:0];
          select_1[lane] <= write_data[6:4];
        end
        if (address == 6'h24 + 6'(lane)) begin
          context_enable[lane] <= write_data;
        end
      end
    end
  end

  // Counters, cleared by any write
  for (genvar beam = 0; beam < 6; beam++) begin : g_overrun
    assign clear_overrun[beam] = write && (address == 6'h30 + 6'(beam));

    xbc_top_counter #(
      .INCREMENT_WIDTH (1)
    ) u_count (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (clear_overrun[beam]),
      .increment (overrun[beam]),
      .count     (overrun_count[beam])
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign clear_drop[lane]     = write && (address == 6'h38 + 6'(lane));
    assign clear_mismatch[lane] = write && (address == 6'h3c + 6'(lane));

    xbc_top_counter #(
      .INCREMENT_WIDTH (1)
    ) u_drop (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (clear_drop[lane]),
      .increment (drop[lane]),
      .count     (drop_count[lane])
    );

    xbc_top_counter #(
      .INCREMENT_WIDTH (2)
    ) u_mismatch (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (clear_mismatch[lane]),
      .increment (mismatch[lane]),
      .count     (mismatch_count[lane])
    );
  end

  // Read multiplexer
  always_comb begin
    read_data = 32'd0;
    case (address[5:3])
      3'b010: begin
        if (address[2:0] < 3'd6) begin
          read_data = {29'd0, align_delay[address[2:0]]};
        end
      end
      3'b100: begin
        if (address[2]) begin
          read_data = context_enable[address[1:0]];
        end else begin
          read_data = {25'd0, select_1[address[1:0]], 1'b0, select_0[address[1:0]]};
        end
      end
      3'b110: begin
        if (address[2:0] < 3'd6) begin
          read_data = {16'd0, overrun_count[address[2:0]]};
        end
      end
      3'b111: begin
        if (address[2]) begin
          read_data = {16'd0, mismatch_count[address[1:0]]};
        end else begin
          read_data = {16'd0, drop_count[address[1:0]]};
        end
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

endmodule
