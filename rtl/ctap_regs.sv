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

  // request capture
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [23:0] request_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata[23:0];
  end

  // decode
  // The capture register still shows a request until the edge after its
  // acknowledge cycle, so a new one is accepted only once that edge has passed.
  logic             active;
  logic             acknowledged;
  logic             accept;
  logic             reading;
  logic             writing;
  logic             lane_config_range;
  logic             word_errors_range;
  logic             lane_events_range;
  logic             read_id;
  logic             read_control;
  logic             read_status;
  logic             read_clock_timeout;
  logic             read_bc_config;
  logic             read_event_status;
  logic             read_event_data0;
  logic             read_event_data1;
  logic             read_event_data2;
  logic [LANES-1:0] read_lane_config;
  logic [LANES-1:0] read_word_errors;
  logic [LANES-1:0] read_lane_events;
  logic             write_control;
  logic             write_clock_timeout;
  logic             write_bc_config;
  logic [LANES-1:0] write_lane_config;

  assign accept = request & ~active & ~reg_ack & ~acknowledged;
  assign reading = accept & ~request_write;
  assign writing = accept & request_write;
  assign lane_config_range = (request_address[7:2] == ADDR_LANE_CONFIG[7:2]);
  assign word_errors_range = (request_address[7:2] == ADDR_LANE_WORD_ERRORS[7:2]);
  assign lane_events_range = (request_address[7:2] == ADDR_LANE_EVENTS[7:2]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      acknowledged <= 1'b0;
      read_id <= 1'b0;
      read_control <= 1'b0;
      read_status <= 1'b0;
      read_clock_timeout <= 1'b0;
      read_bc_config <= 1'b0;
      read_event_status <= 1'b0;
      read_event_data0 <= 1'b0;
      read_event_data1 <= 1'b0;
      read_event_data2 <= 1'b0;
      read_lane_config <= '0;
      read_word_errors <= '0;
      read_lane_events <= '0;
      write_control <= 1'b0;
      write_clock_timeout <= 1'b0;
      write_bc_config <= 1'b0;
      write_lane_config <= '0;
    end else begin
      active <= accept;
      acknowledged <= reg_ack;
      read_id <= reading & (request_address == ADDR_ID);
      read_control <= reading & (request_address == ADDR_CONTROL);
      read_status <= reading & (request_address == ADDR_STATUS);
      read_clock_timeout <= reading & (request_address == ADDR_CLOCK_TIMEOUT);
      read_bc_config <= reading & (request_address == ADDR_BC_CONFIG);
      read_event_status <= reading & (request_address == ADDR_EVENT_STATUS);
      read_event_data0 <= reading & (request_address == ADDR_EVENT_DATA0);
      read_event_data1 <= reading & (request_address == ADDR_EVENT_DATA1);
      read_event_data2 <= reading & (request_address == ADDR_EVENT_DATA2);
      write_control <= writing & (request_address == ADDR_CONTROL);
      write_clock_timeout <= writing & (request_address == ADDR_CLOCK_TIMEOUT);
      write_bc_config <= writing & (request_address == ADDR_BC_CONFIG);
      for (int lane = 0; lane < LANES; lane++) begin
        read_lane_config[lane] <= reading & lane_config_range & (request_address[1:0] == 2'(lane));
        read_word_errors[lane] <= reading & word_errors_range & (request_address[1:0] == 2'(lane));
        read_lane_events[lane] <= reading & lane_events_range & (request_address[1:0] == 2'(lane));
        write_lane_config[lane] <= writing & lane_config_range & (request_address[1:0] == 2'(lane));
      end
    end
  end

  // pop with the read of the oldest event
  assign log_pop = read_event_data2;

  // configuration
  // Write data is taken from the capture registers, which still hold the
  // request in the cycle before its acknowledge.
  logic [LANES-1:0][7:0] lane_config;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_reset <= '0;
      clock_timeout <= CLOCK_TIMEOUT_RESET;
      bc_rate_step <= BC_STEP_RESET;
      bc_proportional_shift <= BC_PROPORTIONAL_RESET;
      bc_integral_shift <= BC_INTEGRAL_RESET;
      lane_config <= {LANES{MISS_COUNT_RESET, MATCH_COUNT_RESET}};
    end else begin
      if (write_control) begin
        lane_reset <= request_data[LANES-1:0];
      end
      if (write_clock_timeout) begin
        clock_timeout <= request_data[15:0];
      end
      if (write_bc_config) begin
        bc_rate_step <= request_data[15:0];
        bc_proportional_shift <= request_data[19:16];
        bc_integral_shift <= request_data[23:20];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_lane_config[lane]) begin
          lane_config[lane] <= request_data[7:0];
        end
      end
    end
  end

  // settings transfer, core half of the four-phase handshake
  // A lane side in reset has lost its settings, so every cycle of lane reset
  // marks them for sending again. No request is raised while the lane side is
  // in reset, so the first value loaded after it is the one LANE_CONFIG holds
  // when the lane side runs; a request raised before the reset waits until then.
  logic [LANES-1:0] dirty;
  logic [LANES-1:0] load;

  assign load = dirty & ~settings_req & ~settings_ack & ~lane_in_reset;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dirty <= '1;
      settings_req <= '0;
    end else begin
      dirty <= write_lane_config | lane_in_reset | (dirty & ~load);
      settings_req <= load | (settings_req & ~settings_ack);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (load[lane]) begin
        settings_bus[lane] <= lane_config[lane];
      end
    end
  end

  // read data
  logic [15:0] status;
  logic [31:0] read_value;

  always_comb begin
    status = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      status[4*lane] = lane_locked[lane] & clock_running[lane] & ~lane_in_reset[lane];
      status[4*lane+1] = lane_in_reset[lane];
      status[4*lane+2] = clock_running[lane];
    end
  end

  always_comb begin
    read_value = {32{read_id}} & ID_VALUE;
    read_value |= {32{read_control}} & 32'(lane_reset);
    read_value |= {32{read_status}} & 32'(status);
    read_value |= {32{read_clock_timeout}} & 32'(clock_timeout);
    read_value |= {32{read_bc_config}} & 32'({bc_integral_shift, bc_proportional_shift, bc_rate_step});
    read_value |= {32{read_event_status}} & {log_dropped, 11'b0, log_count};
    read_value |= {32{read_event_data0}} & log_head[31:0];
    read_value |= {32{read_event_data1}} & log_head[63:32];
    read_value |= {32{read_event_data2}} & log_head[95:64];
    for (int lane = 0; lane < LANES; lane++) begin
      read_value |= {32{read_lane_config[lane]}} & 32'(lane_config[lane]);
      read_value |= {32{read_word_errors[lane]}} & 32'(word_errors[lane]);
      read_value |= {32{read_lane_events[lane]}} & 32'({frame_errors[lane], overflows[lane], aborts[lane]});
    end
  end

  // acknowledge and read data registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= active;
      reg_rdata <= read_value;
    end
  end

endmodule
