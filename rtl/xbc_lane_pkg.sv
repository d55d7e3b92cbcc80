// ======================================================================
// xbc_lane_pkg.sv
// Lane sample descriptor and tap token types
// ======================================================================

package xbc_lane_pkg;

  // Sample descriptor, one per slot in flight
  typedef struct packed {
    logic       valid;
    logic       live;
    logic [4:0] ctx;
    logic [2:0] fill;
    logic       symbol;
    logic       output_enable;
    logic       taps_valid;
    logic       forward_previous;
    logic       forward_second;
    logic [3:0] mu_shift;
    logic [3:0] kp_shift;
    logic [3:0] ki_shift;
    logic       psk8;
    logic       freeze;
  } descriptor_t;

  // Per-tap control token
  typedef struct packed {
    logic       active;
    logic [1:0] tag;
    logic [2:0] tap;
    logic       history_valid;
  } token_t;

endpackage
