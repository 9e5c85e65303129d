module ctap_regs
  import ctap_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic [LANES-1:0]      lane_reset,
  output logic [15:0]           clock_timeout,
  output logic [15:0]           bc_rate_step,
  output logic [3:0]            bc_proportional_shift,
  output logic [3:0]            bc_integral_shift,
  output logic [LANES-1:0][7:0] settings_bus,
  output logic [LANES-1:0]      settings_req,
  input  logic [LANES-1:0]      settings_ack,
  input  logic [LANES-1:0]      lane_in_reset,
  input  logic [LANES-1:0]      lane_locked,
  input  logic [LANES-1:0]      clock_running,
  input  logic [LANES-1:0][15:0] word_errors,
  input  logic [LANES-1:0][7:0] aborts,
  input  logic [LANES-1:0][7:0] overflows,
  input  logic [LANES-1:0][7:0] frame_errors,
  input  logic [95:0]           log_head,
  input  logic [4:0]            log_count,
  input  logic [15:0]           log_dropped,
  output logic                  log_pop
);

  // TODO body
endmodule
