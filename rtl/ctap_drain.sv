module ctap_drain
  import ctap_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [LANES-1:0]     beat_valid,
  input  logic [LANES-1:0][BEAT_BITS-1:0] beat_data,
  input  logic [LANES-1:0]     beat_restart,
  output logic [LANES-1:0]     beat_take,
  output logic                 st_valid,
  input  logic                 st_ready,
  output logic [BEAT_BITS-1:0] st_data,
  output logic [1:0]           st_lane,
  output logic                 st_restart
);

  // TODO body
endmodule
