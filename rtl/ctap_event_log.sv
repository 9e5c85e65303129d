module ctap_event_log
  import ctap_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic [LANES-1:0] event_valid,
  input  logic [LANES-1:0][11:0] event_data,
  input  logic [LANES-1:0][63:0] event_stamp,
  output logic [LANES-1:0] event_take,
  output logic [95:0]      head,
  output logic [4:0]       count,
  output logic [15:0]      dropped,
  input  logic             pop
);

  // TODO body
endmodule
