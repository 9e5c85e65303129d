module ctap_bc_rx
  import ctap_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        bc_line,
  input  logic [15:0] rate_step,
  input  logic [3:0]  proportional_shift,
  input  logic [3:0]  integral_shift,
  input  logic [63:0] spine_time,
  output logic        event_valid,
  output logic [11:0] event_data,
  output logic [63:0] event_stamp,
  input  logic        event_take,
  output logic [7:0]  frame_errors
);

  localparam int FREQUENCY_BITS = 13;
  localparam logic [4:0] FRAME_BITS = 5'd23;

  logic        line;
  logic        line_last;
  logic        line_edge;
  logic        receiving;
  logic [4:0]  bit_count;
  logic        phase_clear;
  logic [15:0] phase;
  logic [16:0] increment;
  logic [16:0] phase_sum;
  logic        bit_end;

  // line input
  ctap_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) line_sync (
    .clk(clk),
    .reset_n(reset_n),
    .d(bc_line),
    .q(line)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_last <= 1'b1;
    end else begin
      line_last <= line;
    end
  end

  assign line_edge = line ^ line_last;

  // phase accumulator, one bit period is 2^16 and zero is the bit boundary
  assign phase_sum = {1'b0, phase} + increment;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
      bit_end <= 1'b0;
    end else if (phase_clear) begin
      phase <= increment[15:0];
      bit_end <= 1'b0;
    end else begin
      phase <= phase_sum[15:0];
      bit_end <= phase_sum[16];
    end
  end

  // mid-bit transition detector
  logic               mid_window;
  logic               mid_transition;
  logic signed [14:0] phase_error;
  logic signed [14:0] proportional_step;
  logic signed [14:0] integral_step;
  logic               correction_pending;
  logic               bit_seen;
  logic               bit_value;

  // inside the window from a quarter to three quarters of the bit, the
  // offset from mid-bit fits in 15 bits and needs no adder
  assign mid_window = phase[15] ^ phase[14];
  assign mid_transition = receiving & line_edge & mid_window;
  assign phase_error = {~phase[15], phase[13:0]};

  always_ff @(posedge clk) begin
    proportional_step <= phase_error >>> proportional_shift;
    integral_step <= phase_error >>> integral_shift;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      correction_pending <= 1'b0;
      bit_seen <= 1'b0;
    end else begin
      correction_pending <= mid_transition;
      if (mid_transition) begin
        bit_seen <= 1'b1;
      end else if (bit_end) begin
        bit_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mid_transition) begin
      bit_value <= line;
    end
  end

  // loop filter, with the frequency term applied once a bit as a phase step
  logic signed [FREQUENCY_BITS-1:0] frequency;
  logic signed [15:0]               frequency_sum;
  logic                             frequency_in_range;
  logic [16:0]                      base;
  logic                             base_ready;

  assign frequency_sum = 16'(frequency) + 16'(integral_step);
  assign frequency_in_range = (frequency_sum[15:FREQUENCY_BITS-1] == {(17-FREQUENCY_BITS){frequency_sum[15]}});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frequency <= '0;
    end else if (~receiving) begin
      frequency <= '0;
    end else if (correction_pending) begin
      if (frequency_in_range) begin
        frequency <= frequency_sum[FREQUENCY_BITS-1:0];
      end else begin
        frequency <= {frequency_sum[15], {(FREQUENCY_BITS-1){~frequency_sum[15]}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    base <= {1'b0, rate_step} - 17'(proportional_step);
  end

  // both corrections ride on the increment for one cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      base_ready <= 1'b0;
      increment <= '0;
    end else begin
      base_ready <= correction_pending;
      if (base_ready) begin
        increment <= base - 17'(frequency);
      end else begin
        increment <= {1'b0, rate_step};
      end
    end
  end

  // frame control
  logic        armed;
  logic        frame_start;
  logic        bit_done;
  logic        bit_missing;
  logic        frame_done;
  logic        frame_good;
  logic        header_bit;
  logic        header_expected;
  logic        header_ok;
  logic        parity;
  logic [12:0] fields;

  // two bit periods of high line arm the receiver, and a falling edge then
  // starts the first preamble bit one increment into its period
  assign armed = bit_count[1];
  assign phase_clear = ~receiving & ~line;
  assign frame_start = phase_clear & line_edge & armed;

  assign bit_done = receiving & bit_end;
  assign bit_missing = bit_done & ~bit_seen;

  assign frame_good = header_ok & ~parity;

  // preamble 10101010 then delimiter 11
  assign header_bit = (bit_count < 5'd10);
  assign header_expected = ~bit_count[0] | bit_count[3];

  // decode a sixteenth of a bit after the parity bit ends, so that the stamp
  // does not precede the true end when the tracked boundary runs early
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= receiving & ~frame_done & (bit_count == FRAME_BITS) & (phase_sum[15:12] != 4'd0);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      receiving <= 1'b0;
      bit_count <= '0;
    end else if (receiving) begin
      if (bit_missing | frame_done) begin
        receiving <= 1'b0;
        bit_count <= '0;
      end else if (bit_done) begin
        bit_count <= bit_count + 5'd1;
      end
    end else if (frame_start) begin
      receiving <= 1'b1;
      bit_count <= '0;
    end else if (phase_clear) begin
      bit_count <= '0;
    end else if (bit_end & ~armed) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      header_ok <= 1'b1;
      parity <= 1'b0;
    end else if (bit_done) begin
      header_ok <= header_ok & (~header_bit | (bit_value == header_expected));
      parity <= parity ^ bit_value;
    end
  end

  // direction to parity remain after the last bit
  always_ff @(posedge clk) begin
    if (bit_done) begin
      fields <= {fields[11:0], bit_value};
    end
  end

  // event queue, entry 0 drives the outputs
  logic        push;
  logic        take;
  logic        queue_full;
  logic        entry1_valid;
  logic [11:0] entry1_data;
  logic [63:0] entry1_stamp;
  logic [11:0] new_data;

  assign new_data = {fields[12:10], fields[1], fields[9:2]};
  assign queue_full = entry1_valid;
  assign push = frame_done & frame_good & ~queue_full;
  assign take = event_take & event_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      entry1_valid <= 1'b0;
    end else begin
      event_valid <= push | entry1_valid | (event_valid & ~take);
      entry1_valid <= (push & event_valid & ~take) | (entry1_valid & ~take);
    end
  end

  always_ff @(posedge clk) begin
    if (take & entry1_valid) begin
      event_data <= entry1_data;
      event_stamp <= entry1_stamp;
    end else if (push & (take | ~event_valid)) begin
      event_data <= new_data;
      event_stamp <= spine_time;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry1_data <= new_data;
      entry1_stamp <= spine_time;
    end
  end

  // frame error count
  logic frame_error;

  assign frame_error = bit_missing | (frame_done & ~push);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_errors <= '0;
    end else if (frame_error & (frame_errors != 8'hFF)) begin
      frame_errors <= frame_errors + 8'd1;
    end
  end

endmodule
