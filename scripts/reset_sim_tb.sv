`timescale 1ns / 1ps

module ctap_reset_tb;

  // dut ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [63:0]  time_bus = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;
  logic [3:0]   lane_clk = '0;
  logic [19:0]  lane0_data = '0;
  logic [19:0]  lane1_data = '0;
  logic [19:0]  lane2_data = '0;
  logic [19:0]  lane3_data = '0;
  logic [3:0]   bc_line = '1;
  logic         st_valid;
  logic         st_ready = 1'b1;
  logic [127:0] st_data;
  logic [1:0]   st_lane;
  logic         st_restart;

  ctap dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .time_bus(time_bus),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .lane0_clk(lane_clk[0]),
    .lane0_data(lane0_data),
    .lane0_bc(bc_line[0]),
    .lane1_clk(lane_clk[1]),
    .lane1_data(lane1_data),
    .lane1_bc(bc_line[1]),
    .lane2_clk(lane_clk[2]),
    .lane2_data(lane2_data),
    .lane2_bc(bc_line[2]),
    .lane3_clk(lane_clk[3]),
    .lane3_data(lane3_data),
    .lane3_bc(bc_line[3]),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_lane(st_lane),
    .st_restart(st_restart)
  );

  // run settings
  int reset_cycles = 4;
  int settle_core_cycles = 10;
  int settle_lane_cycles = 10;
  int watch_cycles = 200;
  real slowest_lane_period = 25.0;

  // clocks, the lanes asynchronous to the core and to each other
  always #6.0605 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #6.25 lane_clk[0] = ~lane_clk[0];
  end

  initial begin
    #4.7;
    forever #6.85 lane_clk[1] = ~lane_clk[1];
  end

  initial begin
    #2.9;
    forever #8.95 lane_clk[2] = ~lane_clk[2];
  end

  initial begin
    #7.1;
    forever #12.5 lane_clk[3] = ~lane_clk[3];
  end

  // defined inputs, changing away from every edge
  int unsigned core_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    time_bus <= #1 time_bus + 64'd1;
  end

  always @(posedge lane_clk[0]) lane0_data <= #1 $urandom;
  always @(posedge lane_clk[1]) lane1_data <= #1 $urandom;
  always @(posedge lane_clk[2]) lane2_data <= #1 $urandom;
  always @(posedge lane_clk[3]) lane3_data <= #1 $urandom;

  // output checks
  bit checking = 1'b0;
  int control_errors = 0;
  int data_unknown_cycles = 0;
  int checked_cycles = 0;

  task automatic check_output(input string name, input logic unknown, input string value);
    if (unknown) begin
      control_errors++;
      if (control_errors <= 20) begin
        $display("X at %0.3f ns, core cycle %0d: %s = %s", $realtime, core_edges, name, value);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      check_output("st_valid", $isunknown(st_valid), $sformatf("%b", st_valid));
      check_output("st_restart", $isunknown(st_restart), $sformatf("%b", st_restart));
      check_output("st_lane", $isunknown(st_lane), $sformatf("%b", st_lane));
      check_output("reg_ack", $isunknown(reg_ack), $sformatf("%b", reg_ack));
      check_output("reg_rdata", $isunknown(reg_rdata), $sformatf("%h", reg_rdata));
      check_output("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      if ($isunknown(st_data)) begin
        data_unknown_cycles++;
      end
    end
  end

  // while core_rst_n is low the port outputs must stay 0
  bit in_reset = 1'b0;
  int reset_errors = 0;

  always @(negedge core_clk) begin
    if (in_reset && (st_valid !== 1'b0 || reg_ack !== 1'b0)) begin
      reset_errors++;
      if (reset_errors <= 5) begin
        $display("in reset at %0.3f ns: st_valid = %b, reg_ack = %b", $realtime, st_valid, reg_ack);
      end
    end
  end

  // register reads
  int read_errors = 0;

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int waited;
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    waited = 0;
    value = 'x;
    while (reg_ack !== 1'b1 && waited < 8) begin
      @(negedge core_clk);
      waited++;
    end
    if (reg_ack === 1'b1) begin
      value = reg_rdata;
    end else begin
      read_errors++;
      $display("no acknowledge for the read of 0x%02h", address);
    end
    @(negedge core_clk);
    reg_req = 1'b0;
    reg_addr = '0;
  endtask

  // reset, settling and watch window
  logic [31:0] read_value;
  int settle_cycles;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("watch_cycles=%d", watch_cycles));
    settle_cycles = settle_core_cycles;
    while ((settle_cycles - 1) * 12.121 < settle_lane_cycles * slowest_lane_period) begin
      settle_cycles++;
    end

    if (reset_cycles > 0) begin
      core_rst_n = 1'b0;
      #1;
      in_reset = 1'b1;
      #(reset_cycles * 12.121 - 1);
    end
    in_reset = 1'b0;
    core_rst_n = 1'b1;
    $display("core_rst_n released at %0.3f ns after %0d core cycles", $realtime, reset_cycles);

    repeat (settle_cycles) @(posedge core_clk);
    $display("checking from %0.3f ns, %0d core edges after release", $realtime, settle_cycles);
    checking = 1'b1;

    // every register address once, then idle
    for (int address = 0; address < 32; address++) begin
      read_register(8'(address), read_value);
      if ($isunknown(read_value)) begin
        read_errors++;
        $display("X read from 0x%02h: %h", 8'(address), read_value);
      end else if (address == 0 && read_value !== 32'h4354_4150) begin
        read_errors++;
        $display("ID reads %h", read_value);
      end
    end
    while (checked_cycles < watch_cycles) begin
      @(negedge core_clk);
    end
    checking = 1'b0;

    $display("checked %0d core cycles, %0d unknown control output samples, %0d failed reads, %0d outputs not 0 in reset",
             checked_cycles, control_errors, read_errors, reset_errors);
    $display("st_data unknown in %0d of %0d cycles, not judged because it carries bank data without reset",
             data_unknown_cycles, checked_cycles);
    if (control_errors == 0 && read_errors == 0 && reset_errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
