// ======================================================================
// xbc_top_crossing_core.sv
// Register crossing, clk_core half
// ======================================================================

module xbc_top_crossing_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        register_rst_n,
  input  logic [2:0]  phase,
  input  logic        request_flag,
  input  logic [8:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        answer_flag,
  output logic [31:0] answer_data,
  output logic        register_write,
  input  logic [31:0] register_data,
  output logic        table_access,
  output logic        table_write,
  output logic [7:0]  table_address,
  input  logic [31:0] table_data,
  output logic        clear_pending,
  output logic [1:0]  clear_lane,
  output logic [4:0]  clear_context,
  output logic [15:0] clear_frequency
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE_WAIT,
    TABLE_ACCESS,
    TABLE_OUTPUT,
    TABLE_DATA,
    CLEAR_WAIT,
    CLEAR_APPLY
  } state_t;

  state_t     state;
  logic       request_seen;
  logic       register_reset_seen;
  logic       pending;
  logic       is_context;
  logic       is_clear;
  logic       uses_table;
  logic [2:0] clear_phase;

  // Request flag from clk_reg
  xbc_sync #(
    .WIDTH        (1),
    .RESET_VALUE  (1'b0),
    .RESET_STAGES (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_flag),
    .q     (request_seen)
  );

  // Decode
  // The payload flops in clk_reg are stable from before the request flag
  // toggles until the answer has been seen, so they are read directly.
  assign pending    = (request_seen != answer_flag);
  assign is_context = request_address[8];
  assign is_clear   = (request_address == 9'h028);
  assign uses_table = is_context | (is_clear & request_write);

  // Register access, served at once, never in the register reset
  assign register_write = (state == IDLE) & pending & ~uses_table & request_write & register_rst_n;

  // Table access in a register slot (odd phase, issued from an even one)
  assign table_access  = (state == TABLE_WAIT) & ~phase[0];
  assign table_write   = is_context & request_write;
  assign table_address = is_context ? request_address[7:0]
                                    : {1'b1, request_data[9:8], request_data[4:0]};

  // Context clear, issued at the lane's next port load
  assign clear_pending = (state == CLEAR_WAIT);
  assign clear_lane    = request_data[9:8];
  assign clear_context = request_data[4:0];
  assign clear_phase   = {clear_lane, 1'b0};

  // Access sequence
  // The register reset returns this half to idle and, in its first cycle,
  // takes the request flag as it is seen then for answered. An access
  // still open here is then served at most once, and a request that the
  // clk_reg side makes before this half has left the reset is served
  // after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_reset_seen <= 1'b0;
    end else begin
      register_reset_seen <= ~register_rst_n;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      answer_flag <= 1'b0;
    end else if (!register_rst_n) begin
      state <= IDLE;
      if (!register_reset_seen) begin
        answer_flag <= request_seen;
      end
    end else begin
      case (state)
        IDLE: begin
          if (pending && uses_table) begin
            state <= TABLE_WAIT;
          end else if (pending) begin
            answer_flag <= request_seen;
          end
        end
        TABLE_WAIT: begin
          if (!phase[0]) begin
            state <= TABLE_ACCESS;
          end
        end
        TABLE_ACCESS: begin
          state <= TABLE_OUTPUT;
        end
        TABLE_OUTPUT: begin
          state <= TABLE_DATA;
        end
        TABLE_DATA: begin
          if (is_clear) begin
            state <= CLEAR_WAIT;
          end else begin
            state       <= IDLE;
            answer_flag <= request_seen;
          end
        end
        CLEAR_WAIT: begin
          if (phase == clear_phase) begin
            state <= CLEAR_APPLY;
          end
        end
        CLEAR_APPLY: begin
          state       <= IDLE;
          answer_flag <= request_seen;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Answer data and initial frequency
  always_ff @(posedge clk) begin
    if (state == IDLE && pending && !uses_table) begin
      answer_data <= request_write ? 32'd0 : register_data;
    end else if (state == TABLE_DATA) begin
      answer_data <= (is_clear || request_write) ? 32'd0 : table_data;
    end
    if (state == TABLE_DATA) begin
      clear_frequency <= table_data[15:0];
    end
  end

endmodule
