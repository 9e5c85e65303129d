module ctap_event_log
  import ctap_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic [LANES-1:0] event_valid,
  input  logic [LANES-1:0][11:0] event_data,
  input  logic [LANES-1:0][63:0] event_stamp,
  output logic [LANES-1:0] event_take,
  output logic [95:0]      head,
  output logic [4:0]       count,
  output logic [15:0]      dropped,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(LOG_ENTRIES);
  localparam int STORED_BITS = EVENT_BITS + 64;

  logic [LANES-1:0][LANES-1:0] yields;
  logic [LANES-1:0]            grant;
  logic                        arriving;
  logic [STORED_BITS-1:0]      arrival;
  logic                        full;
  logic                        empty;
  logic                        store;
  logic                        remove;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [LOG_ENTRIES-1:0]      entry_write;
  logic [STORED_BITS-1:0]      entries [LOG_ENTRIES];

  // round-robin order, one flop per pair of lanes
  // The take goes back to the receivers within the cycle, so the order is
  // kept decoded and a grant stays two gate levels from event_valid.
  assign arriving = |event_valid;

  for (genvar upper = 0; upper < LANES; upper++) begin : order
    assign yields[upper][upper] = 1'b0;

    for (genvar lower = 0; lower < upper; lower++) begin : pair
      logic lower_first;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          lower_first <= 1'b1;
        end else if (arriving) begin
          lower_first <= ~|grant[upper-1:lower];
        end
      end

      assign yields[upper][lower] = lower_first;
      assign yields[lower][upper] = ~lower_first;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = event_valid[lane] & ~|(event_valid & yields[lane]);
    end
  end

  // an event is taken even when the log is full, and then counted as dropped
  assign event_take = grant;

  always_comb begin
    arrival = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      arrival |= {STORED_BITS{grant[lane]}} & {2'(lane), event_data[lane], event_stamp[lane]};
    end
  end

  // occupancy
  assign full = count[POINTER_BITS];
  assign empty = (count == '0);
  assign store = arriving & ~full;
  assign remove = pop & ~empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      dropped <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (remove) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 5'(store) - 5'(remove);
      if (arriving & full & ~&dropped) begin
        dropped <= dropped + 1'b1;
      end
    end
  end

  // entries
  always_comb begin
    entry_write = '0;
    entry_write[write_pointer] = store;
  end

  for (genvar index = 0; index < LOG_ENTRIES; index++) begin : storage
    logic                   entry_clk;
    logic [STORED_BITS-1:0] entry;

    ctap_clock_gate gate (
      .clk(clk),
      .enable(entry_write[index]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrival;
    end

    assign entries[index] = entry;
  end

  // oldest entry, zero when empty
  assign head = empty ? '0 : {1'b1, 17'b0, entries[read_pointer]};

endmodule
