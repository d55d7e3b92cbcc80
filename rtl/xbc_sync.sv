// ======================================================================
// xbc_sync.sv
// Two-stage flop synchronizer
// ======================================================================

module xbc_sync #(
  parameter int               WIDTH        = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE  = '0,
  // 2 resets both stages, 1 only the first, 0 neither
  parameter int               RESET_STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // First stage
  if (RESET_STAGES >= 1) begin : g_first_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
      end else begin
        first_stage <= d;
      end
    end
  end else begin : g_first_plain
    always_ff @(posedge clk) begin
      first_stage <= d;
    end
  end

  // Second stage
  if (RESET_STAGES >= 2) begin : g_second_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        q <= RESET_VALUE;
      end else begin
        q <= first_stage;
      end
    end
  end else begin : g_second_plain
    always_ff @(posedge clk) begin
      q <= first_stage;
    end
  end

endmodule
