module ctap_lane_reader
  import ctap_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         test_enable,
  input  logic [WORD_POINTER_BITS-1:0] write_pointer,
  output logic [WORD_POINTER_BITS-1:0] read_pointer,
  output logic                         bank_read_enable,
  output logic [ROW_BITS-1:0]          bank_read_row,
  input  logic [31:0]                  bank0_read_data,
  input  logic [31:0]                  bank1_read_data,
  output logic                         beat_valid,
  output logic [BEAT_BITS-1:0]         beat_data,
  output logic                         beat_restart,
  input  logic                         beat_take
);

  localparam int HALF_BITS = BEAT_BITS / 2;
  localparam int LAST = BEAT_ENTRIES - 1;

  logic [WORD_POINTER_BITS-2:0] reads_done;
  logic [WORD_POINTER_BITS-3:0] beats_requested;
  logic [1:0]                   claimed_entries;
  logic                         beat_available;
  logic                         grant;
  logic                         first_read;
  logic                         first_in_macro;
  logic                         low_arriving;
  logic                         high_arriving;

  // pair grant
  // claimed_entries counts beats granted and not yet taken. a take frees its entry for the grant in the
  // next cycle, which keeps the late beat_take off the read port.
  assign beat_available = write_pointer[WORD_POINTER_BITS-1:2] != beats_requested;
  assign grant = beat_available & (claimed_entries != 2'(BEAT_ENTRIES)) & ~first_read;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beats_requested <= '0;
    end else if (grant) begin
      beats_requested <= beats_requested + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      claimed_entries <= '0;
    end else if (grant & ~beat_take) begin
      claimed_entries <= claimed_entries + 1'b1;
    end else if (beat_take & ~grant) begin
      claimed_entries <= claimed_entries - 1'b1;
    end
  end

  // row pair read
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_read <= 1'b0;
      bank_read_enable <= 1'b0;
    end else begin
      first_read <= grant;
      bank_read_enable <= grant | first_read;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reads_done <= '0;
    end else if (bank_read_enable) begin
      reads_done <= reads_done + 1'b1;
    end
  end

  assign bank_read_row = reads_done[ROW_BITS-1:0];
  assign read_pointer = {reads_done, 1'b0};

  // read data arrival
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_in_macro <= 1'b0;
      low_arriving <= 1'b0;
      high_arriving <= 1'b0;
    end else begin
      first_in_macro <= first_read;
      low_arriving <= first_in_macro;
      high_arriving <= low_arriving;
    end
  end

  // beat buffer occupancy
  // full is a thermometer code of whole beats, entry 0 the oldest. the first entry that is not full is
  // being filled and holds the low half while the high half arrives.
  logic [LAST:0] full;
  logic [LAST:0] full_above;
  logic [LAST:0] filling;
  logic [LAST:0] filling_above;
  logic [LAST:0] full_next;

  assign full_above = {1'b0, full[LAST:1]};
  assign filling = {full[LAST-1:0], 1'b1} & ~full;
  assign filling_above = {1'b0, filling[LAST:1]};

  always_comb begin
    for (int e = 0; e < BEAT_ENTRIES; e++) begin
      if (beat_take) begin
        full_next[e] = full_above[e] | (high_arriving & filling_above[e]);
      end else begin
        full_next[e] = full[e] | (high_arriving & filling[e]);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      full <= '0;
    end else begin
      full <= full_next;
    end
  end

  // beat entries
  // each half has its own gate and loads straight from the read registers. a take moves every entry
  // down by one, and a half arriving in the same cycle lands one entry lower.
  logic [HALF_BITS-1:0]              read_half;
  logic [1:0]                        arriving;
  logic [LAST:0][1:0]                entry_enable;
  logic [LAST:0][1:0]                entry_clk;
  logic [LAST:0][1:0][HALF_BITS-1:0] entry;

  assign read_half = {bank1_read_data, bank0_read_data};
  assign arriving = {high_arriving, low_arriving};

  for (genvar e = 0; e < BEAT_ENTRIES; e++) begin : entries
    for (genvar h = 0; h < 2; h++) begin : halves
      logic [HALF_BITS-1:0] half_next;
      logic [HALF_BITS-1:0] half;

      if (e == LAST) begin : top
        assign entry_enable[e][h] = arriving[h] & filling[e];
        assign half_next = read_half;
      end else begin : lower
        logic moves_down;

        if (h == 0) begin : low
          assign moves_down = full_above[e] | (filling_above[e] & (low_arriving | high_arriving));
        end else begin : high
          assign moves_down = full_above[e] | (filling_above[e] & high_arriving);
        end

        assign entry_enable[e][h] = (beat_take & moves_down) | (arriving[h] & filling[e]);
        assign half_next = (arriving[h] & ~full_above[e]) ? read_half : entry[e+1][h];
      end

      ctap_clock_gate gate (
        .clk(clk),
        .enable(entry_enable[e][h]),
        .test_enable(test_enable),
        .gated_clk(entry_clk[e][h])
      );

      always_ff @(posedge entry_clk[e][h]) begin
        half <= half_next;
      end

      assign entry[e][h] = half;
    end
  end

  // oldest entry to the drain
  assign beat_valid = full[0];
  assign beat_data = {entry[0][1], entry[0][0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_restart <= 1'b1;
    end else if (beat_take) begin
      beat_restart <= 1'b0;
    end
  end

endmodule
