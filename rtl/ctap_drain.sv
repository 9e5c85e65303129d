module ctap_drain
  import ctap_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [LANES-1:0]     beat_valid,
  input  logic [LANES-1:0][BEAT_BITS-1:0] beat_data,
  input  logic [LANES-1:0]     beat_restart,
  output logic [LANES-1:0]     beat_take,
  output logic                 st_valid,
  input  logic                 st_ready,
  output logic [BEAT_BITS-1:0] st_data,
  output logic [1:0]           st_lane,
  output logic                 st_restart
);

  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_data;
  logic [1:0]           skid_lane;
  logic                 skid_restart;
  logic [1:0]           last_lane;
  logic [LANES-1:0]     request;
  logic [LANES-1:0]     grant;
  logic [1:0]           grant_lane;
  logic                 taken;

  // round-robin arbitration
  // lanes are taken only while the skid buffer is empty, which gives every take room whatever st_ready does.
  assign request = beat_valid & {LANES{~skid_valid}};

  always_comb begin
    grant = '0;
    grant_lane = last_lane;
    for (int offset = LANES; offset > 0; offset--) begin
      if (request[2'(last_lane + 2'(offset))]) begin
        grant = '0;
        grant[2'(last_lane + 2'(offset))] = 1'b1;
        grant_lane = 2'(last_lane + 2'(offset));
      end
    end
  end

  assign taken = |request;
  assign beat_take = grant;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_lane <= 2'(LANES - 1);
    end else if (taken) begin
      last_lane <= grant_lane;
    end
  end

  // beat select
  // grant is zero while the skid buffer holds a beat. the skid buffer then acts as a fifth one-hot input
  // of the lane select, which keeps the long lane wires to a single select.
  logic [BEAT_BITS-1:0] selected_data;
  logic                 selected_restart;
  logic [BEAT_BITS-1:0] incoming_data;
  logic [1:0]           incoming_lane;
  logic                 incoming_restart;

  always_comb begin
    selected_data = '0;
    selected_restart = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_data = selected_data | ({BEAT_BITS{grant[lane]}} & beat_data[lane]);
      selected_restart = selected_restart | (grant[lane] & beat_restart[lane]);
    end
  end

  assign incoming_data = selected_data | ({BEAT_BITS{skid_valid}} & skid_data);
  assign incoming_restart = selected_restart | (skid_valid & skid_restart);
  assign incoming_lane = skid_valid ? skid_lane : grant_lane;

  // output stage and skid buffer
  // st_ready arrives late and only enables registers.
  logic output_free;

  assign output_free = ~st_valid | st_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      st_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      st_valid <= skid_valid | taken;
      skid_valid <= 1'b0;
    end else if (taken) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      st_data <= incoming_data;
      st_lane <= incoming_lane;
      st_restart <= incoming_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (taken & ~output_free) begin
      skid_data <= selected_data;
      skid_lane <= grant_lane;
      skid_restart <= selected_restart;
    end
  end

endmodule
