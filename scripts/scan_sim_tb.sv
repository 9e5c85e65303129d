`timescale 1ns / 1ps

module ctap_scan_tb;

  // dut ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [3:0]   lane_clk = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         st_valid;
  logic [127:0] st_data;
  logic [1:0]   st_lane;
  logic         st_restart;

  ctap dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .time_bus(64'd0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane0_clk(lane_clk[0]),
    .lane0_data(20'd0),
    .lane0_bc(1'b1),
    .lane1_clk(lane_clk[1]),
    .lane1_data(20'd0),
    .lane1_bc(1'b1),
    .lane2_clk(lane_clk[2]),
    .lane2_data(20'd0),
    .lane2_bc(1'b1),
    .lane3_clk(lane_clk[3]),
    .lane3_data(20'd0),
    .lane3_bc(1'b1),
    .st_valid(st_valid),
    .st_ready(1'b1),
    .st_data(st_data),
    .st_lane(st_lane),
    .st_restart(st_restart)
  );

  // lane clocks keep running, so a lane flop that misses the scan clock shows in the flush
  always #20 core_clk = ~core_clk;
  always #6.25 lane_clk[0] = ~lane_clk[0];
  always #6.85 lane_clk[1] = ~lane_clk[1];
  always #8.95 lane_clk[2] = ~lane_clk[2];
  always #12.5 lane_clk[3] = ~lane_clk[3];

  // lane reset flops, named by the generated probe file
  logic [3:0] lane_reset_probe;

  `include "scan_probe.svh"

  // one stimulus line per shift cycle: core_rst_n, then scan_in[7:0]
  // scan_out and the probes are sampled in the low phase, after the edge that shifted them
  string stimulus_path;
  string response_path;
  int stimulus;
  int response;
  int cycles;
  int status;
  logic [8:0] vector;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $display("SCAN FAIL: stimulus and response files are not given");
      $finish;
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $display("SCAN FAIL: cannot open %s or %s", stimulus_path, response_path);
      $finish;
    end

    cycles = 0;
    status = $fscanf(stimulus, "%b\n", vector);
    while (status == 1) begin
      {core_rst_n, scan_in} = vector;
      @(posedge core_clk);
      @(negedge core_clk);
      $fwrite(response, "%b %b\n", scan_out, lane_reset_probe);
      cycles++;
      status = $fscanf(stimulus, "%b\n", vector);
    end
    $fclose(response);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
