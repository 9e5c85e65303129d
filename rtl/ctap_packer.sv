module ctap_packer
  import ctap_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         fifo_valid,
  input  logic [ENTRY_BITS-1:0]        fifo_entry,
  output logic                         fifo_pop,
  input  logic [63:0]                  spine_time,
  input  logic                         heartbeat,
  input  logic [15:0]                  clock_timeout,
  output logic                         clock_running,
  output logic                         bank0_write_enable,
  output logic [ROW_BITS-1:0]          bank0_write_row,
  output logic [31:0]                  bank0_write_data,
  output logic                         bank1_write_enable,
  output logic [ROW_BITS-1:0]          bank1_write_row,
  output logic [31:0]                  bank1_write_data,
  output logic [WORD_POINTER_BITS-1:0] write_pointer,
  input  logic [WORD_POINTER_BITS-1:0] read_pointer,
  output logic [15:0]                  word_errors,
  output logic [7:0]                   aborts,
  output logic [7:0]                   overflows
);

  // TODO body
endmodule
