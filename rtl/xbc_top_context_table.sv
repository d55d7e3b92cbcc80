// ======================================================================
// xbc_top_context_table.sv
// Context table macro with lookup and register slots
// ======================================================================

module xbc_top_context_table (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [2:0]     phase,
  input  logic [3:0]     lookup_valid,
  input  logic [3:0][4:0] lookup_context,
  input  logic           access,
  input  logic           access_write,
  input  logic [7:0]     access_address,
  input  logic [31:0]    access_data,
  output logic [31:0]    read_data
);

  logic [1:0]  lookup_lane;
  logic        select_q;
  logic        write_q;
  logic        read_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_data;

  // Inputs registered one cycle ahead of the macro edge: an edge at the
  // end of odd phase 2L+5 sets up lane L's lookup in the even phase after
  // it, and one at the end of an even phase a register access.
  assign lookup_lane = phase[2:1] + 2'd2;

  // The core reset clears the macro's control pins only at an edge. An
  // asynchronous clear could fall in the macro's setup window before the
  // last edge of a stopping clk_core and corrupt a word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else if (phase[0]) begin
      select_q <= lookup_valid[lookup_lane];
      write_q  <= 1'b0;
      read_q   <= 1'b1;
    end else begin
      select_q <= access;
      write_q  <= access & access_write;
      read_q   <= access & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      address_q <= {1'b0, lookup_lane, lookup_context[lookup_lane]};
    end else begin
      address_q <= access_address;
    end
    write_data_q <= access_data;
  end

  // Macro
  xbc_sram_1p u_sram (
    .clk        (clk),
    .select     (select_q),
    .write      (write_q),
    .read       (read_q),
    .address    (address_q),
    .write_data (write_data_q),
    .read_data  (macro_data)
  );

  // Read data flops at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
