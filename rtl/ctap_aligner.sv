module ctap_aligner
  import ctap_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [RAW_BITS-1:0]   raw_data,
  input  logic [7:0]            settings_bus,
  input  logic                  settings_req,
  output logic                  settings_ack,
  output logic                  locked,
  output logic                  heartbeat,
  output logic                  write_enable,
  output logic [ENTRY_BITS-1:0] write_entry
);

  localparam int OFFSET_BITS = 5;
  localparam int WINDOW_BITS = 2 * RAW_BITS - 1;

  // capture group
  logic [RAW_BITS-1:0] capture;
  logic [RAW_BITS-1:0] previous;
  logic [RAW_BITS-1:1] earlier;

  always_ff @(posedge clk) begin
    capture <= raw_data;
  end

  // bit 0 of the older word is dropped, because a word that starts there is tested one cycle earlier
  always_ff @(posedge clk) begin
    previous <= capture;
    earlier <= previous[RAW_BITS-1:1];
  end

  // raw words captured in reset read as 0 until a word captured after the release reaches each stage
  logic capture_live;
  logic previous_live;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_live <= 1'b0;
      previous_live <= 1'b0;
    end else begin
      capture_live <= 1'b1;
      previous_live <= capture_live;
    end
  end

  // heartbeat
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      heartbeat <= 1'b0;
    end else begin
      heartbeat <= ~heartbeat;
    end
  end

  // settings handshake
  logic       settings_seen;
  logic [3:0] match_count;
  logic [3:0] miss_count;

  ctap_sync settings_sync (
    .clk(clk),
    .reset_n(reset_n),
    .d(settings_req),
    .q(settings_seen)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      match_count <= MATCH_COUNT_RESET;
      miss_count <= MISS_COUNT_RESET;
      settings_ack <= 1'b0;
    end else begin
      if (settings_seen && !settings_ack) begin
        match_count <= settings_bus[3:0];
        miss_count <= settings_bus[7:4];
      end
      settings_ack <= settings_seen;
    end
  end

  // a count of 0 acts as 1
  logic [3:0] matches_before_lock;
  logic [3:0] misses_before_drop;

  assign matches_before_lock = (match_count == 4'd0) ? 4'd0 : match_count - 4'd1;
  assign misses_before_drop = (miss_count == 4'd0) ? 4'd0 : miss_count - 4'd1;

  // match at every offset
  logic [WINDOW_BITS-1:0] window;
  logic [RAW_BITS-1:0]    match;

  assign window = {capture & {RAW_BITS{capture_live}}, previous[RAW_BITS-1:1] & {(RAW_BITS - 1){previous_live}}};

  for (genvar k = 0; k < RAW_BITS; k++) begin : offsets
    logic [RAW_BITS-1:0] word;

    assign word = window[k+:RAW_BITS];
    assign match[k] = word[19] & ~word[18] & ~^word[17:0];
  end

  // consecutive matches per offset
  logic [3:0]          count [RAW_BITS];
  logic [RAW_BITS-1:0] reached;
  logic [RAW_BITS-1:0] matched;

  // while locked every count restarts from zero, so the search after a loss begins from cleared counts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < RAW_BITS; k++) begin
        count[k] <= 4'd0;
      end
      reached <= '0;
      matched <= '0;
    end else begin
      matched <= match;
      for (int k = 0; k < RAW_BITS; k++) begin
        if (!match[k]) begin
          count[k] <= 4'd0;
        end else if (locked) begin
          count[k] <= 4'd1;
        end else if (count[k] != 4'd15) begin
          count[k] <= count[k] + 4'd1;
        end
        reached[k] <= match[k] & (locked ? (matches_before_lock == 4'd0) : (count[k] >= matches_before_lock));
      end
    end
  end

  // single offset at the match count
  // lock also needs every other offset to miss the same word, because constant idle data can keep a wrong offset
  // matching one word behind or ahead of the right one
  logic                   reached_any;
  logic                   matched_several;
  logic [OFFSET_BITS-1:0] reached_offset;

  // two or more matches, found per group of five offsets and then across the groups to keep the logic shallow
  logic [3:0] group_any;
  logic [3:0] group_several;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_any[group] = 1'b0;
      group_several[group] = 1'b0;
      for (int k = 5 * group; k < 5 * group + 5; k++) begin
        group_several[group] = group_several[group] | (group_any[group] & matched[k]);
        group_any[group] = group_any[group] | matched[k];
      end
    end
  end

  assign matched_several = (|group_several) | (group_any[0] & (|group_any[3:1])) | (group_any[1] & (|group_any[3:2])) | (group_any[2] & group_any[3]);
  assign reached_any = |reached;

  always_comb begin
    reached_offset = '0;
    for (int k = 0; k < RAW_BITS; k++) begin
      if (reached[k]) begin
        reached_offset = reached_offset | OFFSET_BITS'(k);
      end
    end
  end

  // lock and misses
  logic [OFFSET_BITS-1:0] offset;
  logic [3:0]             misses;
  logic                   hit;
  logic                   drop;

  assign hit = count[offset] != 4'd0;
  assign drop = locked & ~hit & (misses >= misses_before_drop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      locked <= 1'b0;
      offset <= '0;
      misses <= 4'd0;
    end else if (!locked) begin
      if (reached_any && !matched_several) begin
        locked <= 1'b1;
        offset <= reached_offset;
        misses <= 4'd0;
      end
    end else if (hit) begin
      misses <= 4'd0;
    end else if (drop) begin
      locked <= 1'b0;
    end else begin
      misses <= misses + 4'd1;
    end
  end

  // word at the locked offset, taken one cycle after its match so that a lock declared on a word applies to the next
  logic [WINDOW_BITS-1:0]  window_older;
  logic [PAYLOAD_BITS-1:0] word_payload;
  logic                    word_write;
  logic                    word_hit;
  logic                    word_loss;

  assign window_older = {previous, earlier};

  always_ff @(posedge clk) begin
    word_payload <= window_older[6'(offset)+:PAYLOAD_BITS] ^ {PAYLOAD_BITS{window_older[6'(offset)+17]}};
    word_hit <= hit;
    word_loss <= drop;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_write <= 1'b0;
    end else begin
      word_write <= locked;
    end
  end

  // decode
  logic        reserved;
  logic        sync_code;
  entry_kind_t kind;

  assign reserved = word_payload[15:3] == RESERVED_PREFIX;
  assign sync_code = (word_payload[2:0] != 3'd0) & (word_payload[2:0] <= 3'd4);

  always_comb begin
    if (word_loss) begin
      kind = KIND_LOCK_LOSS;
    end else if (!word_hit || (reserved && !sync_code)) begin
      kind = KIND_DATA_ERROR;
    end else if (!reserved) begin
      kind = KIND_DATA;
    end else begin
      case (word_payload[2:0])
        3'd1: kind = KIND_FRAME_START;
        3'd2: kind = KIND_FRAME_END;
        3'd3: kind = KIND_LINE_START;
        default: kind = KIND_LINE_END;
      endcase
    end
  end

  // entry to the lane FIFO
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= word_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reserved && !(word_hit && sync_code)) begin
      write_entry <= {kind, CODE_SUBSTITUTE};
    end else begin
      write_entry <= {kind, word_payload};
    end
  end

endmodule
