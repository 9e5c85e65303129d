module ctap_lane_fifo
  import ctap_pkg::*;
(
  input  logic                  write_clk,
  input  logic                  write_reset_n,
  input  logic                  test_enable,
  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic                  read_clk,
  input  logic                  read_reset_n,
  output logic                  read_valid,
  output logic [ENTRY_BITS-1:0] read_entry,
  input  logic                  read_pop,
  output logic                  stamp_request,
  input  logic                  stamp_ready
);

  // depth is 8, 16 or 32
  localparam int ADDRESS_BITS = (FIFO_DEPTH > 16) ? 5 : ((FIFO_DEPTH > 8) ? 4 : 3);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // write pointer
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic                    full;
  logic                    write_accept;

  ctap_sync #(.WIDTH(POINTER_BITS)) read_pointer_sync (
    .clk(write_clk),
    .reset_n(write_reset_n),
    .d(read_gray),
    .q(read_gray_at_write)
  );

  assign full = write_gray == {~read_gray_at_write[POINTER_BITS-1-:2], read_gray_at_write[POINTER_BITS-3:0]};
  assign write_accept = write_enable & ~full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // entry storage
  logic [ENTRY_BITS-1:0] entries [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : storage
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    assign entry_write = write_accept & (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i));

    ctap_clock_gate gate (
      .clk(write_clk),
      .enable(entry_write),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign entries[i] = entry;
  end

  // read pointer
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_at_read;
  logic                    stored_valid;
  logic                    head_valid;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic                    head_load;

  ctap_sync #(.WIDTH(POINTER_BITS)) write_pointer_sync (
    .clk(read_clk),
    .reset_n(read_reset_n),
    .d(write_gray),
    .q(write_gray_at_read)
  );

  // visible pointer
  // entries become visible one a cycle, and a frame start or line start asks for its time sample as it does,
  // so its stamp does not depend on how long it then waits for the packer
  logic [POINTER_BITS-1:0] visible_binary;
  logic [POINTER_BITS-1:0] visible_binary_next;
  logic [POINTER_BITS-1:0] visible_gray;
  logic                    arrival;
  entry_kind_t             arrival_kind;
  logic                    arrival_stamped;
  logic                    visible_step;

  assign arrival = visible_gray != write_gray_at_read;
  assign arrival_kind = entry_kind_t'(entries[visible_binary[ADDRESS_BITS-1:0]][ENTRY_BITS-1:PAYLOAD_BITS]);
  assign arrival_stamped = (arrival_kind == KIND_FRAME_START) | (arrival_kind == KIND_LINE_START);
  assign stamp_request = arrival & arrival_stamped;
  assign visible_step = arrival & (~arrival_stamped | stamp_ready);
  assign visible_binary_next = visible_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      visible_binary <= '0;
      visible_gray <= '0;
    end else if (visible_step) begin
      visible_binary <= visible_binary_next;
      visible_gray <= visible_binary_next ^ (visible_binary_next >> 1);
    end
  end

  assign stored_valid = read_gray != visible_gray;
  assign head_load = stored_valid & (~head_valid | read_pop);
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (head_load) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // registered head, so the storage select and the packer's decode sit in separate cycles
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (read_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (head_load) begin
      head_entry <= entries[read_binary[ADDRESS_BITS-1:0]];
    end
  end

  assign read_valid = head_valid;
  assign read_entry = head_entry;

endmodule
