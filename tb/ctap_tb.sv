module ctap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ctap_tb_pkg::*;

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
  logic         scan_mode = 1'b0;
  logic [3:0]   lane_clk = '0;
  logic [19:0]  lane_raw [4] = '{default: '0};
  logic [3:0]   bc_line = '1;
  logic         st_valid;
  logic         st_ready = 1'b0;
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
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .lane0_clk(lane_clk[0]),
    .lane0_data(lane_raw[0]),
    .lane0_bc(bc_line[0]),
    .lane1_clk(lane_clk[1]),
    .lane1_data(lane_raw[1]),
    .lane1_bc(bc_line[1]),
    .lane2_clk(lane_clk[2]),
    .lane2_data(lane_raw[2]),
    .lane2_bc(bc_line[2]),
    .lane3_clk(lane_clk[3]),
    .lane3_data(lane_raw[3]),
    .lane3_bc(bc_line[3]),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_lane(st_lane),
    .st_restart(st_restart)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 12.121;
  real lane_period [4] = '{default: 12.5};
  real lane_phase [4] = '{default: 0.0};
  bit setup_done = 1'b0;
  real watchdog_ns = 400000.0;

  // results
  int errors = 0;
  real worst_stamp_pct = 0.0;
  int stamps_checked = 0;
  int beats_checked = 0;
  int events_checked = 0;
  longint rate_cycles = 0;
  longint rate_beats = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (errors == 30) begin
      $display("stopping after %0d errors", errors);
      if (stamps_checked > 0) $display("FIGURE stamp_latency_pct %0.2f", worst_stamp_pct);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // time bus, a new value at every core edge
  logic [63:0] time_base = '0;
  logic [63:0] time_step = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] time_inverse = '0;
  real edge_time [$];

  function automatic logic [63:0] time_value(longint unsigned index);
    return time_base + time_step * index;
  endfunction

  function automatic bit stamp_edge_time(logic [63:0] stamp, output real when);
    logic [63:0] index;
    when = 0.0;
    if ($isunknown(stamp)) return 1'b0;
    index = (stamp - time_base) * time_inverse;
    if (index >= 64'(edge_time.size())) return 1'b0;
    when = edge_time[index];
    return 1'b1;
  endfunction

  function automatic int cycle_now();
    return edge_time.size() - 1;
  endfunction

  // clocks
  initial begin : core_clock
    int high_ps;
    int low_ps;
    wait (setup_done);
    high_ps = int'(core_period * 1000.0) / 2;
    low_ps = int'(core_period * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    edge_time.push_back($realtime);
  end

  bit lane_clock_on [4] = '{default: 1'b1};
  bit lane_clock_idle [4] = '{default: 1'b0};
  real lane_last_rise [4] = '{default: 0.0};
  int lane_edges [4] = '{default: 0};
  real lane_clock_change [4] = '{default: 0.0};
  real lane_clock_started [4] = '{default: 0.0};

  for (genvar g = 0; g < 4; g++) begin : lane_clocks
    initial begin
      wait (setup_done);
      #(lane_phase[g]);
      forever begin
        if (!lane_clock_on[g]) begin
          lane_clock_idle[g] = 1'b1;
          wait (lane_clock_on[g]);
          lane_clock_idle[g] = 1'b0;
        end
        lane_clk[g] = 1'b1;
        lane_rise(g);
        #(lane_period[g] / 2.0);
        lane_clk[g] = 1'b0;
        serialize(g);
        #(lane_period[g] / 2.0);
      end
    end
  end

  // camera side of each lane
  logic [19:0] lane_words [4][$];
  bit lane_word_tag [4][$];
  logic [63:0] lane_bits [4] = '{default: '0};
  int lane_bit_count [4] = '{default: 0};
  int lane_zero_bits [4] = '{default: 0};
  bit lane_link_on [4] = '{default: 1'b0};
  bit lane_idle_filler [4] = '{default: 1'b0};
  logic [19:0] lane_idle_word [4] = '{default: '0};
  int lane_tag_position [4] = '{default: -1};
  bit lane_tag_driven [4] = '{default: 1'b0};
  bit lane_tag_seen [4] = '{default: 1'b0};
  int lane_tag_cycle [4] = '{default: 0};
  int lane_link_offset [4] = '{default: 0};

  function automatic logic [15:0] random_payload();
    logic [15:0] payload = 16'($urandom);
    if (is_reserved(payload)) payload[8] = ~payload[8];
    return payload;
  endfunction

  function automatic logic [19:0] random_word(logic [15:0] payload);
    return encode_word(payload, 1'($urandom));
  endfunction

  function automatic logic [19:0] filler_word(int lane);
    if (lane_idle_filler[lane]) return lane_idle_word[lane];
    return random_word(random_payload());
  endfunction

  function automatic void push_word(int lane, logic [19:0] word, bit tag = 1'b0);
    if (!lane_link_on[lane]) return;
    lane_words[lane].push_back(word);
    lane_word_tag[lane].push_back(tag);
  endfunction

  function automatic void push_filler(int lane, int count);
    repeat (count) push_word(lane, filler_word(lane));
  endfunction

  // raw words change at the falling edge, half a period from the capture edge
  function automatic void serialize(int lane);
    while (lane_bit_count[lane] < 20) begin
      logic [19:0] word;
      bit tag;
      if (lane_zero_bits[lane] > 0) begin
        lane_bit_count[lane] += lane_zero_bits[lane];
        lane_zero_bits[lane] = 0;
        continue;
      end
      tag = 1'b0;
      if (lane_words[lane].size() > 0) begin
        word = lane_words[lane].pop_front();
        tag = lane_word_tag[lane].pop_front();
      end else if (lane_link_on[lane]) begin
        word = filler_word(lane);
      end else begin
        word = '0;
      end
      if (tag) lane_tag_position[lane] = lane_bit_count[lane] + 19;
      lane_bits[lane] |= 64'(word) << lane_bit_count[lane];
      lane_bit_count[lane] += 20;
    end
    lane_raw[lane] = lane_bits[lane][19:0];
    lane_bits[lane] >>= 20;
    lane_bit_count[lane] -= 20;
    if (lane_tag_position[lane] >= 0) begin
      if (lane_tag_position[lane] < 20) lane_tag_driven[lane] = 1'b1;
      lane_tag_position[lane] -= 20;
      if (lane_tag_position[lane] < 0) lane_tag_position[lane] = -1;
    end
  endfunction

  // aligner model
  logic [19:0] model_previous [4] = '{default: '0};
  int model_counts [4][20];
  bit model_locked [4] = '{default: 1'b0};
  int model_offset [4] = '{default: 0};
  int model_misses [4] = '{default: 0};
  real model_lock_change [4] = '{default: 0.0};
  int model_match [4] = '{default: 4};
  int model_miss [4] = '{default: 2};
  bit lock_at_tag [4] = '{default: 1'b0};

  // resets
  bit core_reset_active = 1'b0;
  int core_quiet_until = 0;
  bit hold_check_skip = 1'b0;
  logic [3:0] control_model = '0;
  bit lane_side_reset [4] = '{default: 1'b1};
  int lane_release_edges [4] = '{default: -1};
  int lane_clear_edge [4] = '{default: 0};
  int release_start_edge [4] = '{default: 0};
  real lane_reset_change [4] = '{default: 0.0};

  // packer model and stream checker
  Epoch epochs [4][$];
  int check_epoch [4] = '{default: -1};
  int held_at_reset [4] = '{default: 0};
  bit lane_broken [4] = '{default: 1'b0};
  bit model_frame_open [4] = '{default: 1'b0};
  bit model_line_open [4] = '{default: 1'b0};
  int model_position [4] = '{default: 0};
  longint model_halfwords [4] = '{default: 0};
  real written_time [4][$];
  longint written_count [4][$];
  longint written_halfwords [4] = '{default: 0};
  longint accepted_beats [4] = '{default: 0};

  // counters
  int model_word_errors [4] = '{default: 0};
  real word_errors_settle [4] = '{default: 0.0};
  int model_aborts [4] = '{default: 0};
  real abort_causes [4][$];
  real aborts_settle [4] = '{default: 0.0};
  int aborts_before [4] = '{default: 0};
  real aborts_early [4] = '{default: -1.0};
  int model_frame_errors [4] = '{default: 0};
  real frame_errors_settle [4] = '{default: 0.0};

  // registers
  logic [15:0] clock_timeout_model = CLOCK_TIMEOUT_RESET;
  logic [23:0] bc_config_model = BC_CONFIG_RESET;
  logic [7:0] lane_config_model [4] = '{default: LANE_CONFIG_RESET};

  // back channel and event log
  event_t expected_events [4][$];
  int log_model_count = 0;
  bit log_count_known = 1'b1;
  int log_model_dropped = 0;
  real last_event_end = -1000.0;
  bit bc_busy [4] = '{default: 1'b0};
  real bc_error [4] = '{default: 0.0};
  bit test_mode = 1'b0;
  int held_events [4] = '{default: 0};

  function automatic real lane_settle(int lane);
    return 6.0 * lane_period[lane] + 8.0 * core_period;
  endfunction

  function automatic void aligner_clear(int lane);
    for (int o = 0; o < 20; o++) model_counts[lane][o] = 0;
    if (model_locked[lane]) model_lock_change[lane] = $realtime;
    model_locked[lane] = 1'b0;
    model_misses[lane] = 0;
  endfunction

  function automatic void set_lane_config(int lane, logic [7:0] value);
    lane_config_model[lane] = value;
    model_match[lane] = value[3:0];
    model_miss[lane] = value[7:4];
  endfunction

  function automatic void lane_rise(int lane);
    real now = $realtime;
    logic [19:0] raw = lane_raw[lane];
    bit tag_now = 1'b0;
    lane_last_rise[lane] = now;
    if (lane_tag_driven[lane]) begin
      lane_tag_driven[lane] = 1'b0;
      lane_tag_cycle[lane] = cycle_now();
      lane_tag_seen[lane] = 1'b1;
      tag_now = 1'b1;
    end
    lane_edges[lane]++;
    if (lane_side_reset[lane] && lane_release_edges[lane] >= 0) begin
      lane_release_edges[lane]++;

      // the first candidates end in the raw word of the release edge, with zeros before it
      if (lane_release_edges[lane] >= 3) begin
        lane_side_reset[lane] = 1'b0;
        lane_reset_change[lane] = now;
        aligner_clear(lane);
        model_previous[lane] = '0;
      end
    end
    if (!lane_side_reset[lane] && release_start_edge[lane] > 0 &&
        lane_edges[lane] == lane_clear_edge[lane] + release_start_edge[lane] - 1) begin
      release_words(lane);
      release_start_edge[lane] = 0;
    end
    if (!lane_side_reset[lane]) begin
      bit was_locked = model_locked[lane];
      aligner_step(lane, raw, now);
      if (tag_now && lock_at_tag[lane]) begin
        lock_at_tag[lane] = 1'b0;
        if (was_locked || !model_locked[lane])
          fail($sformatf("bench: lane %0d model did not lock exactly at the word after the idle run", lane));
      end
    end
    model_previous[lane] = raw;
  endfunction

  // with one whole link word at bit 0 of every raw word and a zero payload before it, the frame start falls on
  // the lane edge after this one, followed by six zero payloads, six payloads and a frame end, unless a test has
  // queued words of its own
  logic [19:0] release_queue [4][$];

  function automatic void release_words(int lane);
    logic [19:0] blank = encode_word(16'h0000, 1'b0);
    if (release_queue[lane].size() > 0) begin
      foreach (release_queue[lane][i]) push_word(lane, release_queue[lane][i]);
      release_queue[lane].delete();
      return;
    end
    push_word(lane, encode_word(CODE_FRAME_START, 1'b0));
    repeat (6) push_word(lane, blank);
    repeat (6) push_word(lane, encode_word(16'h1234, 1'b0));
    push_word(lane, encode_word(CODE_FRAME_END, 1'b0));
  endfunction

  // each offset tests its newest whole candidate, so every candidate ends in the raw word just
  // captured, and offset 0 is that raw word itself
  function automatic logic [19:0] candidate(int lane, logic [19:0] raw, int offset);
    logic [39:0] window = {raw, model_previous[lane]};
    return (offset == 0) ? raw : window[offset+:20];
  endfunction

  function automatic void aligner_step(int lane, logic [19:0] raw, real now);
    bit match [20];
    for (int o = 0; o < 20; o++) match[o] = word_matches(candidate(lane, raw, o));

    // search, locking only while no other offset matches the same word
    if (!model_locked[lane]) begin
      int needed = (model_match[lane] == 0) ? 1 : model_match[lane];
      int matching = 0;
      int which = 0;
      for (int o = 0; o < 20; o++) begin
        if (!match[o]) model_counts[lane][o] = 0;
        else if (model_counts[lane][o] < 15) model_counts[lane][o]++;
        if (match[o]) begin
          matching++;
          which = o;
        end
      end
      if (matching == 1 && model_counts[lane][which] >= needed) begin
        if (lane_link_on[lane] && which != lane_link_offset[lane])
          note($sformatf("lane %0d locks at offset %0d, the camera sends at %0d", lane, which, lane_link_offset[lane]));
        model_locked[lane] = 1'b1;
        model_offset[lane] = which;
        model_misses[lane] = 0;
        model_lock_change[lane] = now;
      end
      return;
    end

    // follow the locked offset
    begin
      int o = model_offset[lane];
      logic [19:0] word = candidate(lane, raw, o);
      real word_time = now;
      logic [15:0] payload = word_payload(word);
      if (match[o]) begin
        model_misses[lane] = 0;
      end else begin
        int limit = (model_miss[lane] == 0) ? 1 : model_miss[lane];
        model_misses[lane]++;
        if (model_misses[lane] >= limit) begin
          for (int k = 0; k < 20; k++) model_counts[lane][k] = 0;
          model_locked[lane] = 1'b0;
          model_lock_change[lane] = now;
          packer_entry(lane, ENTRY_LOCK_LOSS, 16'h0, word_time);
          return;
        end
      end
      if (!match[o] || (is_reserved(payload) && !(payload inside {[CODE_FRAME_START:CODE_LINE_END]}))) begin
        if (model_word_errors[lane] < 16'hFFFF) model_word_errors[lane]++;
        word_errors_settle[lane] = word_time + lane_settle(lane);
        packer_entry(lane, ENTRY_ERROR, is_reserved(payload) ? CODE_SUBSTITUTE : payload, word_time);
      end else if (payload == CODE_FRAME_START) begin
        packer_entry(lane, ENTRY_FRAME_START, payload, word_time);
      end else if (payload == CODE_FRAME_END) begin
        packer_entry(lane, ENTRY_FRAME_END, payload, word_time);
      end else if (payload == CODE_LINE_START) begin
        packer_entry(lane, ENTRY_LINE_START, payload, word_time);
      end else if (payload == CODE_LINE_END) begin
        packer_entry(lane, ENTRY_LINE_END, payload, word_time);
      end else begin
        packer_entry(lane, ENTRY_DATA, payload, word_time);
      end
    end
  endfunction

  // packer model
  function automatic void add_record(int lane, record_kind_e kind, logic [15:0] value, real when);
    record_t record;
    int position = model_position[lane];
    int count;
    record.kind = kind;
    record.value = value;
    record.optional = 1'b0;
    record.sync_time = when;
    record.budget = 5.0 * lane_period[lane] + 5.0 * core_period;
    epochs[lane][$].records.push_back(record);
    case (kind)
      RECORD_START: count = 5 + ((position % 2 == 0) ? 1 : 0);
      RECORD_FRAME_END, RECORD_ABORT: count = 1 + (8 - (position + 1) % 8) % 8;
      default: count = 1;
    endcase
    model_position[lane] = (position + count) % 8;
    model_halfwords[lane] += count;
    written_time[lane].push_back(when + 5.0 * lane_period[lane] + 10.0 * core_period);
    written_count[lane].push_back(model_halfwords[lane]);
  endfunction

  function automatic void add_abort(int lane, record_kind_e kind, real cause, real settle);
    add_record(lane, kind, CODE_ABORT, cause);
    abort_causes[lane].push_back(cause);
    if (model_aborts[lane] < 255) model_aborts[lane]++;
    aborts_settle[lane] = settle;
    model_frame_open[lane] = 1'b0;
    model_line_open[lane] = 1'b0;
  endfunction

  // a frame start whose code word finds no room opens no frame. Inside a frame its abort code still fits where it
  // completes a held word, and otherwise waits for room as an abort of its own.
  int refuse_start [4] = '{default: 0};

  function automatic void refuse(int lane, real when);
    epochs[lane][$].refused_starts++;
    if (model_frame_open[lane])
      add_abort(lane, (model_position[lane] % 2 == 1) ? RECORD_RESTART : RECORD_ABORT, when,
                when + lane_settle(lane) + 4.0 * core_period);
    model_frame_open[lane] = 1'b0;
    model_line_open[lane] = 1'b0;
  endfunction

  function automatic void packer_entry(int lane, entry_kind_e kind, logic [15:0] value, real when);
    if (kind == ENTRY_FRAME_START && refuse_start[lane] > 0) begin
      refuse_start[lane]--;
      if (refuse_start[lane] == 0) begin
        refuse(lane, when);
        return;
      end
    end
    if (kind == ENTRY_FRAME_START) begin
      if (scan_on[lane]) scan_starts[lane].push_back(when);
      if (model_frame_open[lane]) add_abort(lane, RECORD_RESTART, when, when + lane_settle(lane) + 4.0 * core_period);
      add_record(lane, RECORD_START, CODE_FRAME_START, when);
      model_frame_open[lane] = 1'b1;
      model_line_open[lane] = 1'b0;
      return;
    end
    if (!model_frame_open[lane]) return;
    case (kind)
      ENTRY_LOCK_LOSS: add_abort(lane, RECORD_ABORT, when, when + lane_settle(lane) + 4.0 * core_period);
      ENTRY_FRAME_END: begin
        add_record(lane, RECORD_FRAME_END, CODE_FRAME_END, when);
        model_frame_open[lane] = 1'b0;
        model_line_open[lane] = 1'b0;
      end
      ENTRY_LINE_START: begin
        add_record(lane, RECORD_START, CODE_LINE_START, when);
        model_line_open[lane] = 1'b1;
      end
      ENTRY_LINE_END: begin
        if (model_line_open[lane]) add_record(lane, RECORD_LINE_END, CODE_LINE_END, when);
        model_line_open[lane] = 1'b0;
      end
      default: begin
        if (model_line_open[lane]) add_record(lane, RECORD_HALFWORD, value, when);
      end
    endcase
  endfunction

  // a stopped lane clock closes the open frame once the core side notices
  function automatic void clock_stop_abort(int lane, real stop_time);
    Epoch current;
    real taken = stop_time + (real'(clock_timeout_model) - 1.0) * core_period;
    if (!model_frame_open[lane]) return;
    current = epochs[lane][$];
    // words still inside the capture pipeline may land before or after the abort
    for (int i = current.records.size() - 1; i >= 0; i--) begin
      if (current.records[i].sync_time <= stop_time - 6.0 * lane_period[lane]) break;
      if (current.records[i].kind != RECORD_HALFWORD) begin
        fail($sformatf("bench: lane %0d clock stopped too close to a sync word", lane));
        break;
      end
      current.records[i].optional = 1'b1;
    end
    // the clock is taken as stopped no earlier than the timeout after its last edge
    aborts_before[lane] = model_aborts[lane];
    aborts_early[lane] = taken - 2.0 * core_period;
    add_abort(lane, RECORD_ABORT, taken,
              stop_time + (real'(clock_timeout_model) + 12.0) * core_period + 2.0 * lane_period[lane]);
  endfunction

  function automatic void lane_reset_assert(int lane, bit from_core);
    real now = $realtime;
    Epoch fresh = new();
    epochs[lane].push_back(fresh);
    // beats that the drain holds at this edge may still leave, unless a core reset withdraws them
    held_at_reset[lane] = from_core ? 0 : 2;
    if (!lane_side_reset[lane]) lane_reset_change[lane] = now;
    lane_side_reset[lane] = 1'b1;
    lane_release_edges[lane] = -1;
    aligner_clear(lane);
    model_frame_open[lane] = 1'b0;
    model_line_open[lane] = 1'b0;
    model_position[lane] = 0;
    model_halfwords[lane] = 0;
    written_time[lane].delete();
    written_count[lane].delete();
    written_halfwords[lane] = 0;
    accepted_beats[lane] = 0;
    model_word_errors[lane] = 0;
    model_aborts[lane] = 0;
    abort_causes[lane].delete();
    model_frame_errors[lane] = 0;
    word_errors_settle[lane] = now + 4.0 * core_period;
    aborts_settle[lane] = now + 4.0 * core_period;
    aborts_early[lane] = -1.0;
    frame_errors_settle[lane] = now + 4.0 * core_period;
    if (bc_busy[lane]) log_count_known = 1'b0;
    for (int i = 0; i < expected_events[lane].size(); i++) begin
      if (expected_events[lane][i].end_time > now - 40.0 * core_period) begin
        expected_events[lane][i].optional = 1'b1;
        log_count_known = 1'b0;
      end
    end
  endfunction

  function automatic void lane_reset_clear(int lane);
    if (core_reset_active || control_model[lane]) return;
    lane_release_edges[lane] = 0;
    lane_clear_edge[lane] = lane_edges[lane];
  endfunction

  function automatic void core_reset_assert();
    core_reset_active = 1'b1;
    hold_check_skip = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_reset_assert(lane, 1'b1);
      set_lane_config(lane, LANE_CONFIG_RESET);
      expected_events[lane].delete();
    end
    control_model = '0;
    clock_timeout_model = CLOCK_TIMEOUT_RESET;
    bc_config_model = BC_CONFIG_RESET;
    log_model_count = 0;
    log_model_dropped = 0;
    log_count_known = 1'b1;
    for (int lane = 0; lane < 4; lane++) if (bc_busy[lane]) log_count_known = 1'b0;
  endfunction

  function automatic void core_reset_release();
    core_reset_active = 1'b0;
    for (int lane = 0; lane < 4; lane++) lane_reset_clear(lane);
    core_quiet_until = edge_time.size() + 2;
  endfunction

  // halfword expectations from records, expanded at the checker's own position
  function automatic void push_item(Epoch e, item_kind_e kind, logic [15:0] value, int part, record_t record);
    item_t item;
    item.kind = kind;
    item.value = value;
    item.part = part;
    item.sync_time = record.sync_time;
    item.budget = record.budget;
    e.pending.push_back(item);
  endfunction

  function automatic void expand(Epoch e, record_t record);
    int position = e.position;
    int count = 0;
    case (record.kind)
      RECORD_HALFWORD, RECORD_RESTART: push_item(e, ITEM_FIXED, record.value, 0, record);
      RECORD_LINE_END: push_item(e, ITEM_FIXED, CODE_LINE_END, 0, record);
      RECORD_FRAME_END, RECORD_ABORT: begin
        push_item(e, ITEM_FIXED, record.value, 0, record);
        count = 1;
        while ((position + count) % 8 != 0) begin
          push_item(e, ITEM_FIXED, CODE_PAD, 0, record);
          count++;
        end
      end
      default: begin
        push_item(e, ITEM_FIXED, record.value, 0, record);
        if (position % 2 == 0) push_item(e, ITEM_FIXED, CODE_PAD, 0, record);
        for (int part = 0; part < 4; part++) push_item(e, ITEM_STAMP, 16'h0, part, record);
      end
    endcase
  endfunction

  // a stamp from the wrong edge is reported, and the stream stays in step
  string beat_context = "";
  bit lenient_stamps = 1'b0;

  function automatic string stamp_error(string message, bit commit);
    if (!commit) return message;
    fail($sformatf("%s: %s", beat_context, message));
    return "";
  endfunction

  function automatic string check_stamp(logic [63:0] stamp, item_t item, real now, bit commit);
    real when;
    if (!stamp_edge_time(stamp, when)) return $sformatf("stamp %h was never on time_bus", stamp);
    if (when <= item.sync_time)
      return stamp_error($sformatf("stamp of edge %0.3f ns precedes its sync word at %0.3f ns", when,
                                   item.sync_time), commit);
    if (commit) begin
      real percent = 100.0 * (when - item.sync_time) / item.budget;
      if (percent > worst_stamp_pct) worst_stamp_pct = percent;
      stamps_checked++;
    end
    if (when - item.sync_time > item.budget + 0.001 && !lenient_stamps)
      return stamp_error($sformatf("stamp latency %0.3f ns (sync word at %0.3f ns) over the budget of %0.3f ns",
                                   when - item.sync_time, item.sync_time, item.budget), commit);
    return "";
  endfunction

  // after an overflow the rest of the frame is dropped, and so is every frame that starts before the
  // abort record finds room, which happens shortly after st_ready returns
  localparam real DISCARD_BEFORE_NS = 1000.0;
  localparam real KEEP_AFTER_NS = 2000.0;

  function automatic void skip_dropped(Epoch e);
    while (e.dropping && e.records.size() > 0) begin
      record_t record = e.records[0];
      if (record.kind == RECORD_START && record.value == CODE_FRAME_START) begin
        if (record.sync_time >= e.cut_release - DISCARD_BEFORE_NS) begin
          if (record.sync_time < e.cut_release + KEEP_AFTER_NS) e.ambiguous_start = record.sync_time;
          e.dropping = 1'b0;
          return;
        end
        e.dropped_starts++;
      end
      if (record.kind == RECORD_ABORT || record.kind == RECORD_RESTART) e.dropped_aborts++;
      void'(e.records.pop_front());
    end
  endfunction

  // the word that found no room is replaced by the abort record
  function automatic void overflow_cut(Epoch e, real cause);
    record_t record;
    note($sformatf("%s: overflow abort after %0d words held", beat_context,
                   (e.halfwords - e.cut_low) / 2 + 1036));
    e.pending.delete();
    e.cut_armed = 1'b0;
    e.dropping = 1'b1;
    e.cuts++;
    record.kind = RECORD_ABORT;
    record.value = CODE_ABORT;
    record.optional = 1'b0;
    record.sync_time = cause;
    record.budget = 0.0;
    expand(e, record);
  endfunction

  function automatic string check_halfword(Epoch e, logic [15:0] halfword, real now, bit commit);
    item_t item;
    while (e.pending.size() == 0) begin
      record_t record;
      skip_dropped(e);
      if (e.ambiguous_start >= 0.0) begin
        real when = e.ambiguous_start;
        e.ambiguous_start = -1.0;
        if (commit) fail($sformatf("bench: frame start at %0.3f ns too close to the end of the stall at %0.3f ns",
                                   when, e.cut_release));
      end
      if (e.records.size() == 0) return $sformatf("halfword %h beyond the expected stream", halfword);
      record = e.records[0];
      if (record.kind == RECORD_HALFWORD && record.optional) begin
        if (halfword === record.value) begin
          void'(e.records.pop_front());
          e.position = (e.position + 1) % 8;
          e.halfwords++;
          return "";
        end
        while (e.records.size() > 0 && e.records[0].optional) void'(e.records.pop_front());
        continue;
      end
      void'(e.records.pop_front());
      expand(e, record);
    end
    if (e.cut_armed && halfword === CODE_ABORT && !(e.pending[0].kind == ITEM_FIXED && e.pending[0].value == CODE_ABORT)) begin
      if (e.pending[0].kind == ITEM_FIXED && e.pending[0].value == CODE_FRAME_START)
        return "abort record where a frame start found no room, which opens no frame";
      if (e.halfwords % 2 != 0 || e.halfwords < e.cut_low)
        return $sformatf("abort record at halfword %0d, inside a word or before %0d halfwords were held", e.halfwords,
                         e.cut_low);
      overflow_cut(e, e.pending[0].sync_time);
    end
    if (e.cut_armed && e.halfwords > e.cut_high)
      return $sformatf("no overflow by halfword %0d although the stall left room for %0d to %0d", e.halfwords,
                       e.cut_low, e.cut_high);
    item = e.pending.pop_front();
    e.position = (e.position + 1) % 8;
    e.halfwords++;
    if (item.kind == ITEM_FIXED) begin
      if (halfword !== item.value) return $sformatf("expected %h, got %h", item.value, halfword);
      return "";
    end
    e.stamp[16*item.part+:16] = halfword;
    if (item.part == 3) return check_stamp(e.stamp, item, now, commit);
    return "";
  endfunction

  function automatic string check_beat_in(Epoch e, logic [127:0] data, real now, bit commit);
    for (int i = 0; i < 8; i++) begin
      string message = check_halfword(e, data[16*i+:16], now, commit);
      if (message != "") return $sformatf("beat %0d halfword %0d (stream halfword %0d): %s",
                                          e.beats, i, e.halfwords - 1, message);
    end
    e.beats++;
    return "";
  endfunction

  function automatic void check_beat(int lane, logic [127:0] data, logic restart, real now);
    string message;
    if (lane_broken[lane]) return;
    if (restart === 1'b1) begin
      int chosen = -1;
      string first_message = "";

      // a late stamp is tried last, so that it is reported against its own stream
      for (int pass = 0; pass < 2 && chosen < 0; pass++) begin
        lenient_stamps = (pass == 1);
        for (int k = check_epoch[lane] + 1; k < epochs[lane].size(); k++) begin
          Epoch trial = epochs[lane][k].copy();
          if (trial.beats == 0) begin
            message = check_beat_in(trial, data, now, 1'b0);
            if (message == "") begin
              chosen = k;
              break;
            end
            if (first_message == "") first_message = message;
          end
        end
      end
      lenient_stamps = 1'b0;
      if (chosen < 0) begin
        fail($sformatf("lane %0d: beat with st_restart starts no stream begun by a reset (%s), data %h",
                       lane, first_message, data));
        lane_broken[lane] = 1'b1;
        return;
      end
      check_epoch[lane] = chosen;
    end else if (restart !== 1'b0) begin
      fail($sformatf("lane %0d: st_restart unknown", lane));
      lane_broken[lane] = 1'b1;
      return;
    end else begin
      if (check_epoch[lane] < 0) begin
        fail($sformatf("lane %0d: first beat after reset without st_restart", lane));
        lane_broken[lane] = 1'b1;
        return;
      end
      if (check_epoch[lane] < epochs[lane].size() - 1) begin
        if (held_at_reset[lane] <= 0) begin
          fail($sformatf("lane %0d: beat of the stream before a reset left after the beats the drain held at the reset",
                         lane));
          lane_broken[lane] = 1'b1;
          return;
        end
      end
    end
    begin
      Epoch earlier = epochs[lane][check_epoch[lane]].copy();
      beat_context = $sformatf("lane %0d stream %0d beat %0d", lane, check_epoch[lane], earlier.beats);
      message = check_beat_in(epochs[lane][check_epoch[lane]], data, now, 1'b1);
      if (message != "") begin
        fail($sformatf("lane %0d stream %0d: %s", lane, check_epoch[lane], message));
        describe_mismatch(earlier, data);
        lane_broken[lane] = 1'b1;
        return;
      end
    end
    beats_checked++;
  endfunction

  function automatic string record_text(record_t record);
    string kinds [6] = '{"halfword", "start", "line end", "frame end", "abort", "abort code before a frame start"};
    return $sformatf("%s %h%s from pins at %0.3f ns", kinds[int'(record.kind)], record.value,
                     record.optional ? " (optional)" : "", record.sync_time);
  endfunction

  // what the stream held around a mismatch, for the failure report
  function automatic void describe_mismatch(Epoch earlier, logic [127:0] data);
    real when;
    $display("  beat seen %h", data);
    for (int i = 0; i < 3; i++) begin
      logic [63:0] stamp = data[32*i+:64];
      if (stamp_edge_time(stamp, when)) $display("  words %0d and %0d hold the stamp of edge %0.3f ns", i, i + 1, when);
    end
    $display("  expected next, from halfword %0d of its beat:", earlier.position);
    for (int i = 0; i < earlier.pending.size() && i < 8; i++) begin
      $display("    pending %s %h", earlier.pending[i].kind == ITEM_FIXED ? "halfword" : "stamp part",
               earlier.pending[i].value);
    end
    for (int i = 0; i < earlier.records.size() && i < 12; i++) $display("    %s", record_text(earlier.records[i]));
  endfunction

  function automatic int remaining_halfwords(Epoch e);
    Epoch trial = e.copy();
    int count = trial.pending.size();
    int position = (trial.position + count) % 8;
    trial.pending.delete();
    while (trial.records.size() > 0) begin
      record_t record;
      skip_dropped(trial);
      if (trial.records.size() == 0) break;
      record = trial.records.pop_front();
      trial.position = position;
      expand(trial, record);
      count += trial.pending.size();
      position = (position + trial.pending.size()) % 8;
      trial.pending.delete();
    end
    return count;
  endfunction

  // a second reading of a lane's stream that needs only the sync codes and time_bus, so that a lost word or a
  // late stamp is reported as such even where the records around it are wrong
  bit scan_on [4] = '{default: 1'b0};
  logic [15:0] scan_halfwords [4][$];
  real scan_starts [4][$];
  logic [15:0] scan_payloads [4][$];
  int scan_lines [4][$];

  function automatic void scan_begin(int lane);
    scan_on[lane] = 1'b1;
    scan_halfwords[lane].delete();
    scan_starts[lane].delete();
    scan_payloads[lane].delete();
    scan_lines[lane].delete();
  endfunction

  // a stamped record at a halfword: its code, a pad if the code sits in a low half, and a stamp from time_bus
  function automatic bit scan_stamped(int lane, int at, output int after, output real when);
    logic [63:0] stamp;
    int first = at + 1;
    when = 0.0;
    after = first;
    if (at % 2 == 0 && first < scan_halfwords[lane].size() && scan_halfwords[lane][first] === CODE_PAD) first++;
    if (first + 3 >= scan_halfwords[lane].size()) return 1'b0;
    for (int part = 0; part < 4; part++) stamp[16*part+:16] = scan_halfwords[lane][first+part];
    if (!stamp_edge_time(stamp, when)) return 1'b0;
    after = first + 4;
    return 1'b1;
  endfunction

  // the line that a frame end closes at once holds every payload word sent for it, in order
  function automatic void scan_lines_check(int lane);
    int line = 0;
    int first = 0;
    int wrong = 0;
    for (int i = 1; i < scan_halfwords[lane].size() && line < scan_lines[lane].size(); i++) begin
      int length = scan_lines[lane][line];
      int begins = -1;
      int stored;
      int differs;
      if (scan_halfwords[lane][i-1] !== CODE_LINE_END || scan_halfwords[lane][i] !== CODE_FRAME_END) continue;
      for (int j = i - 2; j >= 0 && begins < 0; j--) begin
        int after;
        real when;
        if (scan_halfwords[lane][j] === CODE_LINE_START && scan_stamped(lane, j, after, when)) begins = after;
      end
      stored = i - 1 - begins;
      differs = -1;
      for (int k = 0; k < length && differs < 0; k++) begin
        if (begins < 0 || k >= stored || scan_halfwords[lane][begins+k] !== scan_payloads[lane][first+k]) differs = k;
      end
      if (differs >= 0 || stored != length) begin
        if (wrong == 0)
          fail($sformatf("lane %0d: line %0d holds %0d payload words of %0d sent, %s %0d (%h)", lane, line,
                         (begins < 0) ? 0 : stored, length, "the first difference at word", differs,
                         (differs < 0) ? 16'hxxxx : scan_payloads[lane][first+differs]));
        wrong++;
      end
      first += length;
      line++;
    end
    if (wrong > 1) fail($sformatf("lane %0d: %0d of %0d lines differ", lane, wrong, line));
    if (line != scan_lines[lane].size())
      fail($sformatf("lane %0d: %0d lines closed by a frame end, %0d sent", lane, line, scan_lines[lane].size()));
  endfunction

  // frame start records, each with a stamp from time_bus, in the order of their frame starts, and an abort code
  // for each but the first, whether or not an abort carries a stamp
  function automatic void scan_starts_check(int lane);
    int starts = 0;
    int aborts = 0;
    bit late = 1'b0;
    real budget = 5.0 * lane_period[lane] + 5.0 * core_period;
    int i = 0;
    while (i < scan_halfwords[lane].size()) begin
      logic [15:0] code = scan_halfwords[lane][i];
      int after;
      real when;
      bit stamped;
      if (code !== CODE_FRAME_START && code !== CODE_ABORT) begin
        i++;
        continue;
      end
      stamped = scan_stamped(lane, i, after, when);
      if (code === CODE_ABORT) aborts++;
      if (code === CODE_FRAME_START && !stamped) fail($sformatf("lane %0d: frame start code without a stamp", lane));
      if (code === CODE_FRAME_START && stamped && starts < scan_starts[lane].size()) begin
        real latency = when - scan_starts[lane][starts];
        if (!late && (latency > budget + 0.001 || latency <= 0.0)) begin
          late = 1'b1;
          fail($sformatf("lane %0d: stamp of frame start %0d %0.3f ns after its sync word, %0.2f core cycles %s",
                         lane, starts, latency, (latency - budget) / core_period, "past the bound"));
        end
      end
      if (code === CODE_FRAME_START && stamped) starts++;
      i = stamped ? after : i + 1;
    end
    if (starts != scan_starts[lane].size() || aborts != starts - 1)
      fail($sformatf("lane %0d: %0d frame start records and %0d abort codes for %0d frame starts", lane, starts, aborts,
                     scan_starts[lane].size()));
  endfunction

  // storage link monitor, register port monitor, time bus and st_ready drive
  real trace_from = -1.0;
  real trace_to = -1.0;
  bit monitor_on = 1'b0;
  bit ready_level = 1'b0;
  int ack_cycles [$];
  bit previous_valid = 1'b0;
  bit previous_taken = 1'b0;
  logic [127:0] previous_data = '0;
  logic [1:0] previous_lane = '0;
  logic previous_restart = 1'b0;
  bit rate_on = 1'b0;
  longint most_held_words = 0;

  always @(negedge core_clk) begin
    automatic int cycle = cycle_now();
    automatic real now = $realtime;
    automatic bit taken = 1'b0;

    // the beat on st_data moves at the next rising edge if the st_ready driven now is 1
    st_ready = ready_level;
    if (monitor_on) begin
      automatic bit ack_due = (ack_cycles.size() > 0 && ack_cycles[0] == cycle);
      if (scan_out !== 8'h00) fail($sformatf("scan_out %h with scan_en low", scan_out));
      if (!core_rst_n || cycle < core_quiet_until) begin
        if (st_valid !== 1'b0) fail("st_valid while the core side is in reset");
        if (reg_ack !== 1'b0) fail("reg_ack while the core side is in reset");
      end

      // register port
      if (reg_ack !== ack_due) begin
        fail($sformatf("reg_ack is %b in cycle %0d, expected %b", reg_ack, cycle, ack_due));
      end
      while (ack_cycles.size() > 0 && ack_cycles[0] <= cycle) void'(ack_cycles.pop_front());
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));

      // storage link
      if (now >= trace_from && now <= trace_to)
        $display("TRACE %0.3f c%0d v%b r%b lane%0d rs%b d%h ack%b", now, cycle, st_valid, st_ready, st_lane, st_restart, st_data, reg_ack);
      if ($isunknown(st_valid)) fail("st_valid unknown");
      if (previous_valid && !previous_taken && !hold_check_skip) begin
        if (st_valid !== 1'b1 || st_data !== previous_data || st_lane !== previous_lane ||
            st_restart !== previous_restart) begin
          fail("st_valid withdrawn or beat changed before it was transferred");
        end
      end
      hold_check_skip = 1'b0;
      taken = (st_valid === 1'b1) && ready_level;
      if (taken) begin
        if ($isunknown(st_lane)) begin
          fail("st_lane unknown");
        end else begin
          accepted_beats[st_lane]++;
          if (scan_on[st_lane]) for (int i = 0; i < 8; i++) scan_halfwords[st_lane].push_back(st_data[16*i+:16]);
          check_beat(st_lane, st_data, st_restart, now);
        end
      end

      // the output register and skid buffer leave in order, so the beats they held at a lane reset are the next two
      // transfers of any lane. Once st_valid is low both are empty, and every later beat was taken after the reset.
      for (int lane = 0; lane < 4; lane++) begin
        if (st_valid !== 1'b1) held_at_reset[lane] = 0;
        else if (taken && held_at_reset[lane] > 0) held_at_reset[lane]--;
      end

      // beats each lane holds, from what it has surely written
      for (int lane = 0; lane < 4; lane++) begin
        while (written_time[lane].size() > 0 && written_time[lane][0] <= now) begin
          written_halfwords[lane] = written_count[lane].pop_front();
          void'(written_time[lane].pop_front());
        end
        if (written_halfwords[lane] / 2 - 4 * accepted_beats[lane] > most_held_words)
          most_held_words = written_halfwords[lane] / 2 - 4 * accepted_beats[lane];
      end
      if (rate_on) begin
        automatic int backlogged = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (written_halfwords[lane] / 8 - (accepted_beats[lane] - ((taken && st_lane == lane) ? 1 : 0)) >= 4)
            backlogged++;
        end
        if (ready_level && backlogged >= 2) begin
          rate_cycles++;
          if (taken) rate_beats++;
        end
      end
      previous_valid = (st_valid === 1'b1);
      previous_taken = taken;
      previous_data = st_data;
      previous_lane = st_lane;
      previous_restart = st_restart;
    end
    time_bus = time_value(longint'(edge_time.size()));
  end

  // register port master
  real reg_done_time = -1.0;
  int reg_accesses = 0;

  // processes get the port in the order in which they asked
  int port_ticket = 0;
  int port_serving = 0;

  task automatic take_port();
    int ticket = port_ticket;
    port_ticket++;
    while (port_serving != ticket) @(negedge core_clk);
  endtask

  function automatic void give_port();
    port_serving++;
  endfunction

  // one process drives the port, so that the access sequence and its checks are elaborated once
  bit access_posted = 1'b0;
  bit access_done = 1'b0;
  bit access_write = 1'b0;
  logic [7:0] access_address = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata = '0;
  int access_gap = 0;

  task automatic reg_cycle(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, input int gap = 0);
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_gap = gap;
    access_posted = 1'b1;
    wait (access_done);
    access_done = 1'b0;
    rdata = access_rdata;
  endtask

  // requests are raised at a falling edge, so the next rising edge first samples them, and held
  // through the acknowledge cycle
  initial begin : register_master
    forever begin
      logic [31:0] expect_value;
      logic [31:0] expect_care;
      wait (access_posted);
      access_posted = 1'b0;
      if ($realtime != reg_done_time) @(negedge core_clk);
      repeat (access_gap) @(negedge core_clk);
      reg_req = 1'b1;
      reg_write = access_write;
      reg_addr = access_address;
      reg_wdata = access_write ? access_wdata : $urandom;
      ack_cycles.push_back(cycle_now() + 3);
      @(posedge core_clk);
      @(posedge core_clk);
      read_expect(access_address, expect_value, expect_care);
      @(posedge core_clk);
      if (access_write) write_effect(access_address, access_wdata);
      @(negedge core_clk);
      access_rdata = reg_rdata;
      reg_accesses++;
      if (access_write) begin
        if (access_rdata !== 32'h0)
          fail($sformatf("reg_rdata %h with the ack of a write to %h", access_rdata, access_address));
      end else if (((access_rdata ^ expect_value) & expect_care) !== 32'h0) begin
        fail($sformatf("register %h read %h, expected %h (bits %h checked)", access_address, access_rdata,
                       expect_value, expect_care));
      end
      @(negedge core_clk);
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_done_time = $realtime;
      access_done = 1'b1;
    end
  end

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    take_port();
    reg_cycle(1'b0, address, 32'h0, value);
    give_port();
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] value, input int gap = 0);
    logic [31:0] unused;
    take_port();
    reg_cycle(1'b1, address, value, unused, gap);
    give_port();
  endtask

  task automatic read_check(input logic [7:0] address);
    logic [31:0] value;
    reg_read(address, value);
  endtask

  function automatic void write_effect(logic [7:0] address, logic [31:0] value);
    case (address)
      ADDR_CONTROL: begin
        for (int lane = 0; lane < 4; lane++) begin
          if (test_mode) begin
            if (!value[lane] && held_events[lane] > 0) begin
              log_model_count += held_events[lane];
              held_events[lane] = 0;
              last_event_end = $realtime;
            end
            control_model[lane] = value[lane];
          end else if (value[lane] && !control_model[lane]) begin
            control_model[lane] = 1'b1;
            lane_reset_assert(lane, 1'b0);
          end else if (!value[lane] && control_model[lane]) begin
            control_model[lane] = 1'b0;
            lane_reset_clear(lane);
          end
        end
      end
      ADDR_CLOCK_TIMEOUT: clock_timeout_model = value[15:0];
      ADDR_BC_CONFIG: bc_config_model = value[23:0];
      8'h10, 8'h11, 8'h12, 8'h13: set_lane_config(int'(address[1:0]), value[7:0]);
      default: ;
    endcase
  endfunction

  // expected register values at the edge that samples a read, with the bits that can be judged
  function automatic void status_expect(int lane, output logic [3:0] value, output logic [3:0] care);
    real now = $realtime;
    bit reset_known;
    bit running_known;
    bit running;
    value = 4'b0000;
    care = 4'b1000;
    reset_known = (now - lane_reset_change[lane]) > 5.0 * core_period + 2.0 * lane_period[lane];
    // the synchronizer may show the release from the second lane edge after the clear on
    if (lane_side_reset[lane] && lane_release_edges[lane] >= 2) reset_known = 1'b0;
    if (reset_known) begin
      value[1] = lane_side_reset[lane];
      care[1] = 1'b1;
    end
    running_known = 1'b0;
    running = 1'b0;
    if (!lane_side_reset[lane] && (now - lane_reset_change[lane]) > 10.0 * core_period + 4.0 * lane_period[lane] &&
        clock_timeout_model >= 16'd32 && lane_period[lane] * 2.0 < real'(clock_timeout_model) * core_period) begin
      if (lane_clock_on[lane] && (now - lane_clock_change[lane]) > 8.0 * core_period + 4.0 * lane_period[lane]) begin
        running_known = 1'b1;
        running = 1'b1;
      end else if (!lane_clock_on[lane] &&
                   (now - lane_clock_change[lane]) > (real'(clock_timeout_model) + 8.0) * core_period) begin
        running_known = 1'b1;
        running = 1'b0;
      end else if (!lane_clock_on[lane] && lane_clock_idle[lane] &&
                   lane_clock_change[lane] - lane_clock_started[lane] > 8.0 * core_period + 4.0 * lane_period[lane] &&
                   lane_clock_change[lane] - lane_reset_change[lane] > 10.0 * core_period + 4.0 * lane_period[lane] &&
                   (now - lane_clock_change[lane]) <
                   real'(clock_timeout_model) * core_period - 8.0 * lane_period[lane] - 4.0 * core_period) begin
        // not yet taken as stopped
        running_known = 1'b1;
        running = 1'b1;
      end
    end
    if (running_known) begin
      value[2] = running;
      care[2] = 1'b1;
    end
    if (reset_known && lane_side_reset[lane]) begin
      care[0] = 1'b1;
    end else if (running_known && !running) begin
      care[0] = 1'b1;
    end else if (reset_known && running_known && (now - model_lock_change[lane]) > lane_settle(lane)) begin
      care[0] = 1'b1;
      value[0] = model_locked[lane];
    end
  endfunction

  function automatic void read_expect(logic [7:0] address, output logic [31:0] value, output logic [31:0] care);
    real now = $realtime;
    bit log_quiet = log_count_known && (now - last_event_end) > 40.0 * core_period;
    value = 32'h0;
    care = 32'hFFFF_FFFF;
    case (address)
      ADDR_ID: value = ID_VALUE;
      ADDR_CONTROL: value = {28'h0, control_model};
      ADDR_STATUS: begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [3:0] lane_value;
          logic [3:0] lane_care;
          status_expect(lane, lane_value, lane_care);
          value[4*lane+:4] = lane_value;
          care[4*lane+:4] = lane_care;
        end
      end
      ADDR_CLOCK_TIMEOUT: value = {16'h0, clock_timeout_model};
      ADDR_BC_CONFIG: value = {8'h0, bc_config_model};
      ADDR_EVENT_STATUS: begin
        value = {16'(log_model_dropped), 11'h0, 5'(log_model_count)};
        if (!log_quiet) care = 32'h0000_FFE0;
      end
      ADDR_EVENT_DATA0, ADDR_EVENT_DATA1, ADDR_EVENT_DATA2: begin
        if (!(log_quiet && log_model_count == 0)) care = 32'h0;
      end
      8'h10, 8'h11, 8'h12, 8'h13: value = {24'h0, lane_config_model[address[1:0]]};
      8'h14, 8'h15, 8'h16, 8'h17: begin
        value = {16'h0, 16'(model_word_errors[address[1:0]])};
        if (now <= word_errors_settle[address[1:0]]) care = 32'hFFFF_0000;
      end
      8'h18, 8'h19, 8'h1A, 8'h1B: begin
        int lane = int'(address[1:0]);
        Epoch e = epochs[lane][$];
        int aborts = model_aborts[lane] + e.cuts - e.dropped_aborts;
        if (now < aborts_early[lane]) aborts = aborts_before[lane] + e.cuts - e.dropped_aborts;
        value = {8'h0, 8'(model_frame_errors[lane]), 8'(e.cuts + e.refused_starts), 8'((aborts > 255) ? 255 : aborts)};
        if (now <= aborts_settle[lane] && now >= aborts_early[lane]) care[7:0] = 8'h00;
        if (now <= frame_errors_settle[lane]) care[23:16] = 8'h00;
      end
      default: value = 32'h0;
    endcase
  endfunction

  // back channel
  function automatic real bc_rate_hz();
    return real'(bc_config_model[15:0]) / (65536.0 * core_period * 1.0e-9);
  endfunction

  function automatic logic [15:0] bc_step_for(real rate_hz);
    return 16'(int'(rate_hz * 65536.0 * core_period * 1.0e-9 + 0.5));
  endfunction

  task automatic bc_send(input int lane, input bit direction, input logic [1:0] kind, input logic [7:0] data,
                         input bit acknowledge, input bit corrupt);
    bit bits [23];
    real half = 1.0e9 / (bc_rate_hz() * (1.0 + bc_error[lane])) / 2.0;
    bit parity = ^{direction, kind, data, acknowledge};
    for (int i = 0; i < 8; i++) bits[i] = (i % 2 == 0);
    bits[8] = 1'b1;
    bits[9] = 1'b1;
    bits[10] = direction;
    bits[11] = kind[1];
    bits[12] = kind[0];
    for (int i = 0; i < 8; i++) bits[13+i] = data[7-i];
    bits[21] = acknowledge;
    bits[22] = corrupt ? ~parity : parity;
    for (int i = 0; i < 23; i++) begin
      bc_line[lane] = ~bits[i];
      #(half);
      bc_line[lane] = bits[i];
      #(half);
    end
    bc_line[lane] = 1'b1;
    bc_frame_end(lane, direction, kind, data, acknowledge, corrupt);
  endtask

  function automatic void bc_frame_end(int lane, bit direction, logic [1:0] kind, logic [7:0] data,
                                       bit acknowledge, bit corrupt);
    real now = $realtime;
    event_t item;
    last_event_end = now;
    if (corrupt) begin
      if (model_frame_errors[lane] < 255) model_frame_errors[lane]++;
      frame_errors_settle[lane] = now + 24.0 * core_period;
      return;
    end
    if (test_mode && control_model[lane]) begin
      held_events[lane]++;
    end else if (log_model_count >= 16) begin
      if (log_model_dropped < 16'hFFFF) log_model_dropped++;
      return;
    end else begin
      log_model_count++;
    end
    item.direction = direction;
    item.kind = kind;
    item.data = data;
    item.acknowledge = acknowledge;
    item.end_time = now;
    item.optional = 1'b0;
    expected_events[lane].push_back(item);
  endfunction

  task automatic bc_random_frame(int lane, bit corrupt = 1'b0);
    logic [1:0] kind = 2'($urandom);
    logic [7:0] data = (kind == 2'd0 || kind == 2'd3) ? 8'h00 : 8'($urandom);
    real bit_ns = 1.0e9 / bc_rate_hz();
    bc_busy[lane] = 1'b1;
    #(bit_ns * real'($urandom_range(12, 4)));
    bc_send(lane, 1'($urandom), kind, data, 1'($urandom), corrupt);
    bc_busy[lane] = 1'b0;
  endtask

  task automatic bc_data_frame(int lane);
    bc_busy[lane] = 1'b1;
    bc_send(lane, 1'($urandom), 2'd2, 8'($urandom), 1'($urandom), 1'b0);
    bc_busy[lane] = 1'b0;
  endtask

  // a short low pulse on the idle line counts as a broken frame
  task automatic bc_glitch(int lane);
    real bit_ns = 1.0e9 / bc_rate_hz();
    bc_busy[lane] = 1'b1;
    #(4.0 * bit_ns);
    bc_line[lane] = 1'b0;
    #(bit_ns / 4.0);
    bc_line[lane] = 1'b1;
    if (model_frame_errors[lane] < 255) model_frame_errors[lane]++;
    frame_errors_settle[lane] = $realtime + 4.0 * bit_ns + 24.0 * core_period;
    #(4.0 * bit_ns);
    bc_busy[lane] = 1'b0;
  endtask

  function automatic void log_check(logic [31:0] data0, logic [31:0] data1, logic [31:0] data2);
    int lane;
    event_t item;
    real when;
    if (data2[31] !== 1'b1) begin
      fail($sformatf("EVENT_DATA2 %h shows no entry although EVENT_STATUS counted one", data2));
      return;
    end
    if (data2[30:14] !== '0) fail($sformatf("EVENT_DATA2 %h has bits 30:14 set", data2));
    lane = int'(data2[13:12]);
    while (expected_events[lane].size() > 0 && expected_events[lane][0].optional) begin
      item = expected_events[lane][0];
      if (item.direction == data2[11] && item.kind == data2[10:9] && item.acknowledge == data2[8] &&
          item.data == data2[7:0]) break;
      void'(expected_events[lane].pop_front());
    end
    if (expected_events[lane].size() == 0) begin
      fail($sformatf("event %h of lane %0d was never sent", data2, lane));
      return;
    end
    item = expected_events[lane].pop_front();
    if (item.direction !== data2[11] || item.kind !== data2[10:9] || item.acknowledge !== data2[8] ||
        item.data !== data2[7:0]) begin
      fail($sformatf("lane %0d event %h, expected direction %b type %0d data %h ack %b", lane, data2,
                     item.direction, item.kind, item.data, item.acknowledge));
    end
    if (!stamp_edge_time({data1, data0}, when)) begin
      fail($sformatf("lane %0d event stamp %h was never on time_bus", lane, {data1, data0}));
    end else if (when < item.end_time - 0.001 || when > item.end_time + 16.0 * core_period + 0.001) begin
      fail($sformatf("lane %0d event stamp of edge %0.3f ns, frame ended at %0.3f ns", lane, when, item.end_time));
    end
    if (log_model_count > 0) log_model_count--;
    events_checked++;
  endfunction

  task automatic log_read_all();
    logic [31:0] status;
    logic [31:0] data0;
    logic [31:0] data1;
    logic [31:0] data2;
    take_port();
    reg_cycle(1'b0, ADDR_EVENT_STATUS, 32'h0, status);
    if (status[4:0] == 5'd0 && $realtime - last_event_end > 40.0 * core_period) begin
      // optional events that never reached the log are gone for good
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = expected_events[lane].size() - 1; i >= 0; i--) begin
          if (expected_events[lane][i].optional) expected_events[lane].delete(i);
        end
      end
      if (!log_count_known) log_model_count = 0;
      log_count_known = 1'b1;
    end
    for (int i = 0; i < int'(status[4:0]); i++) begin
      reg_cycle(1'b0, ADDR_EVENT_DATA0, 32'h0, data0);
      reg_cycle(1'b0, ADDR_EVENT_DATA1, 32'h0, data1);
      reg_cycle(1'b0, ADDR_EVENT_DATA2, 32'h0, data2);
      log_check(data0, data1, data2);
    end
    give_port();
  endtask

  // camera helpers
  bit lane_in_frame [4] = '{default: 1'b0};
  bit traffic_stop [4] = '{default: 1'b0};
  bit traffic_done [4] = '{default: 1'b1};
  int traffic_shortest [4] = '{default: 40};
  int traffic_longest [4] = '{default: 200};
  int traffic_lines [4] = '{default: 4};

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_queue(int lane, int level);
    while (lane_words[lane].size() > level) @(negedge core_clk);
  endtask

  task automatic wait_lane_cycles(int lane, int count);
    #(lane_period[lane] * real'(count));
  endtask

  // a settings write reaches the lane side within 12 lane and 12 core cycles
  task automatic wait_settings(int lane);
    #(12.0 * lane_period[lane] + 16.0 * core_period);
  endtask

  task automatic wait_lock(int lane);
    real start = $realtime;
    wait_queue(lane, 0);
    while (!model_locked[lane] || !lane_link_on[lane]) begin
      if (!lane_link_on[lane] && traffic_stop[lane]) return;
      @(negedge core_clk);
      if ($realtime - start > 200000.0) begin
        fail($sformatf("bench: lane %0d never locked", lane));
        return;
      end
    end
    push_filler(lane, $urandom_range(3, 1));
  endtask

  task automatic link_start(int lane, int offset = -1);
    int residue = lane_bit_count[lane] % 20;
    if (offset < 0) offset = $urandom_range(19, 0);
    lane_zero_bits[lane] = (offset - residue + 20) % 20;
    lane_link_offset[lane] = offset;
    lane_link_on[lane] = 1'b1;
  endtask

  function automatic void link_stop(int lane);
    lane_link_on[lane] = 1'b0;
    lane_words[lane].delete();
    lane_word_tag[lane].delete();
  endfunction

  function automatic void push_sync(int lane, logic [15:0] code);
    push_word(lane, random_word(code));
  endfunction

  task automatic send_line(int lane, int length, int blank);
    push_sync(lane, CODE_LINE_START);
    for (int i = 0; i < length; i++) begin
      push_word(lane, random_word(random_payload()));
      if (i % 64 == 63) wait_queue(lane, 32);
    end
    push_sync(lane, CODE_LINE_END);
    push_filler(lane, blank);
    wait_queue(lane, 48);
  endtask

  // spaced frames keep two words between sync words, as the camera link guarantees
  task automatic send_frame(int lane, int lines, int shortest, int longest, int blank = 6, bit spaced = 1'b0);
    wait_lock(lane);
    lane_in_frame[lane] = 1'b1;
    push_sync(lane, CODE_FRAME_START);
    if (spaced) push_filler(lane, 2);
    for (int i = 0; i < lines; i++) begin
      int gap = $urandom_range(blank, 0);
      int length = $urandom_range(longest, shortest);
      send_line(lane, length, (spaced && gap < 2) ? 2 : gap);
    end
    push_sync(lane, CODE_FRAME_END);
    push_filler(lane, $urandom_range(8, 1));
    wait_queue(lane, 8);
    lane_in_frame[lane] = 1'b0;
  endtask

  task automatic lane_traffic(int lane);
    traffic_done[lane] = 1'b0;
    while (!traffic_stop[lane]) begin
      send_frame(lane, $urandom_range(traffic_lines[lane], 1), traffic_shortest[lane], traffic_longest[lane]);
    end
    traffic_done[lane] = 1'b1;
  endtask

  task automatic start_traffic(int lane);
    traffic_stop[lane] = 1'b0;
    traffic_done[lane] = 1'b0;
    fork
      lane_traffic(lane);
    join_none
  endtask

  task automatic stop_traffic(int lane);
    traffic_stop[lane] = 1'b1;
    while (!traffic_done[lane]) @(negedge core_clk);
  endtask

  task automatic stop_lane_clock(int lane);
    lane_clock_on[lane] = 1'b0;
    lane_clock_change[lane] = $realtime;
    wait (lane_clock_idle[lane]);
    lane_clock_change[lane] = lane_last_rise[lane];
  endtask

  function automatic void start_lane_clock(int lane);
    lane_clock_on[lane] = 1'b1;
    lane_clock_change[lane] = $realtime;
    lane_clock_started[lane] = $realtime;
  endfunction

  // lane resets through CONTROL
  task automatic control_set(int lane, bit value, int gap = 0);
    logic [31:0] unused;
    logic [3:0] bits;
    take_port();
    bits = control_model;
    bits[lane] = value;
    reg_cycle(1'b1, ADDR_CONTROL, {28'h0, bits}, unused, gap);
    give_port();
  endtask

  // the bit stays 1 for exactly four core cycles
  task automatic lane_reset_pulse(logic [3:0] lanes, bit read_after = 1'b1);
    logic [31:0] value;
    take_port();
    reg_cycle(1'b1, ADDR_CONTROL, {28'h0, control_model | lanes}, value);
    reg_cycle(1'b1, ADDR_CONTROL, {28'h0, control_model & ~lanes}, value);
    if (read_after) reg_cycle(1'b0, ADDR_STATUS, 32'h0, value);
    give_port();
  endtask

  // the read samples STATUS between the second and third edge of a 50 ns lane clock after the bit clears
  task automatic check_reset_until_third_edge(int lane);
    control_set(lane, 1'b1);
    wait_cycles(8);
    control_set(lane, 1'b0);
    while (lane_side_reset[lane] && lane_release_edges[lane] < 2) @(negedge core_clk);
    read_check(ADDR_STATUS);
    wait_lane_out_of_reset(lane);
  endtask

  task automatic wait_lane_out_of_reset(int lane);
    real start = $realtime;
    while (lane_side_reset[lane]) begin
      @(negedge core_clk);
      if ($realtime - start > 100000.0) begin
        fail($sformatf("bench: lane %0d never left reset", lane));
        return;
      end
    end
    wait_cycles(8);
  endtask

  // lock behaviour shows the match count in use
  task automatic probe_match(int lane, int needed);
    wait_settings(lane);
    link_start(lane);
    push_word(lane, 20'h0);
    for (int group = 0; group < 3; group++) begin
      push_word(lane, 20'h0);
      push_filler(lane, needed - 1);
    end
    wait_queue(lane, 2);
    read_check(ADDR_STATUS);
    for (int group = 0; group < 2; group++) begin
      push_word(lane, 20'h0);
      push_filler(lane, needed + 24);
    end
    wait_queue(lane, 2);
    read_check(ADDR_STATUS);
    link_stop(lane);
    wait_lane_cycles(lane, 20);
  endtask

  // core reset at its minimum length, released half a cycle from any rising edge
  task automatic core_reset_pulse(int cycles, bit request_during = 1'b0);
    real offset = core_period * 0.25 * real'($urandom_range(100, 0)) / 100.0;
    @(negedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    core_reset_assert();
    for (int lane = 0; lane < 4; lane++) link_stop(lane);
    if (request_during) begin
      @(negedge core_clk);
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDR_ID;
      @(negedge core_clk);
      @(negedge core_clk);
      reg_req = 1'b0;
      #(real'(cycles - 3) * core_period);
    end else begin
      #(real'(cycles) * core_period);
    end
    core_rst_n = 1'b1;
    core_reset_release();
    ready_level = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // an access in the first cycle after the core side leaves reset
  task automatic first_access_after_core_reset();
    logic [31:0] value;
    reg_done_time = -1.0;
    reg_cycle(1'b0, ADDR_ID, 32'h0, value);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    logic [7:0] addresses [$] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_CLOCK_TIMEOUT, ADDR_BC_CONFIG,
                                  ADDR_EVENT_STATUS, ADDR_EVENT_DATA0, ADDR_EVENT_DATA1, 8'h10, 8'h11, 8'h12,
                                  8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1A, 8'h1B};
    foreach (addresses[i]) reg_read(addresses[i], value);
  endtask

  // processes forked by a test count down here
  int join_count = 0;

  // background activity
  bit chatter_on = 1'b0;
  bit log_poll_on = 1'b0;
  bit bc_traffic_on [4] = '{default: 1'b0};
  bit bc_traffic_idle [4] = '{default: 1'b1};

  task automatic register_chatter();
    logic [7:0] addresses [$] = '{ADDR_STATUS, ADDR_ID, ADDR_CONTROL, ADDR_CLOCK_TIMEOUT, ADDR_BC_CONFIG,
                                  8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19,
                                  8'h1A, 8'h1B, ADDR_STATUS, ADDR_STATUS};
    forever begin
      wait_cycles($urandom_range(120, 20));
      if (chatter_on) read_check(addresses[$urandom_range(addresses.size() - 1, 0)]);
    end
  endtask

  task automatic log_poller();
    forever begin
      wait_cycles($urandom_range(400, 150));
      if (log_poll_on) log_read_all();
    end
  endtask

  task automatic bc_traffic(int lane);
    forever begin
      bc_traffic_idle[lane] = 1'b1;
      wait (bc_traffic_on[lane]);
      bc_traffic_idle[lane] = 1'b0;
      bc_random_frame(lane, $urandom_range(19, 0) == 0);
    end
  endtask

  task automatic bc_quiet();
    for (int lane = 0; lane < 4; lane++) bc_traffic_on[lane] = 1'b0;
    for (int lane = 0; lane < 4; lane++) wait (bc_traffic_idle[lane] && !bc_busy[lane]);
    wait_cycles(50);
  endtask

  // st_ready with long stalls, so that lanes build a backlog
  bit stall_pattern_on = 1'b0;

  task automatic stall_pattern();
    forever begin
      if (!stall_pattern_on) begin
        wait (stall_pattern_on);
      end
      ready_level = 1'b0;
      wait_cycles($urandom_range(450, 150));
      ready_level = 1'b1;
      for (int i = $urandom_range(500, 250); i > 0 && stall_pattern_on; i--) begin
        @(negedge core_clk);
        if ($urandom_range(99, 0) == 0) begin
          ready_level = 1'b0;
          wait_cycles($urandom_range(3, 1));
          ready_level = 1'b1;
        end
      end
    end
  endtask

  // tests
  task automatic initial_reset();
    core_reset_assert();
    repeat (3) @(posedge core_clk);
    monitor_on = 1'b1;
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    #(core_period * 0.25 * real'($urandom_range(100, 0)) / 100.0);
    core_rst_n = 1'b1;
    core_reset_release();
    ready_level = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    take_port();
    first_access_after_core_reset();
    give_port();
  endtask

  task automatic finish_run();
    real start;
    chatter_on = 1'b0;
    stall_pattern_on = 1'b0;
    for (int lane = 0; lane < 4; lane++) traffic_stop[lane] = 1'b1;
    for (int lane = 0; lane < 4; lane++) stop_traffic(lane);
    bc_quiet();
    for (int lane = 0; lane < 4; lane++) if (!lane_clock_on[lane]) start_lane_clock(lane);
    for (int lane = 0; lane < 4; lane++) wait_queue(lane, 0);
    ready_level = 1'b1;
    start = $realtime;
    forever begin
      bit done = 1'b1;
      wait_cycles(64);
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_broken[lane] && remaining_halfwords(epochs[lane][$]) >= 8) done = 1'b0;
      end
      if (done || $realtime - start > 30000.0) break;
    end
    wait_cycles(200);
    log_poll_on = 1'b0;
    log_read_all();
    read_all_registers();
    for (int lane = 0; lane < 4; lane++) begin
      int left = remaining_halfwords(epochs[lane][$]);
      if (!lane_broken[lane] && left >= 8) fail($sformatf("lane %0d: %0d halfwords never reached st_data", lane, left));
      for (int i = 0; i < expected_events[lane].size(); i++) begin
        if (!expected_events[lane][i].optional) begin
          fail($sformatf("lane %0d: back-channel event of frame ended at %0.3f ns never read from the log",
                         lane, expected_events[lane][i].end_time));
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      Epoch e = epochs[lane][$];
      $display("lane %0d: %0d streams, aborts %0d, overflows %0d, word errors %0d, frame errors %0d", lane,
               epochs[lane].size(), model_aborts[lane] + e.cuts - e.dropped_aborts, e.cuts + e.refused_starts,
               model_word_errors[lane], model_frame_errors[lane]);
    end
    $display("beats checked %0d, stamps checked %0d, events checked %0d, register accesses %0d",
             beats_checked, stamps_checked, events_checked, reg_accesses);
    if (stamps_checked > 0) $display("FIGURE stamp_latency_pct %0.2f", worst_stamp_pct);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic start_background();
    fork
      register_chatter();
      log_poller();
      stall_pattern();
      bc_traffic(0);
      bc_traffic(1);
      bc_traffic(2);
      bc_traffic(3);
    join_none
  endtask

  task automatic test_workload();
    reg_write_value(ADDR_BC_CONFIG, {8'h0, BC_CONFIG_RESET[23:16], bc_step_for(4.0e6)});
    for (int lane = 0; lane < 4; lane++) begin
      link_start(lane);
      traffic_shortest[lane] = 40;
      traffic_longest[lane] = 240;
      traffic_lines[lane] = 5;
      start_traffic(lane);
      bc_traffic_on[lane] = 1'b1;
    end
    chatter_on = 1'b1;
    log_poll_on = 1'b1;
    rate_on = 1'b1;
    stall_pattern_on = 1'b1;
    #(60000.0);
    stall_pattern_on = 1'b0;
    rate_on = 1'b0;
    if (rate_cycles == 0) fail("no cycle counted for the drain beat rate");
    else $display("FIGURE drain_beat_rate_pct %0.2f", 100.0 * real'(rate_beats) / real'(rate_cycles));
    $display("drain beat rate %0d beats in %0d counted cycles", rate_beats, rate_cycles);
  endtask

  task automatic test_drain();
    real rate;

    note("only the outermost lanes hold data");
    for (int lane = 0; lane < 4; lane += 3) begin
      link_start(lane);
      traffic_shortest[lane] = 100;
      traffic_longest[lane] = 200;
      traffic_lines[lane] = 6;
      start_traffic(lane);
    end
    ready_level = 1'b1;
    wait_cycles(300);
    rate_on = 1'b1;
    repeat (3) begin
      ready_level = 1'b0;
      wait_cycles(400);
      ready_level = 1'b1;
      wait_cycles(500);
    end
    rate_on = 1'b0;
    rate = (rate_cycles > 0) ? 100.0 * real'(rate_beats) / real'(rate_cycles) : 0.0;
    $display("lanes 0 and 3: drain beat rate %0.2f (%0d beats in %0d counted cycles)", rate, rate_beats, rate_cycles);
    if (rate_cycles < 200 || rate_beats != rate_cycles) fail("lanes 0 and 3 backlogged: drain beat rate below 100");
    stop_traffic(0);
    stop_traffic(3);

    note("lines of 200 lane words, a 25 us stall holding one frame boundary");
    for (int lane = 1; lane < 3; lane++) link_start(lane);
    for (int lane = 0; lane < 4; lane++) wait_lock(lane);
    wait_cycles(400);
    most_held_words = 0;
    join_count = 4;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      fork
        begin
          send_frame(l, 12, 198, 198, 0);
          send_frame(l, 7, 198, 198, 0);
          join_count--;
        end
      join_none
    end
    #(18000.0);
    ready_level = 1'b0;
    #(25000.0);
    ready_level = 1'b1;
    wait (join_count == 0);
    $display("largest backlog during the stall %0d words", most_held_words);
    for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_EVENTS + 8'(lane));
  endtask

  bit hammer_on = 1'b0;

  task automatic dr3_hammer();
    bit high = 1'b0;
    while (hammer_on) begin
      high = ~high;
      wait_cycles($urandom_range(3, 0));
      reg_write_value(8'h10, high ? 32'h88 : 32'h77);
      if ($urandom_range(3, 0) == 0) read_check(ADDR_STATUS);
    end
  endtask

  task automatic test_settings();
    logic [7:0] unused_addresses [$] = '{8'h06, 8'h07, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h1C, 8'h1D, 8'h1E,
                                         8'h1F, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    logic [7:0] read_only [$] = '{ADDR_ID, ADDR_STATUS, ADDR_EVENT_STATUS, ADDR_EVENT_DATA0, ADDR_EVENT_DATA1,
                                  ADDR_EVENT_DATA2, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1A, 8'h1B};

    note("reset values, then every register with gaps and back to back");
    wait_cycles(60);
    read_all_registers();
    read_check(ADDR_EVENT_DATA2);
    foreach (unused_addresses[i]) begin
      reg_write_value(unused_addresses[i], $urandom, $urandom_range(2, 0));
      read_check(unused_addresses[i]);
    end
    foreach (read_only[i]) reg_write_value(read_only[i], $urandom);
    reg_write_value(ADDR_CLOCK_TIMEOUT, $urandom);
    read_check(ADDR_CLOCK_TIMEOUT);
    reg_write_value(ADDR_BC_CONFIG, $urandom);
    read_check(ADDR_BC_CONFIG);
    for (int lane = 0; lane < 4; lane++) reg_write_value(ADDR_LANE_CONFIG + 8'(lane), $urandom);
    for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_CONFIG + 8'(lane));
    reg_write_value(ADDR_CONTROL, $urandom | 32'h5);
    read_check(ADDR_CONTROL);
    reg_write_value(ADDR_CONTROL, 32'hFFFF_FFF0);
    read_check(ADDR_CONTROL);
    reg_write_value(ADDR_CLOCK_TIMEOUT, 32'hABCD_0100);
    reg_write_value(ADDR_BC_CONFIG, {8'h5A, BC_CONFIG_RESET});
    for (int lane = 0; lane < 4; lane++) reg_write_value(ADDR_LANE_CONFIG + 8'(lane), 32'h1234_5624);
    for (int lane = 0; lane < 4; lane++) wait_lane_out_of_reset(lane);
    wait_cycles(60);
    read_all_registers();
    for (int lane = 0; lane < 4; lane++) if (lane_period[lane] >= 50.0) check_reset_until_third_edge(lane);

    fork
      begin
        note("lock counts rewritten during acquisition and lock");
        reg_write_value(8'h10, 32'h77);
        wait_settings(0);
        repeat (2) begin
          hammer_on = 1'b1;
          fork
            dr3_hammer();
          join_none
          link_start(0);
          push_word(0, 20'h0);
          repeat (8) begin
            push_word(0, 20'h0);
            push_filler(0, 1);
            push_sync(0, CODE_FRAME_START);
            push_sync(0, CODE_LINE_START);
            push_word(0, random_word(random_payload()));
            push_sync(0, CODE_LINE_END);
            push_sync(0, CODE_FRAME_END);
          end
          wait_queue(0, 4);
          read_check(ADDR_STATUS);
          for (int frame = 0; frame < 2; frame++) begin
            wait_lock(0);
            push_sync(0, CODE_FRAME_START);
            for (int line = 0; line < 3; line++) begin
              push_sync(0, CODE_LINE_START);
              for (int i = 0; i < 60; i++) begin
                if (i % 17 == 9) push_word(0, 20'h0);
                else if (i == 30) push_word(0, random_word(16'hFF07));
                else push_word(0, random_word(random_payload()));
              end
              push_sync(0, CODE_LINE_END);
              wait_queue(0, 20);
              read_check(ADDR_STATUS);
            end
            push_sync(0, CODE_FRAME_END);
            wait_queue(0, 0);
          end
          hammer_on = 1'b0;
          wait_cycles(8);
          wait_settings(0);
          link_stop(0);
          wait_lane_cycles(0, 30);
          read_check(8'h14);
        end
        reg_write_value(8'h10, 32'h24);
      end

      begin
        note("settings written while the lane clock is stopped");
        stop_lane_clock(2);
        reg_write_value(8'h12, 32'h26);
        wait_cycles(100);
        start_lane_clock(2);
        wait_lane_cycles(2, 30);
        probe_match(2, 6);
        stop_lane_clock(2);
        reg_write_value(8'h12, 32'h33);
        wait_cycles(50);
        start_lane_clock(2);
        wait_lane_cycles(2, 30);
        probe_match(2, 3);
        link_start(2);
        send_frame(2, 2, 20, 60);
        link_stop(2);
        wait_lane_cycles(2, 20);
      end

      begin
        note("settings written while the lane side is in reset");
        control_set(1, 1'b1);
        reg_write_value(8'h11, 32'h25);
        wait_cycles(20);
        control_set(1, 1'b0);
        wait_lane_out_of_reset(1);
        probe_match(1, 5);
        control_set(1, 1'b1);
        reg_write_value(8'h11, 32'h37);
        wait_cycles(50);
        control_set(1, 1'b0);
        wait_lane_out_of_reset(1);
        probe_match(1, 7);
      end

      begin
        note("a lane reset cleared while a settings write waits for a stopped clock");
        stop_lane_clock(3);
        control_set(3, 1'b1);
        reg_write_value(8'h13, 32'h25);
        reg_write_value(8'h13, 32'h26);
        control_set(3, 1'b0);
        read_check(ADDR_STATUS);
        wait_cycles($urandom_range(200, 20));
        read_check(ADDR_STATUS);
        start_lane_clock(3);
        wait_lane_out_of_reset(3);
        probe_match(3, 6);
      end
    join

    note("back channel at three rates, frame errors, a full log");
    for (int lane = 0; lane < 4; lane++) begin
      bc_error[lane] = (real'($urandom_range(300, 0)) - 150.0) / 10000.0;
    end
    log_poll_on = 1'b1;
    begin
      real rates [3] = '{2.0e6, 5.0e6, 1.0e6};
      foreach (rates[r]) begin
        reg_write_value(ADDR_BC_CONFIG, {8'h0, BC_CONFIG_RESET[23:16], bc_step_for(rates[r])});
        join_count = 4;
        for (int lane = 0; lane < 4; lane++) begin
          automatic int l = lane;
          automatic int rate_index = r;
          fork
            begin
              bc_random_frame(l, l == rate_index);
              if (rate_index != 2) bc_random_frame(l);
              if (rate_index == 1) bc_random_frame(l);
              join_count--;
            end
          join_none
        end
        wait (join_count == 0);
        wait_cycles(40);
        log_read_all();
        for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_EVENTS + 8'(lane));
      end
    end

    bc_glitch(int'(seed % 4));
    wait_cycles(30);
    read_check(ADDR_LANE_EVENTS + 8'(seed % 4));

    note("frequency term alone against a line 5.75% fast");
    begin
      real saved_error [4];
      saved_error = bc_error;
      // proportional shift 8 leaves the rate error to the frequency term, so the phase error peaks near
      // 0.21 bit at integral shift 4 but near 0.30 bit at 5, past the quarter-bit window
      reg_write_value(ADDR_BC_CONFIG, {8'h0, 4'd4, 4'd8, bc_step_for(2.0e6)});
      join_count = 4;
      for (int lane = 0; lane < 4; lane++) begin
        automatic int l = lane;
        bc_error[lane] = 0.0575;
        fork
          begin
            bc_random_frame(l);
            bc_random_frame(l);
            join_count--;
          end
        join_none
      end
      wait (join_count == 0);
      wait_cycles(40);
      log_read_all();
      for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_EVENTS + 8'(lane));
      bc_error = saved_error;
    end

    note("eighteen events into sixteen entries");
    log_poll_on = 1'b0;
    wait_cycles(500);
    log_read_all();
    reg_write_value(ADDR_BC_CONFIG, {8'h0, BC_CONFIG_RESET[23:16], bc_step_for(5.0e6)});
    // frames end 1.5 us apart, so the order in which they reach the log is fixed
    for (int i = 0; i < 18; i++) begin
      automatic int l = i % 4;
      wait (!bc_busy[l]);
      fork
        bc_data_frame(l);
      join_none
      #(1500.0);
    end
    for (int lane = 0; lane < 4; lane++) wait (!bc_busy[lane]);
    wait_cycles(60);
    read_check(ADDR_EVENT_STATUS);
    reg_write_value(ADDR_EVENT_DATA2, $urandom);
    read_check(ADDR_EVENT_STATUS);
    log_read_all();
    read_check(ADDR_EVENT_STATUS);
    read_check(ADDR_EVENT_DATA0);
    read_check(ADDR_EVENT_DATA1);
    read_check(ADDR_EVENT_DATA2);

    test_reset_settings();
  endtask

  task automatic test_faults();
    reg_write_value(ADDR_CLOCK_TIMEOUT, 32'd64);
    // idle 0x0FF0 also matches five bits after the right offset
    for (int lane = 0; lane < 4; lane++) link_start(lane, (lane == 1) ? $urandom_range(14, 1) : -1);
    fork
      note("lane 2: clock lost in the middle of a line, then a pause shorter than the timeout");
      begin
        send_frame(2, 2, 20, 80);
        wait_lock(2);
        push_sync(2, CODE_FRAME_START);
        send_line(2, 40, 2);
        push_sync(2, CODE_LINE_START);
        for (int i = 0; i < 300; i++) push_word(2, random_word(random_payload()));
        wait_queue(2, 150);
        stop_lane_clock(2);
        clock_stop_abort(2, lane_last_rise[2]);
        wait_cycles(64 + 40);
        read_check(ADDR_STATUS);
        read_check(8'h1A);
        start_lane_clock(2);
        push_sync(2, CODE_LINE_END);
        push_sync(2, CODE_FRAME_END);
        wait_queue(2, 0);
        wait_lane_cycles(2, 20);
        read_check(ADDR_STATUS);
        send_frame(2, 2, 20, 80);
        wait_lock(2);
        push_sync(2, CODE_FRAME_START);
        push_sync(2, CODE_LINE_START);
        for (int i = 0; i < 100; i++) push_word(2, random_word(random_payload()));
        wait_queue(2, 50);
        stop_lane_clock(2);
        wait_cycles(20);
        start_lane_clock(2);
        push_sync(2, CODE_LINE_END);
        push_sync(2, CODE_FRAME_END);
        send_frame(2, 1, 20, 80);
      end

      note("lane 0: clock bits broken past the miss count, then miss count 1 around a frame end");
      begin
        send_frame(0, 2, 20, 80);
        wait_lock(0);
        push_sync(0, CODE_FRAME_START);
        push_sync(0, CODE_LINE_START);
        for (int i = 0; i < 50; i++) push_word(0, random_word(random_payload()));
        for (int i = 0; i < 40; i++) push_word(0, 20'h0);
        wait_queue(0, 10);
        read_check(ADDR_STATUS);
        wait_queue(0, 0);
        send_frame(0, 2, 20, 80);
        reg_write_value(8'h10, 32'h14);
        wait_settings(0);
        wait_lock(0);
        push_sync(0, CODE_FRAME_START);
        send_line(0, 30, 0);
        push_sync(0, CODE_FRAME_END);
        push_word(0, 20'h0);
        push_filler(0, 10);
        send_frame(0, 1, 20, 40);
        wait_lock(0);
        push_sync(0, CODE_FRAME_START);
        push_sync(0, CODE_LINE_START);
        for (int i = 0; i < 30; i++) push_word(0, random_word(random_payload()));
        push_word(0, 20'h0);
        for (int i = 0; i < 30; i++) push_word(0, random_word(random_payload()));
        push_sync(0, CODE_LINE_END);
        push_sync(0, CODE_FRAME_END);
        send_frame(0, 1, 20, 40);
        reg_write_value(8'h10, 32'h24);
        wait_settings(0);
        send_frame(0, 1, 20, 40);
      end

      note("lane 3: a frame end with one bit flipped, then single-bit errors that make reserved codes");
      begin
        send_frame(3, 2, 20, 80);
        wait_lock(3);
        push_sync(3, CODE_FRAME_START);
        send_line(3, 40, 1);
        push_word(3, random_word(CODE_FRAME_END) ^ (20'h1 << $urandom_range(19, 0)));
        push_filler(3, 4);
        send_frame(3, 1, 20, 40);
        read_check(ADDR_STATUS);
        wait_lock(3);
        push_sync(3, CODE_FRAME_START);
        push_sync(3, CODE_LINE_START);
        push_word(3, random_word(16'hFF15) ^ 20'h10);
        push_filler(3, 2);
        push_word(3, random_word(16'hFF11) ^ 20'h10);
        push_filler(3, 2);
        push_word(3, random_word(16'hFF13) ^ 20'h20000);
        push_filler(3, 2);
        push_word(3, random_word(16'hFF06));
        push_word(3, random_word(16'hFF00));
        push_word(3, random_word(16'hFEFF));
        push_word(3, random_word(16'hFF08));
        push_word(3, random_word(random_payload()) ^ 20'h10000);
        push_filler(3, 2);
        push_sync(3, CODE_LINE_END);
        push_sync(3, CODE_FRAME_END);
        send_frame(3, 1, 20, 40);
      end

      note("lane 1: constant idle payload matches at a wrong offset too");
      begin
        for (int i = 0; i < 60; i++) push_word(1, encode_word(16'h0FF0, 1'b0));
        wait_queue(1, 10);
        read_check(ADDR_STATUS);
        wait_queue(1, 0);
        send_frame(1, 2, 20, 60);
        for (int i = 0; i < 30; i++) push_word(1, encode_word(16'h0FF0, 1'b0));
        for (int i = 0; i < 5; i++) push_word(1, 20'h0);
        for (int i = 0; i < 60; i++) push_word(1, encode_word(16'h0FF0, 1'b0));
        wait_queue(1, 10);
        read_check(ADDR_STATUS);
        wait_queue(1, 0);
        send_frame(1, 2, 20, 60);
        note("a line start and a frame end inside a line");
        wait_lock(1);
        push_sync(1, CODE_FRAME_START);
        push_sync(1, CODE_LINE_START);
        for (int i = 0; i < 11; i++) push_word(1, random_word(random_payload()));
        push_sync(1, CODE_LINE_START);
        for (int i = 0; i < 12; i++) push_word(1, random_word(random_payload()));
        push_sync(1, CODE_LINE_END);
        push_sync(1, CODE_LINE_END);
        push_word(1, random_word(random_payload()));
        push_sync(1, CODE_LINE_START);
        for (int i = 0; i < 9; i++) push_word(1, random_word(random_payload()));
        push_sync(1, CODE_FRAME_END);
        send_frame(1, 1, 20, 40);
      end
    join
    for (int lane = 0; lane < 4; lane++) begin
      read_check(ADDR_LANE_WORD_ERRORS + 8'(lane));
      read_check(ADDR_LANE_EVENTS + 8'(lane));
    end
  endtask

  task automatic mute_and_reset(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) if (lanes[lane]) link_stop(lane);
    lane_reset_pulse(lanes);
  endtask

  task automatic test_lane_reset();
    for (int lane = 0; lane < 4; lane++) begin
      link_start(lane);
      traffic_shortest[lane] = 30;
      traffic_longest[lane] = 150;
      traffic_lines[lane] = 4;
      start_traffic(lane);
    end
    log_poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++) bc_traffic_on[lane] = 1'b1;

    note("each lane alone in mid-traffic, other lanes backlogged");
    for (int round = 0; round < 4; round++) begin
      int lane = (round + int'(seed)) % 4;
      bc_traffic_on[lane] = 1'b0;
      wait (bc_traffic_idle[lane]);
      wait_cycles(50);
      ready_level = 1'b0;
      wait_cycles($urandom_range(300, 150));
      ready_level = 1'b1;
      wait_cycles($urandom_range(20, 1));
      mute_and_reset(4'b0001 << lane);
      wait_lane_cycles(lane, 8);
      link_start(lane);
      bc_traffic_on[lane] = 1'b1;
    end

    note("lane 1 loses its clock in a frame and is reset before it returns");
    for (int round = 0; round < 2; round++) begin
      while (!lane_in_frame[1]) @(negedge core_clk);
      wait_cycles($urandom_range(100, 10));
      bc_traffic_on[1] = 1'b0;
      wait (bc_traffic_idle[1]);
      wait_cycles(50);
      stop_lane_clock(1);
      link_stop(1);
      lane_reset_pulse(4'b0010);
      wait_cycles((round == 0) ? $urandom_range(200, 20) : $urandom_range(600, 320));
      read_check(ADDR_STATUS);
      start_lane_clock(1);
      wait_lane_cycles(1, 10);
      link_start(1);
      bc_traffic_on[1] = 1'b1;
      wait_cycles(200);
      read_check(ADDR_STATUS);
    end

    note("a line start record split across beats when the reset lands");
    stop_traffic(2);
    bc_traffic_on[2] = 1'b0;
    wait (bc_traffic_idle[2]);
    for (int round = 0; round < 10; round++) begin
      int delay = round;
      int payloads [3] = '{15, 16, 18};
      lane_tag_seen[2] = 1'b0;
      wait_lock(2);
      push_sync(2, CODE_FRAME_START);
      send_line(2, payloads[round % 3], 0);
      push_word(2, random_word(CODE_LINE_START), 1'b1);
      for (int i = 0; i < 40; i++) push_word(2, random_word(random_payload()));
      while (!lane_tag_seen[2]) @(negedge core_clk);
      take_port();
      while (cycle_now() < lane_tag_cycle[2] + delay - 2) @(negedge core_clk);
      reg_done_time = $realtime;
      link_stop(2);
      begin
        logic [31:0] value;
        reg_cycle(1'b1, ADDR_CONTROL, {28'h0, control_model | 4'b0100}, value);
        reg_cycle(1'b1, ADDR_CONTROL, {28'h0, control_model & 4'b1011}, value);
      end
      give_port();
      wait_lane_out_of_reset(2);
      link_start(2);
    end
    start_traffic(2);
    bc_traffic_on[2] = 1'b1;

    note("every lane at once, then overlapping");
    wait_cycles(1000);
    bc_quiet();
    mute_and_reset(4'b1111);
    for (int lane = 0; lane < 4; lane++) begin
      wait_lane_cycles(lane, 6);
      link_start(lane);
    end
    wait_cycles(1500);
    for (int lane = 0; lane < 2; lane++) link_stop(lane);
    control_set(0, 1'b1);
    control_set(1, 1'b1);
    control_set(0, 1'b0);
    control_set(1, 1'b0);
    read_check(ADDR_STATUS);
    for (int lane = 0; lane < 2; lane++) begin
      wait_lane_out_of_reset(lane);
      link_start(lane);
    end
    for (int lane = 0; lane < 4; lane++) bc_traffic_on[lane] = 1'b1;
    wait_cycles(2000);
  endtask

  task automatic test_core_reset();
    for (int lane = 0; lane < 4; lane++) begin
      traffic_shortest[lane] = 30;
      traffic_longest[lane] = 150;
      traffic_lines[lane] = 4;
    end
    for (int round = 0; round < 4; round++) begin
      int stopped = -1;

      note("random history");
      reg_write_value(ADDR_CLOCK_TIMEOUT, $urandom_range(400, 100));
      for (int lane = 0; lane < 4; lane++) begin
        reg_write_value(ADDR_LANE_CONFIG + 8'(lane), {24'h0, 4'($urandom_range(4, 2)), 4'($urandom_range(6, 2))});
      end
      for (int lane = 0; lane < 4; lane++) wait_settings(lane);
      for (int lane = 0; lane < 4; lane++) begin
        link_start(lane);
        start_traffic(lane);
        bc_traffic_on[lane] = 1'b1;
      end
      chatter_on = 1'b1;
      log_poll_on = 1'b1;
      stall_pattern_on = 1'b1;
      #(real'($urandom_range(12000, 4000)));
      bc_quiet();
      chatter_on = 1'b0;
      log_poll_on = 1'b0;
      stall_pattern_on = 1'b0;
      if (round == 1) begin
        stopped = 3;
        while (!lane_in_frame[3]) @(negedge core_clk);
        stop_lane_clock(3);
      end
      if (round == 2) control_set(int'($urandom_range(3, 0)), 1'b1);
      for (int lane = 0; lane < 4; lane++) traffic_stop[lane] = 1'b1;

      note("reset with traffic in flight");
      take_port();
      core_reset_pulse((round == 3) ? $urandom_range(12, 5) : 4, round == 0);
      first_access_after_core_reset();
      give_port();
      for (int lane = 0; lane < 4; lane++) stop_traffic(lane);
      read_all_registers();
      if (stopped >= 0) begin
        wait_cycles($urandom_range(300, 50));
        read_check(ADDR_STATUS);
        start_lane_clock(stopped);
      end
      for (int lane = 0; lane < 4; lane++) wait_lane_out_of_reset(lane);
      for (int lane = 0; lane < 4; lane++) link_start(lane);
      for (int lane = 0; lane < 4; lane++) send_frame(lane, 1, 20, 60);
      read_all_registers();
    end
  endtask

  task automatic test_reset_sweep();
    int sweep = 14;
    logic [31:0] value;

    note("reset edge across the settings handshake: lane reset, then core reset");
    for (int step = 0; step < 2 * sweep; step++) begin
      int lane = step % 4;
      int delay = step % sweep;
      bit by_core = (step >= sweep);
      int needed = (lane_config_model[lane][3:0] == 4'd3) ? 6 : 3;
      int handshake_edge;
      note($sformatf("lane %0d, %s reset %0d cycles into a settings transfer", lane, by_core ? "core" : "lane", delay));
      take_port();
      reg_cycle(1'b1, ADDR_LANE_CONFIG + 8'(lane), {24'h0, 4'h2, 4'(needed)}, value);
      handshake_edge = cycle_now();
      if (by_core) begin
        while (cycle_now() < handshake_edge + delay - 1) @(negedge core_clk);
        core_reset_pulse(4);
        first_access_after_core_reset();
        needed = 4;
      end else begin
        reg_cycle(1'b1, ADDR_CONTROL, {28'h0, 4'b0001 << lane}, value, delay);
        reg_cycle(1'b1, ADDR_CONTROL, 32'h0, value);
      end
      give_port();
      wait_lane_out_of_reset(lane);
      read_check(ADDR_LANE_CONFIG + 8'(lane));
      probe_match(lane, needed);
      if (by_core) begin
        reg_write_value(ADDR_LANE_CONFIG + 8'(lane), 32'h25);
        wait_cycles(30);
        probe_match(lane, 5);
      end
    end

    note("reset edge across a lane word crossing into the core clock");
    for (int step = 0; step < 2 * sweep; step++) begin
      int lane = (step + 1) % 4;
      int delay = step % sweep;
      bit by_core = (step >= sweep);
      note($sformatf("lane %0d, %s reset %0d cycles after a word is captured", lane, by_core ? "core" : "lane", delay));
      lane_tag_seen[lane] = 1'b0;
      link_start(lane);
      wait_lock(lane);
      push_sync(lane, CODE_FRAME_START);
      push_sync(lane, CODE_LINE_START);
      for (int i = 0; i < 12; i++) push_word(lane, random_word(random_payload()), i == 4);
      push_sync(lane, CODE_LINE_END);
      push_sync(lane, CODE_FRAME_END);
      while (!lane_tag_seen[lane]) @(negedge core_clk);
      take_port();
      if (by_core) begin
        while (cycle_now() < lane_tag_cycle[lane] + delay) @(negedge core_clk);
        core_reset_pulse(4);
        first_access_after_core_reset();
      end else begin
        while (cycle_now() < lane_tag_cycle[lane] + delay - 2) @(negedge core_clk);
        reg_done_time = $realtime;
        link_stop(lane);
        reg_cycle(1'b1, ADDR_CONTROL, {28'h0, 4'b0001 << lane}, value);
        reg_cycle(1'b1, ADDR_CONTROL, 32'h0, value);
      end
      give_port();
      link_stop(lane);
      for (int other = 0; other < 4; other++) wait_lane_out_of_reset(other);
      link_start(lane);
      send_frame(lane, 1, 10, 30);
      link_stop(lane);
      wait_lane_cycles(lane, 20);
    end
  endtask

  task automatic wait_until(real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic wait_drained();
    real start = $realtime;
    forever begin
      bit done = 1'b1;
      wait_cycles(64);
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_broken[lane] && remaining_halfwords(epochs[lane][$]) >= 8) done = 1'b0;
      end
      if (done) break;
      if ($realtime - start > 40000.0) begin
        fail("bench: lanes still hold records 40 us after the stall");
        break;
      end
    end
    wait_cycles(40);
  endtask

  // one frame whose lines run on until the given time
  task automatic long_frame(int lane, real end_time);
    wait_lock(lane);
    push_sync(lane, CODE_FRAME_START);
    push_filler(lane, 2);
    while ($realtime < end_time) send_line(lane, $urandom_range(250, 150), $urandom_range(3, 2));
    push_sync(lane, CODE_FRAME_END);
    push_filler(lane, 4);
  endtask

  // a full lane holds 1,036 words, room is checked word by word, and beats in the drain stages add up to 12
  task automatic overflow_stall_begin(output real start);
    @(negedge core_clk);
    ready_level = 1'b0;
    start = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      Epoch e = epochs[lane][$];
      if (check_epoch[lane] != epochs[lane].size() - 1) fail($sformatf("bench: lane %0d has no stream yet", lane));
      e.cut_armed = 1'b1;
      e.cut_low = e.halfwords + 2 * 1036;
      e.cut_high = e.halfwords + 2 * (1036 + 12);
      e.cut_release = 1.0e12;
    end
  endtask

  task automatic overflow_stall_end(real when);
    wait_until(when);
    @(negedge core_clk);
    ready_level = 1'b1;
    for (int lane = 0; lane < 4; lane++) epochs[lane][$].cut_release = $realtime;
  endtask

  // a frame start discarded while the abort waits for room is not an overflow
  task automatic overflow_counts(int cuts, bit discards);
    for (int lane = 0; lane < 4; lane++) begin
      Epoch e = epochs[lane][$];
      logic [31:0] value;
      if (e.cuts != cuts) fail($sformatf("lane %0d: %0d overflow aborts in the stream, expected %0d", lane, e.cuts, cuts));
      if (e.cut_armed) fail($sformatf("lane %0d: no overflow during the stall", lane));
      if (discards && e.dropped_starts == 0) fail($sformatf("bench: lane %0d discarded no frame start", lane));
      reg_read(ADDR_LANE_EVENTS + 8'(lane), value);
      if (int'(value[15:8]) != e.cuts + e.refused_starts)
        fail($sformatf("lane %0d: overflow count %0d, expected %0d", lane, value[15:8], e.cuts + e.refused_starts));
      note($sformatf("lane %0d: overflow count %0d, aborts %0d, frame starts discarded %0d", lane, value[15:8],
                     value[7:0], e.dropped_starts));
    end
  endtask

  task automatic test_overflow();
    real stall;
    real resume;

    for (int lane = 0; lane < 4; lane++) link_start(lane);
    join_count = 4;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      fork
        begin
          send_frame(l, 2, 40, 120, 6, 1'b1);
          join_count--;
        end
      join_none
    end
    wait (join_count == 0);
    wait_drained();

    note("every lane overflows inside one frame that outlasts the stall");
    overflow_stall_begin(stall);
    resume = stall + 34000.0;
    join_count = 4;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      fork
        begin
          long_frame(l, resume + 3000.0);
          wait_until(resume + 4000.0);
          send_frame(l, 2, 40, 120, 6, 1'b1);
          join_count--;
        end
      join_none
    end
    overflow_stall_end(resume);
    wait (join_count == 0);
    wait_drained();
    for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_EVENTS + 8'(lane));
    overflow_counts(1, 1'b0);

    note("frames that start before the abort finds room are discarded");
    overflow_stall_begin(stall);
    resume = stall + 40000.0;
    join_count = 4;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      fork
        begin
          #(500.0 * real'(l));
          long_frame(l, stall + 29000.0 + 500.0 * real'(l));
          while ($realtime < resume - 3000.0) send_frame(l, 1, 30, 60, 2, 1'b1);
          wait_until(resume + 2500.0);
          send_frame(l, 2, 40, 120, 6, 1'b1);
          send_frame(l, 1, 40, 120, 6, 1'b1);
          join_count--;
        end
      join_none
    end
    overflow_stall_end(resume);
    wait (join_count == 0);
    wait_drained();
    for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_EVENTS + 8'(lane));
    overflow_counts(2, 1'b1);

    note("a frame start whose code word finds no room: outside a frame, behind a held half, and joined");
    for (int lane = 0; lane < 3; lane++) refused_start(lane, (lane == 0) ? -1 : 18 + lane);
  endtask

  // a frame of whole beats: a frame start, a line start and 8 * beats - 14 payload words, a line end and a frame end
  task automatic frame_of_beats(int lane, int beats);
    push_sync(lane, CODE_FRAME_START);
    push_filler(lane, 2);
    push_sync(lane, CODE_LINE_START);
    for (int i = 0; i < 8 * beats - 14; i++) begin
      push_word(lane, random_word(random_payload()));
      if (i % 64 == 63) wait_queue(lane, 32);
    end
    push_sync(lane, CODE_LINE_END);
    push_filler(lane, 2);
    push_sync(lane, CODE_FRAME_END);
    push_filler(lane, 2);
  endtask

  // with st_ready low from an empty block, one lane takes 1,044 words: its banks, its beat buffer and the drain's
  // two registers. Whole frames fill all of it, or all but 4 beats, which a frame then fills up to its payload
  // words, before a frame start whose code word finds no room.
  task automatic refused_start(int lane, int payloads);
    int beats = (payloads < 0) ? 261 : 257;
    wait_drained();
    wait_cycles(100);
    @(negedge core_clk);
    ready_level = 1'b0;
    while (beats > 0) begin
      frame_of_beats(lane, (beats > 29) ? 29 : beats);
      beats -= (beats > 29) ? 29 : beats;
    end
    wait_queue(lane, 0);
    wait_lane_cycles(lane, 8);
    refuse_start[lane] = (payloads < 0) ? 1 : 2;
    if (payloads >= 0) begin
      push_sync(lane, CODE_FRAME_START);
      push_filler(lane, 2);
      push_sync(lane, CODE_LINE_START);
      for (int i = 0; i < payloads; i++) push_word(lane, random_word(random_payload()));
    end
    push_sync(lane, CODE_FRAME_START);
    push_filler(lane, 2);
    push_sync(lane, CODE_LINE_START);
    for (int i = 0; i < 10; i++) push_word(lane, random_word(random_payload()));
    push_sync(lane, CODE_LINE_END);
    push_filler(lane, 2);
    push_sync(lane, CODE_FRAME_END);
    push_filler(lane, 2);
    wait_queue(lane, 0);
    wait_lane_cycles(lane, 12);
    wait_cycles(20);
    if (refuse_start[lane] != 0) fail($sformatf("bench: lane %0d passed no frame start to refuse", lane));
    ready_level = 1'b1;
    wait_cycles(50);
    send_frame(lane, 1, 20, 40, 6, 1'b1);
    wait_drained();
    read_check(ADDR_LANE_EVENTS + 8'(lane));
  endtask

  // a data word that only the right offset matches, ahead of a frame start. The last idle word must
  // still see a second match in its own lane cycle, which lies 15 bits back when link words end at raw
  // bit 15 or later, and otherwise between the idle word and this one.
  function automatic logic [19:0] telling_word(logic [19:0] previous, logic [19:0] next, int last);
    for (int tries = 0; tries < 100000; tries++) begin
      logic [19:0] word = random_word(random_payload());
      logic [59:0] bits = {next, word, previous};
      bit clean = 1'b1;
      bit held = (last >= 15);
      for (int ending = 20; ending < 59 - last; ending++) begin
        bit match = (ending != 39) && word_matches(bits[ending-19+:20]);
        if (ending < 39 - last) held |= match;
        else clean &= !match;
      end
      if (clean && held) return word;
    end
    fail("bench: no word tells the offsets apart");
    return '0;
  endfunction

  // counts past 15 matches must hold, so the lane locks at the first word that only one offset matches
  task automatic lock_after_idle(int lane, int run_length, int offset);
    logic [19:0] idle = encode_word(16'h0FF0, 1'b0);
    // the inverted frame start always matches two bits early, so it is sent plain
    logic [19:0] start = encode_word(CODE_FRAME_START, 1'b0);
    logic [19:0] telling;
    link_stop(lane);
    wait_lane_cycles(lane, 16);
    if (model_locked[lane]) fail($sformatf("bench: lane %0d still locked on an idle link", lane));
    link_start(lane, offset);
    telling = telling_word(idle, start, (lane_link_offset[lane] + 19) % 20);
    for (int i = 0; i < run_length - 1; i++) push_word(lane, idle);
    lock_at_tag[lane] = 1'b1;
    push_word(lane, telling, 1'b1);
    push_word(lane, start);
    push_filler(lane, 2);
    push_sync(lane, CODE_LINE_START);
    for (int i = 0; i < 8; i++) push_word(lane, random_word(random_payload()));
    push_sync(lane, CODE_LINE_END);
    push_filler(lane, 2);
    push_sync(lane, CODE_FRAME_END);
    push_filler(lane, 4);
    wait_queue(lane, 0);
    wait_lane_cycles(lane, 10);
    if (lock_at_tag[lane]) fail($sformatf("bench: lane %0d never captured the word after the idle run", lane));
    if (offset % 5 == 0) read_check(ADDR_STATUS);
  endtask

  // CLOCK_TIMEOUT above 4096, checked on both sides of the timeout
  task automatic long_clock_stop(int lane);
    real stop;
    real timeout = real'(clock_timeout_model) * core_period;
    wait_lock(lane);
    push_sync(lane, CODE_FRAME_START);
    push_filler(lane, 2);
    send_line(lane, 30, 2);
    push_sync(lane, CODE_LINE_START);
    for (int i = 0; i < 200; i++) push_word(lane, random_word(random_payload()));
    wait_queue(lane, 100);
    stop_lane_clock(lane);
    stop = lane_clock_change[lane];
    clock_stop_abort(lane, stop);
    wait_until(stop + timeout - 300.0 * core_period);
    read_check(ADDR_STATUS);
    read_check(ADDR_LANE_EVENTS + 8'(lane));
    wait_until(stop + timeout + 40.0 * core_period);
    read_check(ADDR_STATUS);
    read_check(ADDR_LANE_EVENTS + 8'(lane));
    start_lane_clock(lane);
    push_sync(lane, CODE_LINE_END);
    push_filler(lane, 2);
    push_sync(lane, CODE_FRAME_END);
    wait_lane_cycles(lane, 40);
    read_check(ADDR_STATUS);
    send_frame(lane, 2, 20, 60, 6, 1'b1);
  endtask

  task automatic test_limits();
    int counts [4] = '{4, 2, 3, 5};

    // runs one word past a multiple of 16, where a count that wrapped instead of holding at 15 falls
    // short, at every offset of every lane
    note("idle runs of 33 and 49 words at all 20 offsets, then the word that tells the offsets apart");
    for (int lane = 0; lane < 4; lane++) begin
      reg_write_value(ADDR_LANE_CONFIG + 8'(lane), {24'h0, 4'h2, 4'(counts[(lane + int'(seed)) % 4])});
    end
    for (int lane = 0; lane < 4; lane++) wait_settings(lane);
    join_count = 4;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      fork
        begin
          int offsets [$];
          for (int i = 0; i < 20; i++) offsets.push_back(i);
          offsets.shuffle();
          foreach (offsets[i]) lock_after_idle(l, (i % 4 == 3) ? 49 : 33, offsets[i]);
          send_frame(l, 1, 20, 40, 6, 1'b1);
          join_count--;
        end
      join_none
    end
    wait (join_count == 0);

    note("every lane clock stops for longer than a timeout of 5000 core cycles");
    reg_write_value(ADDR_CLOCK_TIMEOUT, 32'd5000);
    join_count = 4;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      fork
        begin
          #(1500.0 * real'(l));
          long_clock_stop(l);
          join_count--;
        end
      join_none
    end
    wait (join_count == 0);
    for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_EVENTS + 8'(lane));
  endtask

  task automatic bc_frame_after(int lane, int idle_bits);
    logic [1:0] kind = 2'($urandom);
    logic [7:0] data = (kind == 2'd0 || kind == 2'd3) ? 8'h00 : 8'($urandom);
    bc_busy[lane] = 1'b1;
    #(1.0e9 / bc_rate_hz() * real'(idle_bits));
    bc_send(lane, 1'($urandom), kind, data, 1'($urandom), 1'b0);
    bc_busy[lane] = 1'b0;
  endtask

  task automatic held_frames(int count);
    join_count = 4;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      fork
        begin
          repeat (count) bc_frame_after(l, $urandom_range(8, 4));
          join_count--;
        end
      join_none
    end
    wait (join_count == 0);
    wait_cycles(60);
  endtask

  // capture mode (scan_mode 1, scan_en 0) has no specified behaviour. Its reset synchronizers are held
  // inactive, so a lane reset bit is expected to do no more than mask the lane's event offers, and every
  // event that waits behind it is expected to reach the log, in order and with its own frame's stamp, once
  // the bit clears. Each lane sends two frames while held, because a receiver holds two events.
  task automatic test_scan_capture();
    reg_write_value(ADDR_BC_CONFIG, {8'h0, BC_CONFIG_RESET[23:16], bc_step_for(5.0e6)});
    for (int lane = 0; lane < 4; lane++) begin
      bc_error[lane] = (real'($urandom_range(200, 0)) - 100.0) / 10000.0;
      wait_lane_out_of_reset(lane);
    end

    // lane clocks stop, as every lane root takes core_clk in test mode
    for (int lane = 0; lane < 4; lane++) stop_lane_clock(lane);
    @(negedge core_clk);
    scan_mode = 1'b1;
    test_mode = 1'b1;

    note("test mode: every lane held with two frames, the bits cleared inside a third");
    reg_write_value(ADDR_CONTROL, 32'hF);
    held_frames(2);
    read_check(ADDR_EVENT_STATUS);
    read_check(ADDR_EVENT_DATA2);
    for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_EVENTS + 8'(lane));

    // the bits clear 9 to 12 bits into every lane's third frame
    begin
      real bit_ns = 1.0e9 / bc_rate_hz();
      join_count = 4;
      for (int lane = 0; lane < 4; lane++) begin
        automatic int l = lane;
        automatic int idle = $urandom_range(7, 4);
        fork
          begin
            bc_frame_after(l, idle);
            join_count--;
          end
        join_none
      end
      #(16.0 * bit_ns);
      reg_write_value(ADDR_CONTROL, 32'h0);
      wait (join_count == 0);
      wait_cycles(60);
    end
    read_check(ADDR_EVENT_STATUS);
    log_read_all();
    for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_EVENTS + 8'(lane));

    note("test mode: lanes 1 and 3 held while lanes 0 and 2 deliver");
    reg_write_value(ADDR_CONTROL, 32'hA);
    held_frames(2);
    read_check(ADDR_EVENT_STATUS);
    log_read_all();
    reg_write_value(ADDR_CONTROL, 32'h0);
    wait_cycles(60);
    read_check(ADDR_EVENT_STATUS);
    log_read_all();
    for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_EVENTS + 8'(lane));

    // functional mode starts again from a core reset, since test mode leaves no defined state
    note("functional mode after a core reset");
    @(negedge core_clk);
    scan_mode = 1'b0;
    test_mode = 1'b0;
    take_port();
    core_reset_pulse(4);
    first_access_after_core_reset();
    give_port();
    for (int lane = 0; lane < 4; lane++) start_lane_clock(lane);
    for (int lane = 0; lane < 4; lane++) wait_lane_out_of_reset(lane);
    join_count = 4;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      fork
        begin
          link_start(l);
          send_frame(l, 1, 20, 40, 6, 1'b1);
          bc_frame_after(l, 4);
          join_count--;
        end
      join_none
    end
    wait (join_count == 0);
  endtask

  // core_rst_n low for four core cycles, raised a quarter lane period after a rising edge of the lane clock
  task automatic core_reset_between_edges(int lane);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_assert();
    wait_cycles(4);
    @(posedge lane_clk[lane]);
    #(lane_period[lane] / 4.0);
    core_rst_n = 1'b1;
    core_reset_release();
    ready_level = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // a plain frame start behind a zero payload also matches at a second offset, so on lane edge 6 it cannot
  // lock the lane and is not passed, while on edge 7 it opens a frame
  task automatic test_reset_release();
    logic [19:0] blank = encode_word(16'h0000, 1'b0);
    for (int round = 0; round < 4; round++) begin
      bit by_core = (round < 2);
      int start_edge [4];
      for (int lane = 0; lane < 4; lane++) begin
        start_edge[lane] = ((lane + round) % 2 == 0) ? 6 : 7;
        lane_idle_word[lane] = blank;
        lane_idle_filler[lane] = 1'b1;
        link_start(lane, 0);
      end
      for (int lane = 0; lane < 4; lane++) wait_lane_out_of_reset(lane);
      for (int lane = 0; lane < 4; lane++) wait_queue(lane, 0);
      wait_cycles(20);
      note($sformatf("%s reset, frame starts on lane edges %0d %0d %0d %0d after it clears",
                     by_core ? "core" : "lane", start_edge[0], start_edge[1], start_edge[2], start_edge[3]));
      release_start_edge = start_edge;
      if (by_core) begin
        take_port();
        core_reset_between_edges(round);
        first_access_after_core_reset();
        give_port();
      end else begin
        lane_reset_pulse(4'hF, 1'b0);
      end
      for (int lane = 0; lane < 4; lane++) wait_lane_out_of_reset(lane);
      for (int lane = 0; lane < 4; lane++) wait_lane_cycles(lane, 30);
      wait_cycles(100);
      read_check(ADDR_STATUS);
      for (int lane = 0; lane < 4; lane++) begin
        int expected = (start_edge[lane] == 6) ? 0 : 1;
        read_check(ADDR_LANE_EVENTS + 8'(lane));
        if (accepted_beats[lane] != expected)
          fail($sformatf("lane %0d: %0d beats after the reset with the frame start on lane edge %0d, expected %0d",
                         lane, accepted_beats[lane], start_edge[lane], expected));
      end
    end
  endtask

  // LANE_CONFIG rewritten while a lane reset is held. The lane must lock on the zero payloads of lane edges 3 to 6
  // after the clear, with the reset match count of 4 or sooner with the new value, so a frame start on edge 7 opens
  // a frame. A larger count applied there, such as the value from before the reset, loses the frame.
  task automatic settings_across_reset(int lane, logic [7:0] previous_config, logic [7:0] next_config,
                                      int start_edge);
    logic [19:0] blank = encode_word(16'h0000, 1'b0);

    note($sformatf("lane %0d: LANE_CONFIG %h, %h written during a lane reset, frame start on lane edge %0d", lane,
                   previous_config, next_config, start_edge));
    reg_write_value(ADDR_LANE_CONFIG + 8'(lane), {24'h0, previous_config});
    wait_settings(lane);
    wait_lane_cycles(lane, 20);
    read_check(ADDR_STATUS);

    // frame sent after the release
    release_queue[lane] = '{encode_word(CODE_FRAME_START, 1'b0), encode_word(CODE_LINE_START, 1'b0)};
    repeat (6) release_queue[lane].push_back(encode_word(16'h1234, 1'b0));
    release_queue[lane].push_back(encode_word(CODE_LINE_END, 1'b0));
    repeat (2) release_queue[lane].push_back(blank);
    release_queue[lane].push_back(encode_word(CODE_FRAME_END, 1'b0));

    // reset, new settings, release
    control_set(lane, 1'b1);
    release_start_edge[lane] = start_edge;
    reg_write_value(ADDR_LANE_CONFIG + 8'(lane), {24'h0, next_config}, 3);
    control_set(lane, 1'b0, 3);

    // whole frame on the storage link
    wait_lane_out_of_reset(lane);
    wait_lane_cycles(lane, start_edge + 20);
    wait_cycles(40);
    if (!lane_broken[lane] && (accepted_beats[lane] != 3 || remaining_halfwords(epochs[lane][$]) != 0))
      fail($sformatf("lane %0d: %0d of 3 beats after LANE_CONFIG %h, then %h during the reset, frame start on edge %0d",
                     lane, accepted_beats[lane], previous_config, next_config, start_edge));
    read_check(ADDR_STATUS);
    read_check(ADDR_LANE_CONFIG + 8'(lane));
  endtask

  // zero payloads with the DC flag at 0 match at no other offset
  task automatic test_reset_settings();
    logic [19:0] blank = encode_word(16'h0000, 1'b0);

    note("settings rewritten during a lane reset, then a frame in the first words after the release");
    for (int lane = 0; lane < 4; lane++) begin
      lane_idle_word[lane] = blank;
      lane_idle_filler[lane] = 1'b1;
      link_start(lane, 0);
      settings_across_reset(lane, 8'h2F, 8'h21, 12);
      settings_across_reset(lane, 8'h2F, 8'h21, 7);
      settings_across_reset(lane, 8'hE7, 8'h72, 7);
      link_stop(lane);
      lane_idle_filler[lane] = 1'b0;
    end
  endtask

  // the abort count while aborts keep coming: every abort whose cause lies a settling time before the read has
  // counted, and none whose cause comes after it
  task automatic check_abort_count(int lane);
    logic [31:0] value;
    real start = $realtime;
    int surely = 0;
    int possibly = 0;
    reg_read(ADDR_LANE_EVENTS + 8'(lane), value);
    foreach (abort_causes[lane][i]) begin
      if (abort_causes[lane][i] < start - lane_settle(lane) - 4.0 * core_period) surely++;
      if (abort_causes[lane][i] < $realtime) possibly++;
    end
    if (surely > 255) surely = 255;
    if (possibly > 255) possibly = 255;
    if (int'(value[7:0]) < surely || int'(value[7:0]) > possibly)
      fail($sformatf("lane %0d: abort count %0d during a run of aborts, expected %0d to %0d", lane, value[7:0],
                     surely, possibly));
  endtask

  // a frame start inside a line, with the fewest idle words the link allows before the next line start
  task automatic restart_in_line(int lane, int first, int second);
    push_sync(lane, CODE_FRAME_START);
    push_filler(lane, 2);
    push_sync(lane, CODE_LINE_START);
    for (int i = 0; i < first; i++) push_word(lane, random_word(random_payload()));
    push_sync(lane, CODE_FRAME_START);
    push_filler(lane, 2);
    push_sync(lane, CODE_LINE_START);
    scan_lines[lane].push_back(second);
    for (int i = 0; i < second; i++) begin
      logic [15:0] payload = random_payload();
      scan_payloads[lane].push_back(payload);
      push_word(lane, random_word(payload));
    end
    push_sync(lane, CODE_LINE_END);
    push_filler(lane, 2);
    push_sync(lane, CODE_FRAME_END);
    push_filler(lane, 4);
    wait_queue(lane, 0);
  endtask

  task automatic test_restart();
    note("a frame start inside a line, then a line at once, on each lane alone");
    for (int lane = 0; lane < 4; lane++) begin
      link_start(lane);
      wait_lock(lane);
      scan_begin(lane);
      for (int first = 1; first <= 8; first++) restart_in_line(lane, first, $urandom_range(40, 8));
      wait_lane_cycles(lane, 40);
      wait_cycles(40);
      read_check(ADDR_LANE_EVENTS + 8'(lane));
      scan_lines_check(lane);
      scan_on[lane] = 1'b0;
      link_stop(lane);
    end

    note("every lane: 400 frame starts two idle words apart");
    for (int lane = 0; lane < 4; lane++) link_start(lane);
    for (int lane = 0; lane < 4; lane++) wait_lock(lane);
    for (int lane = 0; lane < 4; lane++) scan_begin(lane);
    join_count = 4;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      fork
        begin
          for (int i = 0; i < 400; i++) begin
            push_sync(l, CODE_FRAME_START);
            push_filler(l, 2);
            if (i % 8 == 7) wait_queue(l, 24);
          end
          push_sync(l, CODE_FRAME_END);
          push_filler(l, 4);
          join_count--;
        end
      join_none
    end
    #(5500.0);
    for (int lane = 0; lane < 4; lane++) check_abort_count(lane);
    wait (join_count == 0);
    wait_drained();
    for (int lane = 0; lane < 4; lane++) read_check(ADDR_LANE_EVENTS + 8'(lane));
    for (int lane = 0; lane < 4; lane++) scan_starts_check(lane);
  endtask

  // setup
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.121;
    if (!$value$plusargs("trace_from=%f", trace_from)) trace_from = -1.0;
    if (!$value$plusargs("trace_to=%f", trace_to)) trace_to = -1.0;
    void'($urandom(seed));
    time_base = {32'($urandom), 32'($urandom)};
    time_inverse = odd_inverse(time_step);
    for (int lane = 0; lane < 4; lane++) begin
      if (test_name == "workload" || test_name == "drain" || test_name == "restart" || test_name == "reset_settings")
        lane_period[lane] = 12.5;
      else lane_period[lane] = 12.5 + real'($urandom_range(1250, 0)) / 100.0;
    end
    if (test_name != "workload" && test_name != "drain" && test_name != "overflow" && test_name != "restart" &&
        test_name != "reset_settings") begin
      int slow;
      slow = $urandom_range(3, 0);
      lane_period[slow] = 50.0;

      // one lane at 80 MHz for the settings rewritten during a lane reset
      if (test_name == "settings") lane_period[(slow + 1) % 4] = 12.5;
    end

    // a stall of 34 us must fill every lane
    if (test_name == "overflow") begin
      for (int lane = 0; lane < 4; lane++) lane_period[lane] = 12.5 + real'($urandom_range(50, 0)) / 100.0;
    end

    // the record burst after a lost frame end meets the tightest stamp budget at 80 MHz
    if (test_name == "faults") lane_period[3] = 12.5;
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane] = lane_period[lane] * real'($urandom_range(999, 0)) / 1000.0;
    end
    case (test_name)
      "workload": watchdog_ns = 150000.0;
      "faults", "scan_capture", "reset_release", "restart", "reset_settings": watchdog_ns = 120000.0;
      "drain", "core_reset": watchdog_ns = 250000.0;
      default: watchdog_ns = 350000.0;
    endcase
    $display("test %s seed %0d core period %0.3f ns lane periods %0.3f %0.3f %0.3f %0.3f ns", test_name, seed,
             core_period, lane_period[0], lane_period[1], lane_period[2], lane_period[3]);
    setup_done = 1'b1;
    start_background();
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "drain": test_drain();
      "settings": test_settings();
      "faults": test_faults();
      "lane_reset": test_lane_reset();
      "core_reset": test_core_reset();
      "reset_sweep": test_reset_sweep();
      "overflow": test_overflow();
      "limits": test_limits();
      "scan_capture": test_scan_capture();
      "reset_release": test_reset_release();
      "restart": test_restart();
      "reset_settings": test_reset_settings();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (setup_done);
    #(watchdog_ns);
    $display("watchdog: run did not finish in %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
