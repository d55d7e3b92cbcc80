// ======================================================================
// xbc_lane_delay_line.sv
// Fixed delay line in clock-gated interleaved banks
// ======================================================================

// A shift register of LEAD + BANKS * DEPTH + 1 stages whose middle stages
// are BANKS shift registers of DEPTH words, each behind a clock gate and
// shifted in turn, so each word keeps its value for BANKS * DEPTH edges.
// The gates are open in reset, so every word then loads the input and no
// word holds an unknown value after a reset from an unknown state. The
// words' order matches the shift register's from LEAD + BANKS * DEPTH + 1
// edges after the release, and no consumer reads the line earlier.

module xbc_lane_delay_line #(
  parameter int WIDTH = 20,
  parameter int BANKS = 4,
  parameter int DEPTH = 4,
  parameter int LEAD  = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int SELECT_WIDTH = $clog2(BANKS);

  // Lead stages
  logic [WIDTH-1:0] bank_in;

  if (LEAD == 0) begin : g_no_lead
    assign bank_in = data_in;
  end else begin : g_lead
    logic [WIDTH-1:0] lead [LEAD];

    always_ff @(posedge clk) begin
      lead[0] <= data_in;
      for (int i = 1; i < LEAD; i++) begin
        lead[i] <= lead[i - 1];
      end
    end

    assign bank_in = lead[LEAD - 1];
  end

  // Bank written at the next edge
  logic [SELECT_WIDTH-1:0] bank_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= '0;
    end else begin
      bank_select <= (bank_select == SELECT_WIDTH'(BANKS - 1)) ? '0 : bank_select + 1'b1;
    end
  end

  // Banks
  logic [WIDTH-1:0] bank_last [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             gated_clk;
    logic [WIDTH-1:0] word [DEPTH];

    xbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (bank_select == SELECT_WIDTH'(b))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word[0] <= bank_in;
      for (int i = 1; i < DEPTH; i++) begin
        word[i] <= word[i - 1];
      end
    end

    assign bank_last[b] = word[DEPTH - 1];
  end

  // Output register
  always_ff @(posedge clk) begin
    data_out <= bank_last[bank_select];
  end

endmodule
