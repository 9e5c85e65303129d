module ctap_lane_reader
  import ctap_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_enable,
  input  logic [WORD_POINTER_BITS-1:0] write_pointer,
  output logic [WORD_POINTER_BITS-1:0] read_pointer,
  output logic                         bank_read_enable,
  output logic [ROW_BITS-1:0]          bank_read_row,
  input  logic [31:0]                  bank0_read_data,
  input  logic [31:0]                  bank1_read_data,
  output logic                         beat_valid,
  output logic [BEAT_BITS-1:0]         beat_data,
  output logic                         beat_restart,
  input  logic                         beat_take
);

  // TODO body
endmodule
