module ctap_lane_fifo
  import ctap_pkg::*;
(
  input  logic                  write_clk,
  input  logic                  write_reset_n,
  input  logic                  test_enable,
  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic                  read_clk,
  input  logic                  read_reset_n,
  output logic                  read_valid,
  output logic [ENTRY_BITS-1:0] read_entry,
  input  logic                  read_pop
);

  // TODO body
endmodule
