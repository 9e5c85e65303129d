package ctap_pkg;

  // lanes and link words
  localparam int LANES = 4;
  localparam int RAW_BITS = 20;
  localparam int PAYLOAD_BITS = 16;

  // lane FIFO depth, 8, 16 or 32
  localparam int FIFO_DEPTH = 32;

  // reserved payload codes
  localparam logic [15:0] CODE_PAD = 16'hFF00;
  localparam logic [15:0] CODE_FRAME_START = 16'hFF01;
  localparam logic [15:0] CODE_FRAME_END = 16'hFF02;
  localparam logic [15:0] CODE_LINE_START = 16'hFF03;
  localparam logic [15:0] CODE_LINE_END = 16'hFF04;
  localparam logic [15:0] CODE_ABORT = 16'hFF05;
  localparam logic [15:0] CODE_SUBSTITUTE = 16'hFEFF;
  localparam logic [12:0] RESERVED_PREFIX = 13'h1FE0;

  // lane FIFO entry kinds
  typedef enum logic [2:0] {
    KIND_DATA = 3'd0,
    KIND_DATA_ERROR = 3'd1,
    KIND_FRAME_START = 3'd2,
    KIND_FRAME_END = 3'd3,
    KIND_LINE_START = 3'd4,
    KIND_LINE_END = 3'd5,
    KIND_LOCK_LOSS = 3'd6
  } entry_kind_t;

  localparam int ENTRY_BITS = 3 + PAYLOAD_BITS;

  // banks
  localparam int BANK_ROWS = 512;
  localparam int ROW_BITS = 9;
  localparam int WORD_POINTER_BITS = 11;
  localparam int BEAT_BITS = 128;
  localparam int BEAT_ENTRIES = 3;

  // back-channel events
  typedef enum logic [1:0] {
    EVENT_START = 2'd0,
    EVENT_ADDRESS = 2'd1,
    EVENT_DATA = 2'd2,
    EVENT_STOP = 2'd3
  } event_type_t;

  localparam int EVENT_BITS = 14;
  localparam int LOG_ENTRIES = 16;

  // register map, word addresses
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

  localparam logic [31:0] ID_VALUE = 32'h4354_4150;

  // reset values
  localparam logic [3:0] MATCH_COUNT_RESET = 4'd4;
  localparam logic [3:0] MISS_COUNT_RESET = 4'd2;
  localparam logic [15:0] CLOCK_TIMEOUT_RESET = 16'd256;
  localparam logic [15:0] BC_STEP_RESET = 16'd1589;
  localparam logic [3:0] BC_PROPORTIONAL_RESET = 4'd2;
  localparam logic [3:0] BC_INTEGRAL_RESET = 4'd4;

endpackage
