module ctap
  import ctap_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [63:0]  time_bus,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         lane0_clk,
  input  logic [19:0]  lane0_data,
  input  logic         lane0_bc,
  input  logic         lane1_clk,
  input  logic [19:0]  lane1_data,
  input  logic         lane1_bc,
  input  logic         lane2_clk,
  input  logic [19:0]  lane2_data,
  input  logic         lane2_bc,
  input  logic         lane3_clk,
  input  logic [19:0]  lane3_data,
  input  logic         lane3_bc,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [127:0] st_data,
  output logic [1:0]   st_lane,
  output logic         st_restart
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic core_reset_n;

  ctap_reset_sync core_reset_sync (
    .clk(core_clk),
    .raw_reset_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n)
  );

  logic [63:0] spine_time;

  ctap_time_spine time_spine (
    .clk(core_clk),
    .time_bus(time_bus),
    .spine_time(spine_time)
  );

  // lane pins as arrays
  logic [LANES-1:0]                lane_clk_pins;
  logic [LANES-1:0][RAW_BITS-1:0]  lane_data_pins;
  logic [LANES-1:0]                lane_bc_pins;

  assign lane_clk_pins = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_data_pins = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_bc_pins = {lane3_bc, lane2_bc, lane1_bc, lane0_bc};

  logic [LANES-1:0]            lane_reset;
  logic [15:0]                 clock_timeout;
  logic [15:0]                 bc_rate_step;
  logic [3:0]                  bc_proportional_shift;
  logic [3:0]                  bc_integral_shift;
  logic [LANES-1:0][7:0]       settings_bus;
  logic [LANES-1:0]            settings_req;
  logic [LANES-1:0]            settings_ack;
  logic [LANES-1:0]            lane_in_reset;
  logic [LANES-1:0]            lane_locked;
  logic [LANES-1:0]            clock_running;
  logic [LANES-1:0][15:0]      word_errors;
  logic [LANES-1:0][7:0]       aborts;
  logic [LANES-1:0][7:0]       overflows;
  logic [LANES-1:0][7:0]       frame_errors;
  logic [LANES-1:0]            beat_valid;
  logic [LANES-1:0]            beat_offered;
  logic [LANES-1:0][BEAT_BITS-1:0] beat_data;
  logic [LANES-1:0]            beat_restart;
  logic [LANES-1:0]            beat_take;
  logic [LANES-1:0]            event_valid;
  logic [LANES-1:0]            event_offered;
  logic [LANES-1:0][11:0]      event_data;
  logic [LANES-1:0][63:0]      event_stamp;
  logic [LANES-1:0]            event_take;

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    ctap_lane lane_unit (
      .lane_clk_pin(lane_clk_pins[lane]),
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .lane_reset(lane_reset[lane]),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .lane_data(lane_data_pins[lane]),
      .bc_line(lane_bc_pins[lane]),
      .spine_time(spine_time),
      .clock_timeout(clock_timeout),
      .bc_rate_step(bc_rate_step),
      .bc_proportional_shift(bc_proportional_shift),
      .bc_integral_shift(bc_integral_shift),
      .settings_bus(settings_bus[lane]),
      .settings_req(settings_req[lane]),
      .settings_ack(settings_ack[lane]),
      .lane_in_reset(lane_in_reset[lane]),
      .locked(lane_locked[lane]),
      .clock_running(clock_running[lane]),
      .word_errors(word_errors[lane]),
      .aborts(aborts[lane]),
      .overflows(overflows[lane]),
      .frame_errors(frame_errors[lane]),
      .beat_valid(beat_valid[lane]),
      .beat_data(beat_data[lane]),
      .beat_restart(beat_restart[lane]),
      .beat_take(beat_take[lane]),
      .event_valid(event_valid[lane]),
      .event_data(event_data[lane]),
      .event_stamp(event_stamp[lane]),
      .event_take(event_take[lane])
    );
  end

  // a lane's reset clears its outputs in mid-cycle, so the shared units see them masked by the registered reset bit
  assign beat_offered = beat_valid & ~lane_reset;
  assign event_offered = event_valid & ~lane_reset;

  // storage link
  ctap_drain drain (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .beat_valid(beat_offered),
    .beat_data(beat_data),
    .beat_restart(beat_restart),
    .beat_take(beat_take),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_lane(st_lane),
    .st_restart(st_restart)
  );

  // event log and registers
  logic [95:0] log_head;
  logic [4:0]  log_count;
  logic [15:0] log_dropped;
  logic        log_pop;

  ctap_event_log event_log (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .event_valid(event_offered),
    .event_data(event_data),
    .event_stamp(event_stamp),
    .event_take(event_take),
    .head(log_head),
    .count(log_count),
    .dropped(log_dropped),
    .pop(log_pop)
  );

  ctap_regs regs (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .lane_reset(lane_reset),
    .clock_timeout(clock_timeout),
    .bc_rate_step(bc_rate_step),
    .bc_proportional_shift(bc_proportional_shift),
    .bc_integral_shift(bc_integral_shift),
    .settings_bus(settings_bus),
    .settings_req(settings_req),
    .settings_ack(settings_ack),
    .lane_in_reset(lane_in_reset),
    .lane_locked(lane_locked),
    .clock_running(clock_running),
    .word_errors(word_errors),
    .aborts(aborts),
    .overflows(overflows),
    .frame_errors(frame_errors),
    .log_head(log_head),
    .log_count(log_count),
    .log_dropped(log_dropped),
    .log_pop(log_pop)
  );

endmodule
