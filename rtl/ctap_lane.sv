module ctap_lane
  import ctap_pkg::*;
(
  input  logic                         lane_clk_pin,
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         lane_reset,
  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [RAW_BITS-1:0]          lane_data,
  input  logic                         bc_line,
  input  logic [63:0]                  spine_time,
  input  logic [15:0]                  clock_timeout,
  input  logic [15:0]                  bc_rate_step,
  input  logic [3:0]                   bc_proportional_shift,
  input  logic [3:0]                   bc_integral_shift,
  input  logic [7:0]                   settings_bus,
  input  logic                         settings_req,
  output logic                         settings_ack,
  output logic                         lane_in_reset,
  output logic                         locked,
  output logic                         clock_running,
  output logic [15:0]                  word_errors,
  output logic [7:0]                   aborts,
  output logic [7:0]                   overflows,
  output logic [7:0]                   frame_errors,
  output logic                         beat_valid,
  output logic [BEAT_BITS-1:0]         beat_data,
  output logic                         beat_restart,
  input  logic                         beat_take,
  output logic                         event_valid,
  output logic [11:0]                  event_data,
  output logic [63:0]                  event_stamp,
  input  logic                         event_take
);

  logic lane_clk;
  logic raw_reset_n;
  logic lane_reset_n;
  logic core_reset_n;

  // clock and resets
  ctap_clock_mux clock_mux (
    .functional_clk(lane_clk_pin),
    .scan_clk(core_clk),
    .scan_mode(scan_mode),
    .clk(lane_clk)
  );

  assign raw_reset_n = core_rst_n & ~lane_reset;

  ctap_reset_sync lane_reset_sync (
    .clk(lane_clk),
    .raw_reset_n(raw_reset_n),
    .scan_mode(scan_mode),
    .reset_n(lane_reset_n)
  );

  ctap_reset_sync core_reset_sync (
    .clk(core_clk),
    .raw_reset_n(raw_reset_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n)
  );

  // lane side
  logic                  settings_ack_lane;
  logic                  locked_lane;
  logic                  heartbeat_lane;
  logic                  write_enable;
  logic [ENTRY_BITS-1:0] write_entry;

  ctap_aligner aligner (
    .clk(lane_clk),
    .reset_n(lane_reset_n),
    .raw_data(lane_data),
    .settings_bus(settings_bus),
    .settings_req(settings_req),
    .settings_ack(settings_ack_lane),
    .locked(locked_lane),
    .heartbeat(heartbeat_lane),
    .write_enable(write_enable),
    .write_entry(write_entry)
  );

  logic                  fifo_valid;
  logic [ENTRY_BITS-1:0] fifo_entry;
  logic                  fifo_pop;
  logic                  stamp_request;
  logic                  stamp_ready;

  ctap_lane_fifo fifo (
    .write_clk(lane_clk),
    .write_reset_n(lane_reset_n),
    .test_enable(scan_en),
    .write_enable(write_enable),
    .write_entry(write_entry),
    .read_clk(core_clk),
    .read_reset_n(core_reset_n),
    .read_valid(fifo_valid),
    .read_entry(fifo_entry),
    .read_pop(fifo_pop),
    .stamp_request(stamp_request),
    .stamp_ready(stamp_ready)
  );

  // lane status into the core
  logic lane_reset_n_core;
  logic heartbeat_core;

  ctap_sync #(.WIDTH(4)) status_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .d({settings_ack_lane, locked_lane, heartbeat_lane, lane_reset_n}),
    .q({settings_ack, locked, heartbeat_core, lane_reset_n_core})
  );

  assign lane_in_reset = ~lane_reset_n_core;

  // core side
  logic                         bank0_write_enable;
  logic [ROW_BITS-1:0]          bank0_write_row;
  logic [31:0]                  bank0_write_data;
  logic                         bank1_write_enable;
  logic [ROW_BITS-1:0]          bank1_write_row;
  logic [31:0]                  bank1_write_data;
  logic [WORD_POINTER_BITS-1:0] write_pointer;
  logic [WORD_POINTER_BITS-1:0] read_pointer;

  ctap_packer packer (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .fifo_valid(fifo_valid),
    .fifo_entry(fifo_entry),
    .fifo_pop(fifo_pop),
    .stamp_request(stamp_request),
    .stamp_ready(stamp_ready),
    .spine_time(spine_time),
    .heartbeat(heartbeat_core),
    .clock_timeout(clock_timeout),
    .clock_running(clock_running),
    .bank0_write_enable(bank0_write_enable),
    .bank0_write_row(bank0_write_row),
    .bank0_write_data(bank0_write_data),
    .bank1_write_enable(bank1_write_enable),
    .bank1_write_row(bank1_write_row),
    .bank1_write_data(bank1_write_data),
    .write_pointer(write_pointer),
    .read_pointer(read_pointer),
    .word_errors(word_errors),
    .aborts(aborts),
    .overflows(overflows)
  );

  logic              bank_read_enable;
  logic [ROW_BITS-1:0] bank_read_row;
  logic [31:0]       bank0_read_data;
  logic [31:0]       bank1_read_data;

  ctap_sram_bank bank0 (
    .clk(core_clk),
    .write_enable(bank0_write_enable),
    .write_row(bank0_write_row),
    .write_data(bank0_write_data),
    .read_enable(bank_read_enable),
    .read_row(bank_read_row),
    .read_data(bank0_read_data)
  );

  ctap_sram_bank bank1 (
    .clk(core_clk),
    .write_enable(bank1_write_enable),
    .write_row(bank1_write_row),
    .write_data(bank1_write_data),
    .read_enable(bank_read_enable),
    .read_row(bank_read_row),
    .read_data(bank1_read_data)
  );

  ctap_lane_reader reader (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .write_pointer(write_pointer),
    .read_pointer(read_pointer),
    .bank_read_enable(bank_read_enable),
    .bank_read_row(bank_read_row),
    .bank0_read_data(bank0_read_data),
    .bank1_read_data(bank1_read_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_restart(beat_restart),
    .beat_take(beat_take)
  );

  ctap_bc_rx bc_rx (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .bc_line(bc_line),
    .rate_step(bc_rate_step),
    .proportional_shift(bc_proportional_shift),
    .integral_shift(bc_integral_shift),
    .spine_time(spine_time),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_stamp(event_stamp),
    .event_take(event_take),
    .frame_errors(frame_errors)
  );

endmodule
