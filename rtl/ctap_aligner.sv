module ctap_aligner
  import ctap_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [RAW_BITS-1:0]   raw_data,
  input  logic [7:0]            settings_bus,
  input  logic                  settings_req,
  output logic                  settings_ack,
  output logic                  locked,
  output logic                  heartbeat,
  output logic                  write_enable,
  output logic [ENTRY_BITS-1:0] write_entry
);

  // TODO body
endmodule
