package wps_model;

  localparam int MAX_ROWS = 1 << 17;
  localparam int ENGINES = 8;
  localparam int COLUMNS = 128;
  localparam int LINE_WORDS = 24;
  localparam int SNAPSHOT_BOUND = 180;

  // a load is judged from its port becoming idle only when the SNAP that
  // tags its slot reached the pins this many clk_core cycles earlier, so
  // that the tag, which the pins do not show, surely came first
  localparam int TAG_MARGIN = 1000;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ROWS = 12'h00c;
  localparam logic [11:0] REG_ENGINE = 12'h010;
  localparam logic [11:0] REG_ABORT_SEQ = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5750_5331;
  localparam logic [31:0] CTRL_RESET = 32'h0000_00ff;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;
  localparam logic [31:0] CTRL_MASK = 32'h0000_01ff;
  localparam int FLUSH_BIT = 8;

  // malformed upstream messages
  localparam int BAD_LINE_LENGTH = 1;
  localparam int BAD_SNAP_LENGTH = 2;
  localparam int BAD_LINE_OUTSIDE = 3;
  localparam int BAD_LINE_AFTER = 4;
  localparam int BAD_SNAP_UNASKED = 5;

  // message types
  localparam logic [7:0] TYPE_ROW = 8'h01;
  localparam logic [7:0] TYPE_CTX = 8'h02;
  localparam logic [7:0] TYPE_LINE = 8'h03;
  localparam logic [7:0] TYPE_SNAP = 8'h11;
  localparam logic [7:0] TYPE_LINE_UP = 8'h13;

  typedef struct {
    int seq;
    int epoch;
    int engine;
    bit vvc;
    bit ctu128;
    int init_type;
    int qp;
    int first_col;
    int width;
    int row_y;
    int columns;
    bit barrier;
    bit ctx_snapshot;
    bit capture;
    bit no_upper;
    int base;
    int prior_engine;
    bit row_received;
    real row_time;
    real idle_time;
    bit idle_steady;
    real taken_time;
    bit idle_port;
    bit row_shown;
    bit ctx_received;
    int lines_received;
    real downstream_time;
    int credits;
    real credits_time;
    int progress;
    int lines_sent;
    bit snap_sent;
    real snap_time;
    bit finished;
    real finish_time;
    bit aborted;
  } row_t;

  // rows by uid, the count of rows dealt since the start of the run
  row_t rows [MAX_ROWS];
  int row_count;
  int epoch;
  int epoch_first;

  // line store: which rows sent a LINE header for a column, and with data
  logic [COLUMNS-1:0] line_seen [MAX_ROWS];
  logic [COLUMNS-1:0] line_full [MAX_ROWS];
  logic [COLUMNS-1:0] line_done [MAX_ROWS];
  int overtakes;
  int lines_compared;
  int snapshots_compared;
  int inits_compared;
  int barriers_checked;

  // init contexts seen per codec, init type and qp
  logic [63:0] init_words [2][3][64][64];
  bit init_known [2][3][64];

  // dispatcher
  bit slice_vvc;
  bit slice_ctu128;
  int slice_init;
  int slice_qp;
  bit geometry_valid;
  int geometry_first;
  int geometry_width;
  bit geometry_ctu128;
  int last_engine;
  logic [7:0] ctrl_enable;
  logic [7:0] active_enable;
  logic [7:0] aborted_mask;
  bit desc_error;
  int dealt;
  int engine_base [ENGINES];
  int engine_rows [ENGINES][$];

  // clocks, for figures and bounds
  real core_period;
  real engine_period [ENGINES];

  // engine behaviour
  int knob_tx_ready [ENGINES];
  int knob_rx_gap [ENGINES];
  int knob_decode_min [ENGINES];
  int knob_decode_max [ENGINES];
  int knob_empty [ENGINES];
  int knob_progress_late [ENGINES];
  int knob_payload_gap [ENGINES];
  int knob_junk_header [ENGINES];
  bit knob_snap_hold;
  bit knob_snap_last;
  int knob_snap_gap [ENGINES];
  bit snapshot_timing;
  int knob_extra_snap [ENGINES];
  int knob_unknown_msg [ENGINES];
  int knob_drop_gap [ENGINES];
  int knob_disabled_progress [ENGINES];
  int knob_bad_kind [ENGINES];
  real knob_ctx_stall [ENGINES];
  int knob_start_late [ENGINES];
  int knob_progress_delay [ENGINES];

  // what the engines are doing, for tests that act at a point
  int engine_snap_beats [ENGINES];
  int engine_snap_uid [ENGINES];
  real engine_last_progress [ENGINES];
  real engine_last_upstream [ENGINES];
  int engine_upstream_beats [ENGINES];
  int engine_progress_total [ENGINES];
  int engine_extra_sent [ENGINES];
  int engine_beats_in [ENGINES];
  int engine_snapshot_beats [ENGINES];
  int engine_credits_in [ENGINES];

  // figures
  int snapshot_worst;
  int snapshot_loads;
  bit idle_timing;
  int idle_loads;
  int idle_worst;
  real latency_worst;
  int latency_events;
  bit row_timing;
  int row_latency_events;
  int row_latency_worst;
  bit latency_pending [ENGINES];
  int latency_uid [ENGINES];
  int latency_target [ENGINES];
  real latency_start [ENGINES];
  real latency_bound [ENGINES];

  int errors;
  int error_limit;
  bit verbose;
  int checks;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void init();
    row_count = 0;
    epoch = 0;
    epoch_first = 0;
    errors = 0;
    error_limit = 30;
    overtakes = 0;
    lines_compared = 0;
    snapshots_compared = 0;
    inits_compared = 0;
    barriers_checked = 0;
    verbose = 0;
    checks = 0;
    snapshot_worst = -1;
    snapshot_loads = 0;
    latency_worst = -1.0;
    latency_events = 0;
    row_timing = 1;
    row_latency_events = 0;
    row_latency_worst = -1;
    ctrl_enable = 8'hff;
    active_enable = 8'hff;
    knob_snap_hold = 0;
    knob_snap_last = 0;
    snapshot_timing = 0;
    idle_timing = 0;
    idle_loads = 0;
    idle_worst = -1;
    core_period = 1.111;
    for (int p = 0; p < ENGINES; p++) begin
      engine_period[p] = 1.112;
      knob_tx_ready[p] = 100;
      knob_rx_gap[p] = 0;
      knob_decode_min[p] = 4;
      knob_decode_max[p] = 20;
      knob_empty[p] = 10;
      knob_progress_late[p] = 50;
      knob_payload_gap[p] = 0;
      knob_junk_header[p] = 0;
      knob_extra_snap[p] = 0;
      knob_unknown_msg[p] = 0;
      knob_drop_gap[p] = 0;
      knob_disabled_progress[p] = 0;
      knob_bad_kind[p] = 0;
      knob_ctx_stall[p] = 0.0;
      knob_start_late[p] = 0;
      knob_progress_delay[p] = 0;
      knob_snap_gap[p] = 0;
      engine_snap_beats[p] = 0;
      engine_snap_uid[p] = -1;
      engine_last_progress[p] = 0.0;
      engine_last_upstream[p] = 0.0;
      engine_upstream_beats[p] = 0;
      engine_progress_total[p] = 0;
      engine_extra_sent[p] = 0;
      engine_beats_in[p] = 0;
      engine_snapshot_beats[p] = 0;
      engine_credits_in[p] = 0;
      latency_pending[p] = 0;
      engine_base[p] = 0;
      engine_rows[p].delete();
    end
    for (int v = 0; v < 2; v++) begin
      for (int t = 0; t < 3; t++) begin
        for (int q = 0; q < 64; q++) begin
          init_known[v][t][q] = 0;
        end
      end
    end
    dispatcher_reset();
  endfunction

  // dispatcher state after reset or flush
  function automatic void dispatcher_reset();
    slice_vvc = 0;
    slice_ctu128 = 0;
    slice_init = 0;
    slice_qp = 0;
    geometry_valid = 0;
    last_engine = ENGINES - 1;
    aborted_mask = 8'h00;
    desc_error = 0;
    dealt = 0;
  endfunction

  // a core reset or a flush starts a new epoch
  function automatic void new_epoch(bit core_reset);
    epoch++;
    epoch_first = row_count;
    dispatcher_reset();
    if (core_reset) begin
      ctrl_enable = 8'hff;
    end
    for (int p = 0; p < ENGINES; p++) begin
      latency_pending[p] = 0;
    end
  endfunction

  // descriptor words
  function automatic logic [31:0] slice_word(bit vvc, bit ctu128, int init_type, int qp);
    logic [31:0] word;
    word = 32'h0;
    word[31:28] = 4'd1;
    word[27] = vvc;
    word[26] = ctu128;
    word[25:24] = 2'(init_type);
    word[21:16] = 6'(qp);
    return word;
  endfunction

  function automatic logic [31:0] row_word(bit above, bit above_right, int first_col, int width, int row_y);
    logic [31:0] word;
    word = 32'h0;
    word[31:28] = 4'd2;
    word[27] = above;
    word[26] = above_right;
    word[25:19] = 7'(first_col);
    word[18:11] = 8'(width);
    word[10:3] = 8'(row_y);
    return word;
  endfunction

  // engine data, distinct per row, column and word
  function automatic logic [31:0] mix(int a, int b, int c);
    logic [31:0] x;
    x = 32'(a) * 32'h9e37_79b1;
    x = x ^ (32'(b) * 32'h85eb_ca6b);
    x = x ^ (32'(c) * 32'hc2b2_ae35);
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic [63:0] line_word(int uid, int column, int index);
    return {16'(uid), 8'(column), 8'(index), mix(uid, column + 1, index)};
  endfunction

  function automatic logic [63:0] snap_word(int uid, int index);
    return {16'(uid), 8'hc5, 8'(index), mix(uid, 1000, index)};
  endfunction

  function automatic int ctus_per_column(int uid);
    return rows[uid].ctu128 ? 2 : 1;
  endfunction

  function automatic int ctx_beats(int uid);
    if (!rows[uid].vvc) begin
      return 16;
    end
    return rows[uid].ctx_snapshot ? 80 : 32;
  endfunction

  function automatic int snap_beats(int uid);
    return rows[uid].vvc ? 80 : 16;
  endfunction

  function automatic int capture_ctu(int uid);
    return rows[uid].vvc ? 0 : 1;
  endfunction

  function automatic bit covers(int uid, int column);
    return column >= rows[uid].first_col && column < rows[uid].first_col + rows[uid].columns;
  endfunction

  // parser word taken by the block
  function automatic void accept_word(logic [31:0] word, real now);
    int width;
    int first;
    int per_ctu;
    int engine;
    bit barrier;
    int uid;
    if (word[31:28] == 4'd1) begin
      slice_vvc = word[27];
      slice_ctu128 = word[26];
      slice_init = int'(word[25:24]);
      slice_qp = int'(word[21:16]);
      return;
    end
    if (word[31:28] != 4'd2) begin
      desc_error = 1;
      return;
    end
    width = int'(word[18:11]);
    first = int'(word[25:19]);
    per_ctu = slice_ctu128 ? 2 : 1;
    if (width == 0 || first + width * per_ctu > COLUMNS) begin
      desc_error = 1;
      return;
    end

    barrier = !geometry_valid || first != geometry_first || width != geometry_width || slice_ctu128 != geometry_ctu128;
    if (barrier) begin
      active_enable = ctrl_enable;
    end
    engine = next_engine();
    if (engine < 0) begin
      fail($sformatf("parser word %08h accepted with no eligible engine", word));
      return;
    end

    uid = row_count;
    row_count++;
    if (verbose) begin
      $display("%0.3f ns: row seq %0d taken from the parser, dealt to engine %0d", now, dealt & 16'hffff, engine);
    end
    rows[uid] = '{default: 0};
    rows[uid].seq = dealt & 16'hffff;
    rows[uid].epoch = epoch;
    rows[uid].vvc = slice_vvc;
    rows[uid].ctu128 = slice_ctu128;
    rows[uid].init_type = slice_init;
    rows[uid].qp = slice_qp;
    rows[uid].first_col = first;
    rows[uid].width = width;
    rows[uid].row_y = int'(word[10:3]);
    rows[uid].columns = width * per_ctu;
    rows[uid].barrier = barrier;
    if (slice_vvc) begin
      rows[uid].ctx_snapshot = !barrier && word[27];
      rows[uid].capture = 1;
    end else begin
      rows[uid].ctx_snapshot = !barrier && word[26];
      rows[uid].capture = width >= 2;
    end
    rows[uid].no_upper = barrier || !word[27];
    rows[uid].taken_time = now;
    line_seen[uid] = '0;
    line_full[uid] = '0;
    line_done[uid] = '0;
    deal_row(uid, engine, now);

    geometry_valid = 1;
    geometry_first = first;
    geometry_width = width;
    geometry_ctu128 = slice_ctu128;
    dealt++;
  endfunction

  // round robin over enabled ports that are not aborted
  function automatic int next_engine();
    for (int step = 1; step <= ENGINES; step++) begin
      int candidate;
      candidate = (last_engine + step) % ENGINES;
      if (active_enable[candidate] && !aborted_mask[candidate]) begin
        return candidate;
      end
    end
    return -1;
  endfunction

  function automatic void deal_row(int uid, int engine, real now);
    rows[uid].engine = engine;
    rows[uid].prior_engine = last_engine;
    rows[uid].base = engine_base[engine];
    rows[uid].idle_port = !rows[uid].barrier && port_idle(engine, uid, now);
    engine_base[engine] += rows[uid].width;
    engine_rows[engine].push_back(uid);
    last_engine = engine;
  endfunction

  // the mask is taken when a barrier row is dealt, so a write to ENABLE
  // while a barrier row waits for earlier rows belongs to that row, and it
  // and every row after it are dealt again
  function automatic void enable_changed(real now);
    int waiting;
    int depth [ENGINES];
    waiting = -1;
    for (int uid = epoch_first; uid < row_count && waiting < 0; uid++) begin
      if (!rows[uid].finished) begin
        for (int later = uid + 1; later < row_count && waiting < 0; later++) begin
          if (rows[later].barrier) begin
            waiting = later;
          end
        end
        break;
      end
    end
    if (waiting < 0) begin
      return;
    end
    // only rows that no engine has seen and that stand at the ends of their
    // engines' lists, which an engine reset may have cleared
    for (int e = 0; e < ENGINES; e++) begin
      depth[e] = 0;
    end
    for (int uid = row_count - 1; uid >= waiting; uid--) begin
      int engine;
      int index;
      engine = rows[uid].engine;
      index = engine_rows[engine].size() - 1 - depth[engine];
      if (rows[uid].row_received || index < 0 || engine_rows[engine][index] != uid) begin
        return;
      end
      depth[engine]++;
    end
    for (int uid = row_count - 1; uid >= waiting; uid--) begin
      int engine;
      engine = rows[uid].engine;
      void'(engine_rows[engine].pop_back());
      engine_base[engine] -= rows[uid].width;
    end
    last_engine = rows[waiting].prior_engine;
    for (int uid = waiting; uid < row_count; uid++) begin
      int engine;
      if (rows[uid].barrier) begin
        active_enable = ctrl_enable;
      end
      engine = next_engine();
      if (engine < 0) begin
        fail($sformatf("ENABLE %02h leaves no eligible engine for row seq %0d", ctrl_enable, rows[uid].seq));
        return;
      end
      if (verbose) begin
        $display("%0.3f ns: row seq %0d dealt again, to engine %0d, after a write to ENABLE", now, rows[uid].seq, engine);
      end
      deal_row(uid, engine, now);
    end
  endfunction

  function automatic bit row_done(int uid);
    if (rows[uid].progress < rows[uid].width) begin
      return 0;
    end
    if (rows[uid].lines_sent < rows[uid].columns) begin
      return 0;
    end
    return !rows[uid].capture || rows[uid].snap_sent;
  endfunction

  function automatic void update_finished(int uid, real now);
    if (!rows[uid].finished && row_done(uid)) begin
      rows[uid].finished = 1;
      rows[uid].finish_time = now;
    end
  endfunction

  // credits that row uid may hold by the grant rule
  function automatic int allowed_credits(int uid);
    int done;
    int width;
    width = rows[uid].width;
    if (rows[uid].barrier) begin
      return width;
    end
    done = rows[uid - 1].progress;
    if (done >= width) begin
      return width;
    end
    return (done > 1) ? done - 1 : 0;
  endfunction

  // an engine reset: the rows that its port held are aborted
  function automatic void engine_reset(int p, real now, output int held_oldest, output int recent_oldest);
    held_oldest = -1;
    recent_oldest = -1;
    for (int i = 0; i < engine_rows[p].size(); i++) begin
      int uid;
      uid = engine_rows[p][i];
      if (rows[uid].epoch == epoch && !rows[uid].aborted) begin
        if (!rows[uid].finished) begin
          rows[uid].aborted = 1;
          if (held_oldest < 0) begin
            held_oldest = uid;
          end
        end else if (now - rows[uid].finish_time < 400.0 * core_period + 40.0 * engine_period[p]) begin
          if (recent_oldest < 0) begin
            recent_oldest = uid;
          end
        end
      end
    end
    engine_rows[p].delete();
    engine_base[p] = 0;
    for (int q = 0; q < ENGINES; q++) begin
      latency_pending[q] = 0;
    end
  endfunction

  // expected writer of a column for a reader, -1 when unknown
  function automatic int line_writer(int reader, int column);
    for (int uid = reader - 1; uid >= epoch_first && uid >= 0; uid--) begin
      if (rows[uid].epoch != rows[reader].epoch) begin
        return -1;
      end
      if (covers(uid, column)) begin
        if (rows[uid].aborted) begin
          return -1;
        end
        if (!line_seen[uid][column]) begin
          if (uid == reader - 1) begin
            fail($sformatf("row seq %0d received column %0d before row seq %0d wrote it", rows[reader].seq, column, rows[uid].seq));
          end
          return -1;
        end
        if (line_full[uid][column]) begin
          return uid;
        end
      end
    end
    return -1;
  endfunction

  // contexts per codec, and the slots with no initType 0 value, from the context tables
  localparam int HEVC_CONTEXTS = 173;
  localparam int VVC_CONTEXTS = 378;

  function automatic bit no_type0_value(bit vvc, int k);
    if (!vvc) begin
      return (k >= 6 && k <= 9) || (k >= 11 && k <= 13) || (k >= 16 && k <= 26) || k == 37 || k == 38 || (k >= 55 && k <= 58);
    end
    return k == 44 || k == 45 || k == 52 || k == 53 || (k >= 75 && k <= 87) || k == 89 || k == 90 || k == 94
           || (k >= 96 && k <= 102) || (k >= 120 && k <= 129);
  endfunction

  // HEVC context state from an initValue, as the interface specification gives it
  function automatic logic [7:0] hevc_state(int init_value, int qp);
    int m;
    int n;
    int q;
    int state;
    m = (init_value / 16) * 5 - 45;
    n = (init_value % 16) * 8 - 16;
    q = qp > 51 ? 51 : qp;
    state = ((m * q) >>> 4) + n;
    state = state < 1 ? 1 : (state > 126 ? 126 : state);
    if (state > 63) begin
      return {2'b01, 6'(state - 64)};
    end
    return {2'b00, 6'(63 - state)};
  endfunction

  // VVC context state from an initValue, as the interface specification gives it
  function automatic logic [7:0] vvc_state(int init_value, int qp);
    int m;
    int n;
    int q;
    int state;
    m = init_value / 8 - 4;
    n = (init_value % 8) * 18 + 1;
    q = qp > 63 ? 63 : qp;
    state = ((m * (q - 16)) >>> 1) + n;
    state = state < 1 ? 1 : (state > 127 ? 127 : state);
    return 8'(state);
  endfunction

  // initValues of the spot values in the context tables, -1 where none is given
  function automatic int spot_init_value(bit vvc, int k, int init_type);
    if (!vvc) begin
      if (init_type != 0) begin
        return -1;
      end
      case (k)
        14: return 184;
        165: return 122;
        default: return -1;
      endcase
    end
    case (k)
      20: return init_type == 0 ? 19 : (init_type == 2 ? 18 : -1);
      46: return init_type == 0 ? 0 : -1;
      142: return 35;
      default: return -1;
    endcase
  endfunction

  // initValues of the first six HEVC slots (H.265 tables 9-5 to 9-8), by initType
  function automatic int hevc_init_value(int k, int init_type);
    int split [3][3];
    split = '{'{139, 141, 157}, '{107, 139, 126}, '{107, 139, 126}};
    case (k)
      0: return 153;
      1: return init_type == 0 ? 200 : (init_type == 1 ? 185 : 160);
      2, 3, 4: return split[init_type > 2 ? 2 : init_type][k - 2];
      default: return 154;
    endcase
  endfunction

  // init contexts: length, padding and repeatability
  function automatic void check_init(int uid, logic [63:0] words [160], int count);
    int v;
    int t;
    int q;
    int key;
    v = rows[uid].vvc ? 1 : 0;
    t = rows[uid].init_type > 2 ? 2 : rows[uid].init_type;
    q = rows[uid].qp;
    key = (!rows[uid].vvc && q > 51) ? 51 : q;
    checks++;
    if (words[count - 1] != 64'h0) begin
      fail($sformatf("row seq %0d: init contexts do not end in zero padding", rows[uid].seq));
    end
    for (int k = 0; k < count * 8; k++) begin
      logic [7:0] value;
      bit empty;
      value = words[k / 8][8 * (k % 8) +: 8];
      empty = k >= (rows[uid].vvc ? VVC_CONTEXTS : HEVC_CONTEXTS) || (t == 0 && no_type0_value(rows[uid].vvc, k));
      if (empty && value != 8'h0) begin
        fail($sformatf("row seq %0d: init context %0d is %02h where the context tables give no value", rows[uid].seq, k, value));
        break;
      end
      if (rows[uid].vvc && !empty && value == 8'h0) begin
        fail($sformatf("row seq %0d: VVC init context %0d is zero", rows[uid].seq, k));
        break;
      end
      if (spot_init_value(rows[uid].vvc, k, t) >= 0) begin
        logic [7:0] expected;
        expected = rows[uid].vvc ? vvc_state(spot_init_value(1, k, t), q) : hevc_state(spot_init_value(0, k, t), q);
        if (value != expected) begin
          fail($sformatf("row seq %0d: %s init context %0d is %02h, expected %02h for init type %0d and qp %0d",
                         rows[uid].seq, rows[uid].vvc ? "VVC" : "HEVC", k, value, expected, t, q));
          break;
        end
      end
      if (!rows[uid].vvc && k < 6 && value != hevc_state(hevc_init_value(k, t), q)) begin
        fail($sformatf("row seq %0d: HEVC init context %0d is %02h, expected %02h for init type %0d and qp %0d",
                       rows[uid].seq, k, value, hevc_state(hevc_init_value(k, t), q), t, q));
        break;
      end
      if (value[7]) begin
        fail($sformatf("row seq %0d: init context %0d is %02h, bit 7 set", rows[uid].seq, k, value));
        break;
      end
      if (!rows[uid].vvc && value[5:0] == 6'd63) begin
        fail($sformatf("row seq %0d: HEVC init context %0d has pStateIdx 63", rows[uid].seq, k));
        break;
      end
    end
    if (t == 0 && q == 26) begin
      checks++;
      if (words[0] != (rows[uid].vvc ? 64'h7f7a_7f7f_777f_7f7c : 64'h0000_4058_4f00_4807)) begin
        fail($sformatf("row seq %0d: init word 0 is %016h for init type 0 and qp 26", rows[uid].seq, words[0]));
      end
    end
    if (init_known[v][t][key]) begin
      inits_compared++;
      for (int w = 0; w < count; w++) begin
        if (init_words[v][t][key][w] != words[w]) begin
          fail($sformatf("row seq %0d: init word %0d differs for the same codec, init type %0d and qp %0d", rows[uid].seq, w, t, q));
          break;
        end
      end
    end else begin
      init_known[v][t][key] = 1;
      for (int w = 0; w < count; w++) begin
        init_words[v][t][key][w] = words[w];
      end
    end
  endfunction

  // the dispatcher is clear once the row before has reached its engine, and
  // the port waits for its next descriptor once its engine holds every
  // credit and message of its own earlier rows
  function automatic bit port_idle(int p, int uid, real now);
    int earlier;
    real margin;
    margin = 16.0 * core_period;
    if (uid > epoch_first && (!rows[uid - 1].row_received || now - rows[uid - 1].row_time < margin)) begin
      return 0;
    end
    if (engine_rows[p].size() == 0) begin
      return 1;
    end
    earlier = engine_rows[p][engine_rows[p].size() - 1];
    if (rows[earlier].epoch != epoch) begin
      return 1;
    end
    if (rows[earlier].credits < rows[earlier].width || !rows[earlier].ctx_received) begin
      return 0;
    end
    if (!rows[earlier].no_upper && rows[earlier].lines_received < rows[earlier].columns) begin
      return 0;
    end
    return now - rows[earlier].credits_time >= margin && now - rows[earlier].downstream_time >= margin;
  endfunction

  // the port is granting row uid: its ROW came, and the engine's earlier rows have every credit and LINE message
  function automatic bit granting(int uid, real now);
    int p;
    int earlier;
    real margin;
    p = rows[uid].engine;
    margin = 16.0 * core_period;
    if (!rows[uid].row_received || now - rows[uid].row_time < margin) begin
      return 0;
    end
    earlier = -1;
    for (int i = engine_rows[p].size() - 1; i >= 0; i--) begin
      if (engine_rows[p][i] == uid) begin
        earlier = i - 1;
        break;
      end
    end
    if (earlier < 0) begin
      return 1;
    end
    earlier = engine_rows[p][earlier];
    if (rows[earlier].credits < rows[earlier].width || !rows[earlier].ctx_received) begin
      return 0;
    end
    if (!rows[earlier].no_upper && rows[earlier].lines_received < rows[earlier].columns) begin
      return 0;
    end
    return now - rows[earlier].credits_time >= margin && now - rows[earlier].downstream_time >= margin;
  endfunction

  // progress of row uid was sampled by the block at time now
  function automatic void latency_from_progress(int uid, real now, real period_upper);
    int next;
    int p;
    int previous;
    int after;
    int done;
    int width;
    next = uid + 1;
    if (next >= row_count || rows[uid].epoch != epoch || rows[next].epoch != epoch || rows[next].barrier || rows[next].aborted || rows[uid].aborted) begin
      return;
    end
    width = rows[next].width;
    done = rows[uid].progress;
    after = (done >= width) ? width : ((done > 1) ? done - 1 : 0);
    previous = (done - 1 >= width) ? width : ((done - 1 > 1) ? done - 2 : 0);
    p = rows[next].engine;
    if (after <= previous || rows[next].credits != previous || latency_pending[p]) begin
      return;
    end
    if (previous < 1 && !granting(next, now)) begin
      return;
    end
    latency_pending[p] = 1;
    latency_uid[p] = next;
    latency_target[p] = previous + 1;
    latency_start[p] = now;
    latency_bound[p] = 6.0 * core_period + 5.0 * ((engine_period[p] > period_upper) ? engine_period[p] : period_upper);
  endfunction

  // a timed credit that never came
  function automatic void latency_overdue(int p, real shown);
    if (latency_pending[p] && shown > latency_start[p] + latency_bound[p] + 0.001) begin
      latency_pending[p] = 0;
      fail($sformatf("engine %0d: no credit for CTU %0d of row seq %0d within %0.0f ps of the progress that allowed it",
                     p, latency_target[p] - 1, rows[latency_uid[p]].seq, 1000.0 * latency_bound[p]));
    end
  endfunction

  // a grant of row uid, presented at time shown
  function automatic void latency_from_grant(int p, int uid, real shown);
    real latency;
    if (!latency_pending[p] || latency_uid[p] != uid || rows[uid].credits < latency_target[p]) begin
      return;
    end
    latency_pending[p] = 0;
    latency = shown - latency_start[p];
    latency_events++;
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    checks++;
    if (latency > latency_bound[p] + 0.001) begin
      fail($sformatf("progress to grant of row seq %0d took %0.0f ps, over the bound of %0.0f ps",
                                                        rows[uid].seq, 1000.0 * latency, 1000.0 * latency_bound[p]));
    end
  endfunction

  // a snapshot load ended at the engine
  function automatic void snapshot_load(int uid, real now, bit steady);
    int previous;
    int cycles;
    real start;
    previous = uid - 1;
    if (!snapshot_timing || !rows[previous].snap_sent || !steady) begin
      return;
    end
    if (engine_period[rows[uid].engine] > core_period * 1.0015) begin
      return;
    end
    start = rows[previous].snap_time;
    if (rows[uid].row_time > rows[previous].snap_time) begin
      if (!idle_timing || !rows[uid].idle_steady) begin
        return;
      end
      if (rows[uid].idle_time > start) begin
        start = rows[uid].idle_time;
      end
      idle_load(uid, now);
    end
    cycles = int'($ceil((now - start) / core_period - 0.001));
    snapshot_loads++;
    if (verbose) begin
      $display("snapshot load: row seq %0d on engine %0d, SNAP of seq %0d done at %0.3f, port idle at %0.3f, ROW at %0.3f, last CTX beat at %0.3f: %0d cycles",
               rows[uid].seq, rows[uid].engine, rows[previous].seq, rows[previous].snap_time, rows[uid].idle_time, rows[uid].row_time, now, cycles);
    end
    if (cycles > snapshot_worst) begin
      snapshot_worst = cycles;
    end
  endfunction

  // a load from an idle port, counted as the interface's Throughput section
  // counts it. The port has accepted the last word at most 6 clk_eng periods
  // before the engine takes it, 5 edges to eng_tx_valid and the engine's own.
  function automatic void idle_load(int uid, real now);
    int previous;
    int p;
    int ahead;
    int cycles;
    real accepted;
    previous = uid - 1;
    p = rows[uid].engine;
    if (engine_period[p] > core_period * 1.001) begin
      return;
    end
    if (rows[uid].idle_time < rows[previous].snap_time + TAG_MARGIN * core_period) begin
      return;
    end
    if (rows[uid].idle_time < rows[uid].taken_time + 16.0 * core_period) begin
      return;
    end

    // the descriptor may wait for room in the port's queue, which holds at least four rows
    ahead = 0;
    for (int i = engine_rows[p].size() - 1; i >= 0; i--) begin
      int earlier;
      earlier = engine_rows[p][i];
      if (earlier < uid) begin
        if (rows[earlier].finished && rows[earlier].finish_time <= rows[uid].taken_time) begin
          break;
        end
        ahead++;
      end
    end
    if (ahead >= 4) begin
      return;
    end

    accepted = now - 6.0 * engine_period[p];
    cycles = int'($floor((accepted - rows[uid].idle_time) / core_period + 0.001));
    idle_loads++;
    if (cycles > idle_worst) begin
      idle_worst = cycles;
    end
    checks++;
    if (cycles > SNAPSHOT_BOUND) begin
      fail($sformatf("snapshot load of row seq %0d on engine %0d ended at least %0d clk_core cycles after its port became idle, over the bound of %0d",
                     rows[uid].seq, p, cycles, SNAPSHOT_BOUND));
    end
  endfunction

  // the SNAP of row uid may go once the next row's port has begun it
  function automatic bit snap_release(int uid);
    int next;
    next = uid + 1;
    if (next >= row_count || rows[next].epoch != rows[uid].epoch || !rows[next].ctx_snapshot) begin
      return 1;
    end
    return rows[next].row_received;
  endfunction

endpackage
