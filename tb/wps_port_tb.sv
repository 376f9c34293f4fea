module wps_port_tb;

  import wps_pkg::*;

  // clocks and resets
  logic clk_core;
  logic clk_eng;
  logic rst_core_n;
  logic rst_eng_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // core side
  logic desc_valid;
  logic desc_ready;
  logic [DESC_W-1:0] desc_data;
  logic req_valid;
  logic req_ready;
  logic [1:0] req_kind;
  logic req_store;
  logic [6:0] req_addr;
  logic [7:0] req_word;
  logic [63:0] req_data;
  logic req_last;
  logic [15:0] req_tag;
  logic req_hold;
  logic [2:0] req_hold_port;
  logic [9:0] req_hold_need;
  logic req_read_valid;
  logic req_read_store;
  logic [6:0] req_read_addr;
  logic [7:0] req_read_words;
  logic [15:0] req_read_tag;
  logic req_read_hold;
  logic [2:0] req_read_hold_port;
  logic [9:0] req_read_hold_need;
  logic rsp_valid;
  logic [63:0] rsp_data;
  logic [9:0] prog_count;
  logic prog_row_valid;
  logic [9:0] prog_row_base;
  logic [7:0] prog_row_width;
  logic prog_row_upper;
  logic [2:0] prog_row_upper_port;
  logic [9:0] prog_row_upper_base;
  logic [7:0] prog_row_upper_width;
  logic [9:0] grant_count;
  logic cfg_enable;
  logic stat_live;
  logic stat_wait_reset;
  logic stat_aborted;
  logic [15:0] stat_abort_seq;
  logic stat_error;
  logic stat_idle;

  // engine side
  logic [127:0] eng_tx_data;
  logic eng_tx_valid;
  logic eng_tx_ready;
  logic [127:0] eng_rx_data;
  logic eng_rx_valid;
  logic eng_rx_ready;
  logic eng_progress;
  logic eng_grant;

  wps_port dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .clk_eng             (clk_eng),
    .rst_eng_n           (rst_eng_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_kind            (req_kind),
    .req_store           (req_store),
    .req_addr            (req_addr),
    .req_word            (req_word),
    .req_data            (req_data),
    .req_last            (req_last),
    .req_tag             (req_tag),
    .req_hold            (req_hold),
    .req_hold_port       (req_hold_port),
    .req_hold_need       (req_hold_need),
    .req_read_valid      (req_read_valid),
    .req_read_store      (req_read_store),
    .req_read_addr       (req_read_addr),
    .req_read_words      (req_read_words),
    .req_read_tag        (req_read_tag),
    .req_read_hold       (req_read_hold),
    .req_read_hold_port  (req_read_hold_port),
    .req_read_hold_need  (req_read_hold_need),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data),
    .prog_count          (prog_count),
    .prog_row_valid      (prog_row_valid),
    .prog_row_base       (prog_row_base),
    .prog_row_width      (prog_row_width),
    .prog_row_upper      (prog_row_upper),
    .prog_row_upper_port (prog_row_upper_port),
    .prog_row_upper_base (prog_row_upper_base),
    .prog_row_upper_width(prog_row_upper_width),
    .grant_count         (grant_count),
    .cfg_enable          (cfg_enable),
    .stat_live           (stat_live),
    .stat_wait_reset     (stat_wait_reset),
    .stat_aborted        (stat_aborted),
    .stat_abort_seq      (stat_abort_seq),
    .stat_error          (stat_error),
    .stat_idle           (stat_idle),
    .eng_tx_data         (eng_tx_data),
    .eng_tx_valid        (eng_tx_valid),
    .eng_tx_ready        (eng_tx_ready),
    .eng_rx_data         (eng_rx_data),
    .eng_rx_valid        (eng_rx_valid),
    .eng_rx_ready        (eng_rx_ready),
    .eng_progress        (eng_progress),
    .eng_grant           (eng_grant)
  );

  // expected store requests
  typedef struct packed {
    logic [1:0] kind;
    logic store;
    logic [6:0] addr;
    logic [7:0] word;
    logic [63:0] data;
    logic last;
    logic [15:0] tag;
    logic check_tag;
    logic hold;
    logic [2:0] hold_port;
    logic [9:0] hold_need;
  } request_t;

  // upstream beats, each with the writes that it must cause
  typedef struct packed {
    logic [127:0] data;
    int writes;
    bit last_of_ctu;
  } beat_t;

  // run settings
  string test_name;
  real core_period;
  real engine_period;
  int errors;
  int checks;
  int error_limit;
  int req_ready_pct;
  int tx_ready_pct;
  int rx_gap_pct;
  int empty_line_pct;
  bit store_stall;

  // dealing
  desc_t desc_queue [$];
  desc_t dealt [$];
  int next_seq;
  int port_base;
  int rows_dealt;
  int widths_dealt;

  // store side
  request_t expect_reads [$];
  request_t expect_writes [$];
  real expect_write_time [$];
  request_t write_before;
  bit write_before_valid;
  int stream_checked;
  request_t request_seen;
  bit request_pending;
  logic [63:0] response_words [$];
  int response_delay;
  int response_owed;
  int reads_done;
  int writes_done;
  int word_counter;
  bit read_is_snapshot;

  // core reset and abort monitors
  int core_reset_edges;
  bit after_core_reset;
  bit abort_seen;
  int abort_allowed;
  int abort_writes;
  int abort_edges;
  bit last_valid;
  bit last_ready;

  // engine receive side
  desc_t rx_row;
  int rx_stage;
  int rx_beats_left;
  int rx_column;
  logic [7:0] rx_type;
  desc_t decode_rows [$];

  // engine decode and upstream side
  beat_t upstream [$];
  request_t upstream_writes [$];
  int credits;
  int ctus_started;
  int progress_sent;
  int progress_total;
  bit decoding;
  desc_t decode_row;
  int decode_ctu;
  int decode_wait;
  bit progress_due;
  int engine_reset_edges;
  bit engine_hold_check;
  real link_open_from;
  real link_open_margin;
  bit link_open_pending;

  // crossing latencies, timed in the latency run
  bit timing;
  int core_edges;
  real core_edge_time [64];
  real engine_edge_time [$];
  bit ctx_pending;
  logic [63:0] ctx_last_word;
  int ctx_last_edge;
  bit snap_pending;
  int snap_edges;
  real snap_written;
  logic [63:0] snap_last_word;
  int ctx_timed;
  int ctx_worst;
  int snap_timed;
  int snap_worst;

  logic next_rx_valid;
  logic [127:0] next_rx_data;
  logic next_tx_ready;
  logic next_progress;

  // drives at the falling edges
  logic next_req_ready;
  logic next_rsp_valid;
  logic [63:0] next_rsp_data;
  logic next_desc_valid;
  logic [DESC_W-1:0] next_desc_data;
  logic [9:0] next_grant_count;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH FAIL %0t ps: %s", $time, message);
    end
  endfunction

  function automatic int chance(int percent);
    return ($urandom_range(0, 99) < percent) ? 1 : 0;
  endfunction

  initial begin
    clk_core = 0;
    clk_eng = 0;
    rst_core_n = 0;
    rst_eng_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cfg_enable = 1;
    desc_valid = 0;
    desc_data = '0;
    req_ready = 1;
    rsp_valid = 0;
    rsp_data = '0;
    grant_count = '0;
    eng_tx_ready = 1;
    eng_rx_valid = 0;
    eng_rx_data = '0;
    eng_progress = 0;
    next_req_ready = 1;
    next_rsp_valid = 0;
    next_rsp_data = '0;
    next_desc_valid = 0;
    next_desc_data = '0;
    next_grant_count = '0;
    next_rx_valid = 0;
    next_rx_data = '0;
    next_tx_ready = 1;
    next_progress = 0;
    errors = 0;
    checks = 0;
    error_limit = 20;
    req_ready_pct = 100;
    tx_ready_pct = 100;
    rx_gap_pct = 0;
    empty_line_pct = 0;
    store_stall = 0;
    next_seq = 0;
    port_base = 0;
    rows_dealt = 0;
    widths_dealt = 0;
    request_pending = 0;
    write_before_valid = 0;
    stream_checked = 0;
    response_delay = 0;
    response_owed = 0;
    reads_done = 0;
    writes_done = 0;
    word_counter = 0;
    core_reset_edges = 0;
    after_core_reset = 0;
    abort_seen = 0;
    abort_allowed = 0;
    abort_writes = 0;
    last_valid = 0;
    last_ready = 0;
    engine_reset_edges = 0;
    engine_hold_check = 0;
    link_open_from = 0.0;
    link_open_margin = -1.0;
    link_open_pending = 0;
    progress_total = 0;
    timing = 0;
    core_edges = 0;
    ctx_pending = 0;
    snap_pending = 0;
    ctx_timed = 0;
    ctx_worst = 0;
    snap_timed = 0;
    snap_worst = 0;
    clear_engine();
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    engine_period = 1.112;
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
    end
    fork
      run_core_clock();
      run_engine_clock();
      run_test();
      watchdog();
    join_none
  end

  // half periods in whole picoseconds
  task automatic run_core_clock();
    real high;
    high = real'(int'(core_period * 500.0 - 0.5)) / 1000.0;
    #(0.3);
    forever begin
      #(core_period - high);
      clk_core = 1;
      #(high);
      clk_core = 0;
    end
  endtask

  task automatic run_engine_clock();
    real high;
    #(0.37);
    forever begin
      high = real'(int'(engine_period * 500.0 - 0.5)) / 1000.0;
      #(engine_period - high);
      clk_eng = 1;
      #(high);
      clk_eng = 0;
    end
  endtask

  task automatic watchdog();
    #(400000.0);
    fail($sformatf("watchdog: run %s did not end", test_name));
    finish_run();
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic engine_cycles(int n);
    repeat (n) @(posedge clk_eng);
  endtask

  // descriptors
  function automatic desc_t make_row(bit vvc, bit ctu128, int first, int width, bit upper, bit with_lines);
    desc_t row;
    row = '0;
    row.seq = 16'(next_seq);
    row.vvc = vvc;
    row.ctu128 = vvc && ctu128;
    row.first_col = 7'(first);
    row.width = 8'(width);
    row.row_y = 8'($urandom_range(0, 255));
    row.slice_qp = 6'($urandom_range(0, vvc ? 63 : 51));
    row.init_type = 2'($urandom_range(0, 2));
    row.capture = vvc || (width >= 2);
    row.ctx_snapshot = upper && (vvc || (width >= 2)) && chance(60);
    row.no_upper = !(upper && with_lines);
    row.upper = upper;
    row.upper_port = 3'($urandom_range(0, 7));
    row.upper_base = 10'($urandom_range(0, 1023));
    row.upper_width = upper ? 8'(width) : 8'($urandom_range(1, 128));
    next_seq = next_seq + $urandom_range(1, 8);
    return row;
  endfunction

  function automatic int columns_of(desc_t row);
    return row.ctu128 ? 2 * int'(row.width) : int'(row.width);
  endfunction

  function automatic int ctx_words(desc_t row);
    if (!row.vvc) begin
      return HEVC_SNAP_WORDS;
    end
    return row.ctx_snapshot ? VVC_SNAP_WORDS : 64;
  endfunction

  task automatic deal(desc_t row);
    row.base = 10'(port_base);
    port_base = (port_base + int'(row.width)) % 1024;
    desc_queue.push_back(row);
  endtask

  function automatic desc_t random_row();
    bit vvc;
    bit ctu128;
    int width;
    int first;
    vvc = chance(50);
    ctu128 = vvc && chance(30);
    width = chance(20) ? 1 : $urandom_range(2, ctu128 ? 6 : 10);
    first = $urandom_range(0, (ctu128 ? 64 - width : 128 - width));
    if (ctu128) begin
      first = 2 * first;
      if (first + 2 * width > 128) begin
        first = 128 - 2 * width;
      end
    end
    return make_row(vvc, ctu128, first, width, chance(70), chance(70));
  endfunction

  // descriptor channel
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      next_desc_valid = 0;
    end else begin
      if (desc_valid && desc_ready) begin
        desc_t taken;
        taken = desc_t'(desc_data);
        checks++;
        if (stat_aborted) begin
          fail("descriptor taken while the port is aborted");
        end
        dealt.push_back(taken);
        rows_dealt++;
        widths_dealt += int'(taken.width);
        void'(desc_queue.pop_front());
      end
      if (desc_valid && !desc_ready) begin
        next_desc_valid = 1;
      end else if (desc_queue.size() > 0) begin
        next_desc_valid = 1;
        next_desc_data = desc_queue[0];
      end else begin
        next_desc_valid = 0;
      end
    end
  end

  always @(negedge clk_core) begin
    desc_valid <= next_desc_valid;
    desc_data <= next_desc_data;
  end

  // grant target: every row in full, as the scoreboard grants a barrier row
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      next_grant_count = '0;
    end else if (prog_row_valid) begin
      next_grant_count = prog_row_base + 10'(prog_row_width);
    end
  end

  always @(negedge clk_core) begin
    grant_count <= next_grant_count;
  end

  // store side
  function automatic string describe(request_t r);
    return $sformatf("kind %0d store %0d addr %0d word %0d data %016h last %0d tag %0d hold %0d port %0d need %0d",
                     r.kind, r.store, r.addr, r.word, r.data, r.last, r.tag, r.hold, r.hold_port, r.hold_need);
  endfunction

  function automatic request_t seen_request();
    request_t r;
    r.kind = req_kind;
    r.store = req_store;
    r.addr = req_addr;
    r.word = req_word;
    r.data = req_data;
    r.last = req_last;
    r.tag = req_tag;
    r.check_tag = 1;
    r.hold = req_hold;
    r.hold_port = req_hold_port;
    r.hold_need = req_hold_need;
    return r;
  endfunction

  function automatic request_t seen_read();
    request_t r;
    r = '0;
    r.kind = REQ_READ;
    r.store = req_read_store;
    r.addr = req_read_addr;
    r.word = req_read_words;
    r.tag = req_read_tag;
    r.check_tag = 1;
    r.hold = req_read_hold;
    r.hold_port = req_read_hold_port;
    r.hold_need = req_read_hold_need;
    return r;
  endfunction

  function automatic void compare_request(request_t want, request_t got, string what);
    bit same;
    checks++;
    same = (want.kind == got.kind) && (want.store == got.store) && (want.addr == got.addr)
        && (want.last == got.last);
    if (want.kind != REQ_COMMIT) begin
      same = same && (want.word == got.word);
    end
    if (want.kind == REQ_WRITE) begin
      same = same && (want.data == got.data);
    end
    if (want.check_tag) begin
      same = same && (want.tag == got.tag);
    end
    if (want.store == STORE_LINE) begin
      same = same && (want.hold == got.hold);
      if (want.hold) begin
        same = same && (want.hold_port == got.hold_port) && (want.hold_need == got.hold_need);
      end
    end
    if (!same) begin
      fail($sformatf("%s: got %s, expected %s", what, describe(got), describe(want)));
    end
  endfunction

  always @(posedge clk_core) begin
    core_edges++;
    core_edge_time[core_edges % 64] = $realtime;

    // the core side leaves CLOSED at this edge and raises ack three cycles
    // later, and the engine side sees it through two flops and clears for
    // three cycles, so it cannot open earlier than this
    if (rst_core_n && core_reset_edges > 0) begin
      link_open_from = $realtime + 3.0 * core_period + 5.0 * engine_period;
      link_open_pending = 1;
    end
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;

    // last SNAP word: 4 or 5 clk_core edges from its FIFO write to the request register
    if (snap_pending && snap_edges >= 2 && req_valid && req_store == STORE_SNAP && req_last && req_data == snap_last_word) begin
      int edges;
      edges = 0;
      for (int i = 1; i < 64; i++) begin
        if (core_edge_time[(core_edges - i) % 64] > snap_written) begin
          edges++;
        end
      end
      snap_pending = 0;
      snap_timed++;
      checks++;
      if (edges > snap_worst) begin
        snap_worst = edges;
      end
      if (edges > 5) begin
        fail($sformatf("last SNAP word in the request register %0d clk_core edges after its FIFO write, bound 5", edges));
      end
    end

    // a valid request holds its fields until it is taken
    if (rst_core_n && request_pending) begin
      checks++;
      if (!req_valid) begin
        fail("req_valid withdrawn before the transfer");
      end else if (seen_request() != request_seen) begin
        fail($sformatf("request changed before the transfer: %s", describe(seen_request())));
      end
    end
    request_pending = rst_core_n && req_valid && !req_ready;
    if (request_pending) begin
      request_seen = seen_request();
    end

    // from the third edge of a core reset the request register is empty,
    // and it stays empty until the port takes a row
    if (core_reset_edges > 2) begin
      checks++;
      if (req_valid || req_read_valid) begin
        fail("req_valid or req_read_valid high during the core reset");
      end
      if (desc_ready) begin
        fail("desc_ready high during the core reset");
      end
      if (prog_row_valid || stat_aborted || stat_error || stat_live) begin
        fail("prog_row_valid, stat_aborted, stat_error or stat_live high during the core reset");
      end
      after_core_reset = 1;
    end
    if (after_core_reset && rst_core_n) begin
      checks++;
      if (req_valid || req_read_valid) begin
        fail("req_valid or req_read_valid high after a core reset before any row was taken");
      end
      if (prog_row_valid || stat_aborted || stat_error) begin
        fail("prog_row_valid, stat_aborted or stat_error high after a core reset before any row was taken");
      end
      if (desc_valid && desc_ready) begin
        after_core_reset = 0;
      end
    end

    // an aborted port drops every upstream word: only writes already in
    // its request register (output register and skid entry) may follow, and
    // a read only at the first two edges, from a request issued before
    if (!rst_core_n) begin
      abort_seen = 0;
    end else if (abort_seen) begin
      abort_edges++;
    end else if (stat_aborted) begin
      abort_seen = 1;
      abort_edges = 0;
      abort_writes = 0;
      abort_allowed = req_valid ? 1 : 0;
      if (last_valid && !last_ready) begin
        abort_allowed++;
      end
    end
    if (abort_seen && abort_edges > 1 && req_read_valid) begin
      checks++;
      fail($sformatf("read request after the abort: %s", describe(seen_read())));
    end
    if (abort_seen && req_valid && req_ready) begin
      abort_writes++;
      checks++;
      if (abort_writes > abort_allowed) begin
        fail($sformatf("write request %0d after the abort, with %0d in the request register when ABORTED was set: %s",
                       abort_writes, abort_allowed, describe(seen_request())));
      end
    end
    last_valid = req_valid;
    last_ready = req_ready;

    // inside one message, once its words have crossed, the parser and the
    // request register pass one request per cycle while the store takes
    // them
    if (rst_core_n && !abort_seen && write_before_valid && req_ready && expect_writes.size() > 0
        && expect_writes[0].kind == REQ_WRITE && expect_writes[0].store == write_before.store
        && expect_writes[0].addr == write_before.addr && expect_writes[0].word == write_before.word + 8'd1
        && expect_write_time[0] <= $realtime - 2.0 * engine_period - 6.0 * core_period) begin
      stream_checked++;
      checks++;
      if (!req_valid) begin
        fail($sformatf("no request in the cycle after word %0d of store %0d address %0d, with word %0d taken from the engine %0.3f ns before",
                       write_before.word, write_before.store, write_before.addr, expect_writes[0].word, $realtime - expect_write_time[0]));
      end
    end
    write_before_valid = rst_core_n && req_valid && req_ready && (req_kind == REQ_WRITE);
    if (write_before_valid) begin
      write_before = seen_request();
    end

    // transfers
    if (!rst_core_n) begin
      progress_total = 0;
      expect_reads.delete();
      expect_writes.delete();
      expect_write_time.delete();
      response_owed = 0;
    end else begin
      if (req_read_valid) begin
        reads_done++;
        checks++;
        if (response_owed > 0) begin
          fail("a second read while the first is outstanding");
        end
        if (expect_reads.size() == 0) begin
          fail($sformatf("unexpected read: %s", describe(seen_read())));
        end else begin
          compare_request(expect_reads.pop_front(), seen_read(), "read");
        end
        if (!stat_aborted) begin
          response_owed = int'(req_read_words);
          response_delay = $urandom_range(2, 12);
          read_is_snapshot = (req_read_store == STORE_SNAP);
        end
      end
      if (req_valid && req_ready) begin
        writes_done++;
        checks++;
        if (req_kind == REQ_READ) begin
          fail($sformatf("read kind on the write channel: %s", describe(seen_request())));
        end
        if (!abort_seen) begin
          if (expect_writes.size() == 0) begin
            fail($sformatf("unexpected write: %s", describe(seen_request())));
          end else begin
            compare_request(expect_writes.pop_front(), seen_request(), "write");
            void'(expect_write_time.pop_front());
          end
        end
      end
    end

    // read responses, one word per cycle without back pressure
    next_rsp_valid = 0;
    if (rst_core_n && stat_aborted) begin
      response_owed = 0;
    end
    if (rst_core_n && response_owed > 0) begin
      if (response_delay > 0) begin
        response_delay--;
      end else begin
        word_counter++;
        next_rsp_valid = 1;
        next_rsp_data = {16'hc0de, 16'(word_counter), 32'($urandom)};
        response_words.push_back(next_rsp_data);
        response_owed--;

        // the port input register takes this word at the next edge and
        // writes it towards the FIFO at the edge after
        if (timing && read_is_snapshot && response_owed == 0) begin
          ctx_pending = 1;
          ctx_last_word = next_rsp_data;
          ctx_last_edge = core_edges + 2;
        end
      end
    end

    if (store_stall) begin
      next_req_ready = 0;
    end else begin
      next_req_ready = chance(req_ready_pct);
    end
  end

  always @(negedge clk_core) begin
    req_ready <= next_req_ready;
    rsp_valid <= next_rsp_valid;
    rsp_data <= next_rsp_data;
  end

  // engine: resets and the outputs held low
  always @(posedge clk_eng) begin
    engine_reset_edges = rst_eng_n ? 0 : engine_reset_edges + 1;
    if (engine_reset_edges > 4 || engine_hold_check) begin
      checks++;
      if (eng_tx_valid || eng_rx_ready || eng_grant) begin
        fail(engine_hold_check ? "eng_tx_valid, eng_rx_ready or eng_grant high after a core reset before the engine reset"
                               : "eng_tx_valid, eng_rx_ready or eng_grant high during the engine reset");
      end
    end

    // the engine side opens only on the core side's acknowledge
    if (link_open_pending && (eng_tx_valid || eng_rx_ready || eng_grant)) begin
      link_open_pending = 0;
      checks++;
      if (link_open_margin < 0.0 || $realtime - link_open_from < link_open_margin) begin
        link_open_margin = $realtime - link_open_from;
      end
      if ($realtime < link_open_from) begin
        fail($sformatf("engine side open %0.3f ns after a core reset, before the acknowledge can reach it (%0.3f ns)",
                       $realtime - link_open_from + 3.0 * core_period + 5.0 * engine_period, 3.0 * core_period + 5.0 * engine_period));
      end
    end
  end

  function automatic void clear_engine();
    response_words.delete();
    rx_stage = 0;
    rx_beats_left = 0;
    rx_column = 0;
    rx_type = '0;
    decode_rows.delete();
    upstream.delete();
    upstream_writes.delete();
    credits = 0;
    ctus_started = 0;
    progress_sent = 0;
    decoding = 0;
    decode_ctu = 0;
    decode_wait = 0;
    progress_due = 0;
    next_rx_valid = 0;
    next_progress = 0;
  endfunction

  // engine: downstream messages
  function automatic void receive(logic [127:0] beat);
    logic [127:0] want;
    if (rx_stage == 0 || rx_stage == 3) begin
      if (rx_stage == 0) begin
        checks++;
        if (dealt.size() == 0) begin
          fail($sformatf("ROW with no row dealt: %032h", beat));
          return;
        end
        rx_row = dealt.pop_front();
        want = '0;
        want[7:0] = MSG_ROW;
        want[31:16] = rx_row.seq;
        want[32] = rx_row.vvc;
        want[33] = rx_row.ctu128;
        want[40:34] = rx_row.first_col;
        want[48:41] = rx_row.width;
        want[56:49] = rx_row.row_y;
        want[62:57] = rx_row.slice_qp;
        want[64:63] = rx_row.init_type;
        want[65] = rx_row.ctx_snapshot;
        want[66] = rx_row.capture;
        want[67] = rx_row.no_upper;
        if (beat != want) begin
          fail($sformatf("ROW header %032h, expected %032h", beat, want));
        end
        rx_stage = 1;
        return;
      end
      checks++;
      want = '0;
      want[7:0] = MSG_LINE_DOWN;
      want[15:8] = 8'(COLUMN_WORDS / 2);
      want[31:16] = rx_row.seq;
      want[38:32] = 7'(int'(rx_row.first_col) + rx_column);
      if (beat != want) begin
        fail($sformatf("LINE header %032h, expected %032h", beat, want));
      end
      rx_beats_left = COLUMN_WORDS / 2;
      rx_type = MSG_LINE_DOWN;
      rx_stage = 4;
      return;
    end
    if (rx_stage == 1) begin
      checks++;
      want = '0;
      want[7:0] = MSG_CTX;
      want[15:8] = 8'(ctx_words(rx_row) / 2);
      want[31:16] = rx_row.seq;
      want[32] = rx_row.ctx_snapshot;
      if (beat != want) begin
        fail($sformatf("CTX header %032h, expected %032h", beat, want));
      end
      rx_beats_left = ctx_words(rx_row) / 2;
      rx_type = MSG_CTX;
      rx_stage = 2;
      return;
    end

    // payload: store words in the order read, init contexts with bit 7 of every byte clear
    for (int half = 0; half < 2; half++) begin
      logic [63:0] word;
      word = beat[64*half +: 64];
      checks++;
      if (rx_type == MSG_LINE_DOWN || rx_row.ctx_snapshot) begin
        if (response_words.size() == 0) begin
          fail($sformatf("payload word %016h with no store word read", word));
        end else if (response_words[0] != word) begin
          fail($sformatf("payload word %016h, expected %016h", word, response_words[0]));
          void'(response_words.pop_front());
        end else begin
          void'(response_words.pop_front());
          if (ctx_pending && word == ctx_last_word) begin
            time_ctx_word();
          end
        end
      end else if ((word & 64'h8080_8080_8080_8080) != 0) begin
        fail($sformatf("init context word %016h with bit 7 set", word));
      end
    end
    rx_beats_left--;
    if (rx_beats_left == 0) begin
      if (rx_type == MSG_CTX) begin
        decode_rows.push_back(rx_row);
        rx_column = 0;
        rx_stage = rx_row.no_upper ? 0 : 3;
      end else begin
        rx_column++;
        rx_stage = (rx_column == columns_of(rx_row)) ? 0 : 3;
      end
    end
  endfunction

  // last CTX word: 4 or 5 clk_eng edges from its FIFO write to eng_tx_data
  function automatic void time_ctx_word();
    int edges;
    real written;
    written = core_edge_time[ctx_last_edge % 64];
    edges = 0;
    foreach (engine_edge_time[i]) begin
      if (engine_edge_time[i] > written && engine_edge_time[i] < $realtime) begin
        edges++;
      end
    end
    ctx_pending = 0;
    ctx_timed++;
    checks++;
    if (edges > ctx_worst) begin
      ctx_worst = edges;
    end
    if (edges > 5) begin
      fail($sformatf("last CTX word on eng_tx_data %0d clk_eng edges after its FIFO write, bound 5", edges));
    end
  endfunction

  // engine: upstream messages of one CTU
  function automatic logic [63:0] upstream_word(desc_t row, int column, int index);
    word_counter++;
    return {16'h5eed, row.seq, 8'(column), 8'(index), 16'(word_counter)};
  endfunction

  function automatic void queue_beat(logic [127:0] data, int writes, bit last_of_ctu);
    beat_t b;
    b.data = data;
    b.writes = writes;
    b.last_of_ctu = last_of_ctu;
    upstream.push_back(b);
  endfunction

  function automatic void queue_ctu(desc_t row, int ctu);
    int first;
    int count;
    bit is_capture;
    is_capture = row.capture && (ctu == (row.vvc ? 0 : 1));
    count = row.ctu128 ? 2 : 1;
    first = int'(row.first_col) + (row.ctu128 ? 2 * ctu : ctu);
    for (int c = 0; c < count; c++) begin
      logic [127:0] header;
      bit final_line;
      bit empty;
      request_t w;
      final_line = (c == count - 1);
      empty = chance(empty_line_pct);
      header = '0;
      header[7:0] = MSG_LINE_UP;
      header[15:8] = empty ? 8'd0 : 8'(COLUMN_WORDS / 2);
      header[31:16] = row.seq;
      header[38:32] = 7'(first + c);
      header[40] = final_line;
      header[63:41] = 23'($urandom);
      header[127:100] = 28'($urandom);
      w = '{kind: REQ_WRITE, store: STORE_LINE, addr: 7'(first + c), word: 8'd0, data: '0, last: 0,
            tag: row.seq, check_tag: 0, hold: row.upper, hold_port: row.upper_port,
            hold_need: row.upper_base + 10'(ctu) + 10'd1};
      if (empty) begin
        if (final_line) begin
          w.kind = REQ_COMMIT;
          w.last = 1;
          upstream_writes.push_back(w);
        end
        queue_beat(header, final_line ? 1 : 0, final_line && !is_capture);
      end else begin
        queue_beat(header, 0, 0);
        for (int b = 0; b < COLUMN_WORDS / 2; b++) begin
          logic [127:0] data;
          for (int half = 0; half < 2; half++) begin
            int index;
            index = 2 * b + half;
            data[64*half +: 64] = upstream_word(row, first + c, index);
            w.word = 8'(index);
            w.data = data[64*half +: 64];
            w.last = final_line && (index == COLUMN_WORDS - 1);
            upstream_writes.push_back(w);
          end
          queue_beat(data, 2, final_line && !is_capture && (b == COLUMN_WORDS / 2 - 1));
        end
      end
    end
    if (is_capture) begin
      int words;
      logic [127:0] header;
      request_t w;
      words = row.vvc ? VVC_SNAP_WORDS : HEVC_SNAP_WORDS;
      header = '0;
      header[7:0] = MSG_SNAP;
      header[15:8] = 8'(words / 2);
      header[31:16] = row.seq;
      queue_beat(header, 0, 0);
      w = '{kind: REQ_WRITE, store: STORE_SNAP, addr: {4'd0, row.seq[2:0]}, word: 8'd0, data: '0, last: 0,
            tag: row.seq, check_tag: 1, hold: 0, hold_port: '0, hold_need: '0};
      for (int b = 0; b < words / 2; b++) begin
        logic [127:0] data;
        for (int half = 0; half < 2; half++) begin
          int index;
          index = 2 * b + half;
          data[64*half +: 64] = upstream_word(row, 255, index);
          w.word = 8'(index);
          w.data = data[64*half +: 64];
          w.last = (index == words - 1);
          upstream_writes.push_back(w);
        end
        queue_beat(data, 2, b == words / 2 - 1);
      end
    end
  endfunction

  // engine: one process on clk_eng
  always @(posedge clk_eng) begin
    engine_edge_time.push_back($realtime);
    if (engine_edge_time.size() > 32) begin
      void'(engine_edge_time.pop_front());
    end
    if (snap_pending && snap_edges < 2) begin
      snap_edges++;
      snap_written = $realtime;
    end
    if (!rst_eng_n) begin
      clear_engine();
    end else begin
      if (eng_tx_valid && eng_tx_ready) begin
        receive(eng_tx_data);
      end
      if (eng_grant) begin
        credits++;
      end

      // upstream beats; the writes that a beat causes are expected once it is taken
      if (eng_rx_valid && eng_rx_ready) begin
        beat_t b;
        b = upstream.pop_front();

        // the beat's upper word enters the FIFO two edges later
        if (timing && b.writes == 2 && upstream_writes[1].store == STORE_SNAP && upstream_writes[1].last) begin
          snap_pending = 1;
          snap_edges = 0;
          snap_last_word = upstream_writes[1].data;
        end
        for (int k = 0; k < b.writes; k++) begin
          expect_writes.push_back(upstream_writes.pop_front());
          expect_write_time.push_back($realtime);
        end
        if (b.last_of_ctu) begin
          progress_due = 1;
        end
        next_rx_valid = 0;
      end

      // decode: one CTU per credit, its progress after its last upstream beat
      next_progress = 0;
      if (progress_due) begin
        progress_due = 0;
        next_progress = 1;
        progress_sent++;
        progress_total++;
      end else if (!decoding && upstream.size() == 0 && decode_rows.size() > 0 && credits > ctus_started) begin
        decoding = 1;
        decode_row = decode_rows[0];
        decode_wait = $urandom_range(2, 20);
        ctus_started++;
      end else if (decoding) begin
        if (decode_wait > 0) begin
          decode_wait--;
        end else begin
          queue_ctu(decode_row, decode_ctu);
          decoding = 0;
          decode_ctu++;
          if (decode_ctu == int'(decode_row.width)) begin
            decode_ctu = 0;
            void'(decode_rows.pop_front());
          end
        end
      end

      if (!next_rx_valid && upstream.size() > 0 && !chance(rx_gap_pct)) begin
        next_rx_valid = 1;
        next_rx_data = upstream[0].data;
      end
      next_tx_ready = chance(tx_ready_pct);
    end
  end

  always @(negedge clk_eng) begin
    eng_rx_valid <= next_rx_valid;
    eng_rx_data <= next_rx_data;
    eng_tx_ready <= next_tx_ready;
    eng_progress <= next_progress;
  end

  // resets, driven at the falling edge of their clock
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n <= 0;
    desc_queue.delete();
    port_base = 0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n <= 1;

    // the engine side may still take words and headers for a few cycles
    // into the reset, so its expectations are dropped only at the end
    dealt.delete();
    response_words.delete();
  endtask

  task automatic engine_reset(int cycles);
    @(negedge clk_eng);
    rst_eng_n <= 0;
    repeat (cycles) @(negedge clk_eng);
    rst_eng_n <= 1;
  endtask

  // core reset with an overlapping engine reset, then wait for the link
  task automatic reset_both();
    fork
      core_reset(64);
      begin
        core_cycles(4);
        engine_reset(8 + $urandom_range(0, 8));
      end
    join
    wait_live();
  endtask

  task automatic wait_live();
    int waited;
    waited = 0;
    while (!stat_live && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    checks++;
    if (!stat_live) begin
      fail("stat_live still low 200 cycles after the resets");
    end
    core_cycles(2);
    checks++;
    if (stat_wait_reset || stat_aborted) begin
      fail("stat_wait_reset or stat_aborted high once the link is open");
    end
  endtask

  // every dealt row sent upstream and written
  task automatic wait_rows(int limit_cycles);
    int waited;
    waited = 0;
    while (waited < limit_cycles && (desc_queue.size() > 0 || dealt.size() > 0 || rx_stage != 0
           || decode_rows.size() > 0 || decoding || upstream.size() > 0 || expect_writes.size() > 0
           || expect_reads.size() > 0 || req_valid)) begin
      core_cycles(1);
      waited++;
    end
    checks++;
    if (waited >= limit_cycles) begin
      fail($sformatf("rows not finished after %0d cycles: %0d queued, %0d dealt, %0d to decode, %0d beats, %0d writes and %0d reads expected",
                     limit_cycles, desc_queue.size(), dealt.size(), decode_rows.size(), upstream.size(),
                     expect_writes.size(), expect_reads.size()));
    end
  endtask

  task automatic check_quiet();
    core_cycles(20);
    checks++;
    if (!stat_idle) begin
      fail("stat_idle low with every row finished");
    end
    if (prog_count != 10'(progress_total)) begin
      fail($sformatf("prog_count %0d, expected %0d progress pulses", prog_count, progress_total % 1024));
    end
    if (credits != ctus_started || prog_row_valid) begin
      fail($sformatf("%0d credits for %0d CTUs, prog_row_valid %0d", credits, ctus_started, prog_row_valid));
    end
  endtask

  // the reads that a row makes, in order
  function automatic void expect_row_reads(desc_t row);
    request_t r;
    if (row.ctx_snapshot) begin
      r = '{kind: REQ_READ, store: STORE_SNAP, addr: {4'd0, 3'(row.seq - 16'd1)}, word: 8'(ctx_words(row)),
            data: '0, last: 0, tag: row.seq - 16'd1, check_tag: 1, hold: 0, hold_port: '0, hold_need: '0};
      expect_reads.push_back(r);
    end
    if (!row.no_upper) begin
      for (int c = 0; c < columns_of(row); c++) begin
        int ctu;
        ctu = row.ctu128 ? c / 2 : c;
        r = '{kind: REQ_READ, store: STORE_LINE, addr: 7'(int'(row.first_col) + c), word: 8'(COLUMN_WORDS),
              data: '0, last: 0, tag: '0, check_tag: 0, hold: 1, hold_port: row.upper_port,
              hold_need: row.upper_base + 10'(ctu) + 10'd1};
        expect_reads.push_back(r);
      end
    end
  endfunction

  task automatic send_rows(int count);
    for (int i = 0; i < count; i++) begin
      desc_t row;
      row = random_row();
      deal(row);
      expect_row_reads(desc_queue[$]);
    end
  endtask

  task automatic power_on();
    core_cycles(70);
    @(negedge clk_core);
    rst_core_n <= 1;
    engine_cycles(2);
    @(negedge clk_eng);
    rst_eng_n <= 1;
    wait_live();
  endtask

  // runs
  task automatic run_traffic();
    req_ready_pct = 70;
    tx_ready_pct = 70;
    rx_gap_pct = 20;
    empty_line_pct = 15;
    send_rows(24);
    wait_rows(60000);
    check_quiet();

    // a message of unknown type is dropped with its payload and sets ERROR
    begin
      desc_t row;
      row = make_row(1, 0, 10, 3, 1, 1);
      deal(row);
      expect_row_reads(desc_queue[$]);
      wait_rows(20000);
      queue_beat({96'd0, 8'd4, 8'h15}, 0, 0);
      for (int b = 0; b < 4; b++) begin
        queue_beat({$urandom, $urandom, $urandom, $urandom}, 0, 0);
      end
      core_cycles(100);
      checks++;
      if (!stat_error) begin
        fail("stat_error low after a message of type 15h");
      end
      send_rows(4);
      wait_rows(20000);
      check_quiet();
    end
  endtask

  // core resets while a request waits, the store holding req_ready low
  // through the reset
  task automatic run_reset_core();
    int held_resets;
    held_resets = 0;
    req_ready_pct = 80;
    tx_ready_pct = 90;
    for (int round = 0; round < 8; round++) begin
      int waited;
      send_rows(6);
      core_cycles($urandom_range(20, 400));
      store_stall = 1;
      waited = 0;
      while (!req_valid && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      core_cycles($urandom_range(1, 4));
      if (req_valid) begin
        held_resets++;
      end
      fork
        core_reset(64 + $urandom_range(0, 16));
        begin
          if (round % 2 == 1) begin
            core_cycles(2);
            engine_reset(8);
          end
        end
      join
      core_cycles($urandom_range(0, 6));
      store_stall = 0;

      // a core reset alone leaves the engine side closed until its own reset
      if (round % 2 == 0) begin
        core_cycles(10);
        checks++;
        if (!stat_wait_reset || stat_live) begin
          fail("after a core reset alone, stat_wait_reset low or stat_live high");
        end
        engine_hold_check = 1;
        core_cycles($urandom_range(20, 200));
        engine_hold_check = 0;
        engine_reset(8 + $urandom_range(0, 4));
        progress_total = 0;
      end
      wait_live();
      send_rows(3);
      wait_rows(30000);
      check_quiet();
    end
    checks++;
    if (held_resets < 6) begin
      fail($sformatf("only %0d of 8 core resets met a waiting request", held_resets));
    end
  endtask

  // engine resets while the upstream path is backed up; the port must
  // drop every word from the abort on
  task automatic run_abort();
    req_ready_pct = 100;
    tx_ready_pct = 100;
    for (int round = 0; round < 10; round++) begin
      desc_t row;
      int fill;
      int waited;
      int aborted_seq;

      // a VVC row that captures, with its upstream writes held back
      store_stall = 1;
      row = make_row(1, round % 3 == 2, 2 * $urandom_range(0, 40), 6, 0, 0);
      deal(row);
      expect_row_reads(desc_queue[$]);
      aborted_seq = int'(row.seq);
      fill = $urandom_range(20, 400);
      core_cycles(fill);
      store_stall = 0;
      core_cycles($urandom_range(0, 30));
      fork
        engine_reset(8 + $urandom_range(0, 8));
      join
      waited = 0;
      while (!stat_aborted && waited < 100) begin
        core_cycles(1);
        waited++;
      end
      checks++;
      if (!stat_aborted) begin
        fail("stat_aborted low after an engine reset with a row held");
      end else if (stat_abort_seq != 16'(aborted_seq)) begin
        fail($sformatf("stat_abort_seq %0d, expected %0d", stat_abort_seq, aborted_seq));
      end

      // a row offered to an aborted port is not taken
      row = make_row(0, 0, 0, 2, 0, 0);
      deal(row);
      core_cycles(300);
      checks++;
      if (!stat_aborted || !stat_live || dealt.size() != 0) begin
        fail("after the abort the port must stay aborted, reopen its link and take no row");
      end

      // flush
      reset_both();

      // an engine reset on a port that holds no row aborts nothing
      if (round % 3 == 0) begin
        engine_reset(8);
        wait_live();
      end
      send_rows(2);
      wait_rows(30000);
      check_quiet();
    end
  endtask

  // upstream words that trickle in, the FIFO often empty, while the store
  // stalls for a few cycles at a time
  task automatic run_stream();
    bit stalling;
    req_ready_pct = 100;
    tx_ready_pct = 100;
    rx_gap_pct = 60;
    empty_line_pct = 10;
    stalling = 1;
    fork
      while (stalling) begin
        core_cycles($urandom_range(8, 40));
        store_stall = 1;
        core_cycles($urandom_range(2, 10));
        store_stall = 0;
      end
    join_none
    send_rows(12);
    wait_rows(60000);
    stalling = 0;
    core_cycles(60);
    check_quiet();
    checks++;
    if (stream_checked < 500) begin
      fail($sformatf("only %0d writes checked for a gap", stream_checked));
    end
  endtask

  // snapshot loads into an idle port with a 900 MHz engine that takes every
  // beat, and the SNAP of each row with the store always ready
  task automatic run_latency();
    req_ready_pct = 100;
    tx_ready_pct = 100;
    timing = 1;
    for (int i = 0; i < 40; i++) begin
      desc_t row;
      row = make_row(chance(75), 0, 2 * $urandom_range(0, 60), 2, 1, 0);
      row.ctx_snapshot = 1;
      deal(row);
      expect_row_reads(desc_queue[$]);
      wait_rows(20000);
      core_cycles($urandom_range(0, 20));
    end
    checks++;
    if (ctx_timed < 30 || snap_timed < 30) begin
      fail($sformatf("only %0d CTX and %0d SNAP latencies timed", ctx_timed, snap_timed));
    end
    $display("latency: last CTX word %0d clk_eng edges at worst over %0d loads, last SNAP word %0d clk_core edges over %0d",
             ctx_worst, ctx_timed, snap_worst, snap_timed);
  endtask

  task automatic run_test();
    power_on();
    case (test_name)
      "traffic": run_traffic();
      "reset_core": run_reset_core();
      "abort": run_abort();
      "latency": run_latency();
      "stream": run_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  task automatic finish_run();
    $display("run %s: %0d checks, %0d rows, %0d reads, %0d writes, %0d errors",
             test_name, checks, rows_dealt, reads_done, writes_done, errors);
    $display("run %s: %0d writes checked for a gap inside their message", test_name, stream_checked);
    if (link_open_margin >= 0.0) begin
      $display("run %s: engine side opened at least %0.3f ns after the earliest acknowledge", test_name, link_open_margin);
    end
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

endmodule
