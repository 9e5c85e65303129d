package ctap_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // reserved payload codes
  localparam logic [15:0] CODE_PAD = 16'hFF00;
  localparam logic [15:0] CODE_FRAME_START = 16'hFF01;
  localparam logic [15:0] CODE_FRAME_END = 16'hFF02;
  localparam logic [15:0] CODE_LINE_START = 16'hFF03;
  localparam logic [15:0] CODE_LINE_END = 16'hFF04;
  localparam logic [15:0] CODE_ABORT = 16'hFF05;
  localparam logic [15:0] CODE_SUBSTITUTE = 16'hFEFF;

  // register word addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CLOCK_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDR_BC_CONFIG = 8'h04;
  localparam logic [7:0] ADDR_EVENT_STATUS = 8'h05;
  localparam logic [7:0] ADDR_EVENT_DATA0 = 8'h08;
  localparam logic [7:0] ADDR_EVENT_DATA1 = 8'h09;
  localparam logic [7:0] ADDR_EVENT_DATA2 = 8'h0A;
  localparam logic [7:0] ADDR_LANE_CONFIG = 8'h10;
  localparam logic [7:0] ADDR_LANE_WORD_ERRORS = 8'h14;
  localparam logic [7:0] ADDR_LANE_EVENTS = 8'h18;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h4354_4150;
  localparam logic [15:0] CLOCK_TIMEOUT_RESET = 16'd256;
  localparam logic [23:0] BC_CONFIG_RESET = 24'h42_0635;
  localparam logic [7:0] LANE_CONFIG_RESET = 8'h24;

  // what the aligner passes on
  typedef enum int {
    ENTRY_DATA,
    ENTRY_ERROR,
    ENTRY_FRAME_START,
    ENTRY_FRAME_END,
    ENTRY_LINE_START,
    ENTRY_LINE_END,
    ENTRY_LOCK_LOSS
  } entry_kind_e;

  // records of the storage stream
  typedef enum int {
    RECORD_HALFWORD,
    RECORD_START,
    RECORD_LINE_END,
    RECORD_FRAME_END,
    RECORD_ABORT,
    RECORD_RESTART
  } record_kind_e;

  typedef struct {
    record_kind_e kind;
    logic [15:0] value;
    bit optional;
    real sync_time;
    real budget;
  } record_t;

  typedef enum int {
    ITEM_FIXED,
    ITEM_STAMP
  } item_kind_e;

  typedef struct {
    item_kind_e kind;
    logic [15:0] value;
    int part;
    real sync_time;
    real budget;
  } item_t;

  typedef struct {
    bit direction;
    logic [1:0] kind;
    logic [7:0] data;
    bit acknowledge;
    real end_time;
    bit optional;
  } event_t;

  // one lane's stream between two resets
  class Epoch;
    record_t records[$];
    item_t pending[$];
    int position;
    logic [63:0] stamp;
    int beats;
    int halfwords;

    // overflow: the halfword range in which the cut must fall, and the frames it discards
    bit cut_armed;
    int cut_low;
    int cut_high;
    real cut_release;
    bit dropping;
    int cuts;
    int dropped_starts;
    int dropped_aborts;
    int refused_starts;
    real ambiguous_start;

    function new();
      position = 0;
      stamp = '0;
      beats = 0;
      halfwords = 0;
      cut_armed = 1'b0;
      cut_low = 0;
      cut_high = 0;
      cut_release = 0.0;
      dropping = 1'b0;
      cuts = 0;
      dropped_starts = 0;
      dropped_aborts = 0;
      refused_starts = 0;
      ambiguous_start = -1.0;
    endfunction

    function Epoch copy();
      Epoch other = new();
      other.records = records;
      other.pending = pending;
      other.position = position;
      other.stamp = stamp;
      other.beats = beats;
      other.halfwords = halfwords;
      other.cut_armed = cut_armed;
      other.cut_low = cut_low;
      other.cut_high = cut_high;
      other.cut_release = cut_release;
      other.dropping = dropping;
      other.cuts = cuts;
      other.dropped_starts = dropped_starts;
      other.dropped_aborts = dropped_aborts;
      other.refused_starts = refused_starts;
      other.ambiguous_start = ambiguous_start;
      return other;
    endfunction
  endclass

  function automatic logic [19:0] encode_word(logic [15:0] payload, bit invert);
    logic [19:0] word;
    word[15:0] = invert ? ~payload : payload;
    word[17] = invert;
    word[16] = ^{word[17], word[15:0]};
    word[18] = 1'b0;
    word[19] = 1'b1;
    return word;
  endfunction

  function automatic bit word_matches(logic [19:0] word);
    return word[19] && !word[18] && !(^word[17:0]);
  endfunction

  function automatic bit is_reserved(logic [15:0] payload);
    return payload[15:3] == 13'h1FE0;
  endfunction

  function automatic logic [15:0] word_payload(logic [19:0] word);
    return word[17] ? ~word[15:0] : word[15:0];
  endfunction

  // the inverse of an odd number modulo 2^64
  function automatic logic [63:0] odd_inverse(logic [63:0] value);
    logic [63:0] inverse = value;
    for (int i = 0; i < 6; i++) begin
      inverse = inverse * (64'd2 - value * inverse);
    end
    return inverse;
  endfunction

endpackage
