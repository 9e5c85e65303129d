module ctap_packer
  import ctap_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         fifo_valid,
  input  logic [ENTRY_BITS-1:0]        fifo_entry,
  output logic                         fifo_pop,
  input  logic                         stamp_request,
  output logic                         stamp_ready,
  input  logic [63:0]                  spine_time,
  input  logic                         heartbeat,
  input  logic [15:0]                  clock_timeout,
  output logic                         clock_running,
  output logic                         bank0_write_enable,
  output logic [ROW_BITS-1:0]          bank0_write_row,
  output logic [31:0]                  bank0_write_data,
  output logic                         bank1_write_enable,
  output logic [ROW_BITS-1:0]          bank1_write_row,
  output logic [31:0]                  bank1_write_data,
  output logic [WORD_POINTER_BITS-1:0] write_pointer,
  input  logic [WORD_POINTER_BITS-1:0] read_pointer,
  output logic [15:0]                  word_errors,
  output logic [7:0]                   aborts,
  output logic [7:0]                   overflows
);

  localparam logic [31:0] PAD_WORD = {CODE_PAD, CODE_PAD};
  localparam logic [WORD_POINTER_BITS-1:0] BANK_WORDS = WORD_POINTER_BITS'(2 * BANK_ROWS);

  // lane clock monitor
  logic        heartbeat_last;
  logic [15:0] quiet_cycles;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      heartbeat_last <= 1'b0;
      quiet_cycles <= 16'd0;
      clock_running <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat;
      if (heartbeat != heartbeat_last) begin
        quiet_cycles <= 16'd1;
        clock_running <= 1'b1;
      end else if (clock_running) begin
        quiet_cycles <= quiet_cycles + 16'd1;
        if (quiet_cycles >= clock_timeout) begin
          clock_running <= 1'b0;
        end
      end
    end
  end

  // stage register
  logic                    entry_valid;
  entry_kind_t             entry_kind;
  logic [PAYLOAD_BITS-1:0] entry_payload;

  // stream state
  logic                         in_frame;
  logic                         in_line;
  logic                         half_held;
  logic [15:0]                  held_half;
  logic                         stamp_due;
  logic                         pad_due;
  logic                         abort_due;
  logic                         abort_wait;
  logic [63:0]                  stamp;
  logic [WORD_POINTER_BITS-1:0] word_pointer;

  // room
  // free_level holds the room seen from last cycle's pointers, saturated at 15. The words
  // issued last cycle are taken off here, and a read that the reader issued at the last edge
  // moves read_pointer by 2, which bit 1 shows, so the room is exact without a subtractor in
  // front of the write decision.
  logic [WORD_POINTER_BITS-1:0] free_words;
  logic [3:0]                   free_level;
  logic                         read_bit_last;
  logic                         read_moved;
  logic [4:0]                   room;
  logic                         room_one;
  logic                         room_two;
  logic                         room_four;

  assign free_words = BANK_WORDS - (word_pointer - read_pointer);
  assign read_moved = read_pointer[1] ^ read_bit_last;
  assign room = 5'(free_level) + {3'd0, read_moved, 1'b0} - 5'(bank0_write_enable) - 5'(bank1_write_enable);
  assign room_one = room >= 5'd1;
  assign room_two = room >= 5'd2;
  assign room_four = room >= 5'd4;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      free_level <= 4'd15;
      read_bit_last <= 1'b0;
    end else begin
      free_level <= (free_words > 11'd15) ? 4'd15 : free_words[3:0];
      read_bit_last <= read_pointer[1];
    end
  end

  // entry decode
  logic entry_data;
  logic entry_stamped;
  logic store_half;
  logic line_record;
  logic end_record;
  logic abort_record;
  logic start_record;
  logic restart;
  logic stage_writes;
  logic busy;
  logic stage_go;
  logic stage_step;

  assign entry_data = (entry_kind == KIND_DATA) | (entry_kind == KIND_DATA_ERROR);
  assign entry_stamped = (entry_kind == KIND_FRAME_START) | (entry_kind == KIND_LINE_START);

  assign store_half = entry_valid & in_line & (entry_data | (entry_kind == KIND_LINE_END));
  assign line_record = entry_valid & in_frame & (entry_kind == KIND_LINE_START);
  assign end_record = entry_valid & in_frame & (entry_kind == KIND_FRAME_END);
  assign abort_record = entry_valid & in_frame & ((entry_kind == KIND_LOCK_LOSS) | (entry_kind == KIND_FRAME_START));
  assign start_record = entry_valid & ~in_frame & ~abort_wait & (entry_kind == KIND_FRAME_START);
  assign restart = abort_record & (entry_kind == KIND_FRAME_START);

  assign stage_writes = (store_half & half_held) | line_record | end_record | abort_record | start_record;
  assign busy = stamp_due | pad_due;
  assign stage_go = entry_valid & ~(stage_writes & busy);
  assign stage_step = stage_go & stage_writes;

  // write step
  // a frame start inside a frame writes the abort code and its own code in adjacent halfwords, without pad,
  // so that it costs no more than any other sync word
  logic late_abort;
  logic restart_step;
  logic abort_step;
  logic closing_step;
  logic step;
  logic pair_step;
  logic first_enable;
  logic second_enable;
  logic overflow;
  logic frame_code_step;
  logic abort_complete;

  assign late_abort = abort_wait & room_four;
  assign restart_step = stage_step & restart;
  assign abort_step = (stage_step & abort_record & ~restart) | late_abort;
  assign closing_step = (stage_step & end_record) | abort_step;
  assign step = stamp_due | pad_due | late_abort | stage_step;
  assign pair_step = stamp_due | (restart_step & half_held) | ((pad_due | closing_step) & (word_pointer[1:0] != 2'd3));
  assign first_enable = step & room_one;
  assign second_enable = pair_step & room_two;
  assign overflow = step & ~(pair_step ? room_two : room_one);
  assign frame_code_step = stage_step & (start_record | restart);
  assign abort_complete = (restart_step & room_one) |
                          ((abort_step | (abort_due & pad_due)) & word_pointer[1] & (word_pointer[0] ? room_one : room_two));

  // word contents
  logic [2:0]  stage_code;
  logic [15:0] stage_half;
  logic [31:0] record_word;
  logic [31:0] first_word;
  logic [31:0] second_word;

  always_comb begin
    case (entry_kind)
      KIND_FRAME_START: stage_code = in_frame ? CODE_ABORT[2:0] : CODE_FRAME_START[2:0];
      KIND_FRAME_END: stage_code = CODE_FRAME_END[2:0];
      KIND_LINE_START: stage_code = CODE_LINE_START[2:0];
      KIND_LINE_END: stage_code = CODE_LINE_END[2:0];
      default: stage_code = CODE_ABORT[2:0];
    endcase
  end

  assign stage_half = entry_data ? entry_payload : {RESERVED_PREFIX, stage_code};
  assign record_word = half_held ? {stage_half, held_half} : {restart ? CODE_FRAME_START : CODE_PAD, stage_half};

  always_comb begin
    if (stamp_due) begin
      first_word = stamp[31:0];
    end else if (pad_due) begin
      first_word = PAD_WORD;
    end else if (abort_wait) begin
      first_word = {CODE_PAD, CODE_ABORT};
    end else begin
      first_word = record_word;
    end
  end

  always_comb begin
    if (stamp_due) begin
      second_word = stamp[63:32];
    end else if (restart) begin
      second_word = {CODE_PAD, CODE_FRAME_START};
    end else begin
      second_word = PAD_WORD;
    end
  end

  // fifo pop and stamp sample
  // the stamp register serves one record at a time, so a stamped entry waits at the head
  // while the stamp of the entry before it is still to be written
  entry_kind_t head_kind;
  logic        head_stamped;
  logic        stamp_locked;
  logic        clock_lost;

  assign head_kind = entry_kind_t'(fifo_entry[ENTRY_BITS-1:PAYLOAD_BITS]);
  assign head_stamped = (head_kind == KIND_FRAME_START) | (head_kind == KIND_LINE_START);
  assign stamp_locked = entry_valid & entry_stamped;
  assign fifo_pop = fifo_valid & (~entry_valid | stage_go) & ~(head_stamped & stamp_locked);
  assign clock_lost = ~fifo_valid & ~entry_valid & in_frame & ~clock_running;

  // arrival stamps
  // each frame start and line start is stamped when the FIFO makes it visible, and the stamp waits here
  // in order until the entry itself is popped
  localparam int ARRIVALS = 4;

  logic [63:0] arrival_stamps [ARRIVALS];
  logic [1:0]  arrival_write;
  logic [1:0]  arrival_read;
  logic [2:0]  arrival_count;
  logic        arrival_push;
  logic        arrival_pop;

  assign stamp_ready = arrival_count != 3'(ARRIVALS);
  assign arrival_push = stamp_request & stamp_ready;
  assign arrival_pop = fifo_pop & head_stamped;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      arrival_write <= 2'd0;
      arrival_read <= 2'd0;
      arrival_count <= 3'd0;
    end else begin
      if (arrival_push) begin
        arrival_write <= arrival_write + 2'd1;
      end
      if (arrival_pop) begin
        arrival_read <= arrival_read + 2'd1;
      end
      arrival_count <= arrival_count + 3'(arrival_push) - 3'(arrival_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_push) begin
      arrival_stamps[arrival_write] <= spine_time;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      entry_kind <= KIND_DATA;
    end else if (fifo_pop) begin
      entry_valid <= 1'b1;
      entry_kind <= head_kind;
    end else if (clock_lost) begin
      entry_valid <= 1'b1;
      entry_kind <= KIND_LOCK_LOSS;
    end else if (stage_go) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      entry_payload <= fifo_entry[PAYLOAD_BITS-1:0];
    end
    if (arrival_pop) begin
      stamp <= arrival_stamps[arrival_read];
    end
    if (stage_go && store_half && !half_held) begin
      held_half <= stage_half;
    end
  end

  // stream state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      in_line <= 1'b0;
      half_held <= 1'b0;
      stamp_due <= 1'b0;
      pad_due <= 1'b0;
      abort_due <= 1'b0;
      abort_wait <= 1'b0;
    end else if (overflow) begin
      in_frame <= 1'b0;
      in_line <= 1'b0;
      half_held <= 1'b0;
      stamp_due <= 1'b0;
      pad_due <= 1'b0;
      abort_due <= 1'b0;
      abort_wait <= ~frame_code_step | (restart_step & ~room_one);
    end else begin
      if (frame_code_step) begin
        in_frame <= 1'b1;
      end else if (stage_step && (end_record || abort_record)) begin
        in_frame <= 1'b0;
      end

      if (stage_step && line_record) begin
        in_line <= 1'b1;
      end else if (stage_step && (end_record || abort_record)) begin
        in_line <= 1'b0;
      end else if (stage_go && store_half && entry_kind == KIND_LINE_END) begin
        in_line <= 1'b0;
      end

      if (stage_step) begin
        half_held <= 1'b0;
      end else if (stage_go && store_half) begin
        half_held <= 1'b1;
      end

      if (stamp_due) begin
        stamp_due <= 1'b0;
      end else if (frame_code_step || (stage_step && line_record)) begin
        stamp_due <= 1'b1;
      end

      if (pad_due) begin
        pad_due <= word_pointer[1:0] == 2'd1;
      end else if (closing_step) begin
        pad_due <= ~word_pointer[1];
      end

      if (abort_complete) begin
        abort_due <= 1'b0;
      end else if (abort_step) begin
        abort_due <= 1'b1;
      end

      if (late_abort) begin
        abort_wait <= 1'b0;
      end
    end
  end

  // bank writes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank0_write_enable <= 1'b0;
      bank1_write_enable <= 1'b0;
      bank0_write_row <= '0;
      bank1_write_row <= '0;
      word_pointer <= '0;
      write_pointer <= '0;
    end else begin
      bank0_write_enable <= word_pointer[0] ? second_enable : first_enable;
      bank1_write_enable <= word_pointer[0] ? first_enable : second_enable;
      bank0_write_row <= word_pointer[ROW_BITS:1] + ROW_BITS'(word_pointer[0]);
      bank1_write_row <= word_pointer[ROW_BITS:1];
      word_pointer <= word_pointer + WORD_POINTER_BITS'(first_enable) + WORD_POINTER_BITS'(second_enable);
      write_pointer <= word_pointer;
    end
  end

  always_ff @(posedge clk) begin
    bank0_write_data <= word_pointer[0] ? second_word : first_word;
    bank1_write_data <= word_pointer[0] ? first_word : second_word;
  end

  // counters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_errors <= 16'd0;
      aborts <= 8'd0;
      overflows <= 8'd0;
    end else begin
      if (stage_go && entry_kind == KIND_DATA_ERROR && word_errors != 16'hFFFF) begin
        word_errors <= word_errors + 16'd1;
      end
      if (abort_complete && aborts != 8'hFF) begin
        aborts <= aborts + 8'd1;
      end
      if (overflow && overflows != 8'hFF) begin
        overflows <= overflows + 8'd1;
      end
    end
  end

endmodule
