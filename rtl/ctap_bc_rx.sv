module ctap_bc_rx
  import ctap_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bc_line,
  input  logic [15:0] rate_step,
  input  logic [3:0]  proportional_shift,
  input  logic [3:0]  integral_shift,
  input  logic [63:0] spine_time,
  output logic        event_valid,
  output logic [11:0] event_data,
  output logic [63:0] event_stamp,
  input  logic        event_take,
  output logic [7:0]  frame_errors
);

  // TODO body
endmodule
