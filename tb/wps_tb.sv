module wps_tb;

  import wps_model::*;

  // clocks and resets
  logic clk_core;
  logic pclk;
  logic scan_clk;
  logic clk_engine [8];
  logic [7:0] clk_eng;
  logic rst_core_n;
  logic [7:0] rst_eng_n;
  logic presetn;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // parser
  logic [31:0] parser_data;
  logic parser_valid;
  logic parser_ready;

  // register interface
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // engines
  logic [127:0] tx_data [8];
  logic tx_valid [8];
  logic tx_ready [8];
  logic [127:0] rx_data [8];
  logic rx_valid [8];
  logic rx_ready [8];
  logic progress [8];
  logic grant [8];

  assign clk_eng = {clk_engine[7], clk_engine[6], clk_engine[5], clk_engine[4], clk_engine[3], clk_engine[2], clk_engine[1], clk_engine[0]};

  wps_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_eng       (clk_eng),
    .rst_eng_n     (rst_eng_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .parser_data   (parser_data),
    .parser_valid  (parser_valid),
    .parser_ready  (parser_ready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .eng0_tx_data  (tx_data[0]),
    .eng0_tx_valid (tx_valid[0]),
    .eng0_tx_ready (tx_ready[0]),
    .eng0_rx_data  (rx_data[0]),
    .eng0_rx_valid (rx_valid[0]),
    .eng0_rx_ready (rx_ready[0]),
    .eng0_progress (progress[0]),
    .eng0_grant    (grant[0]),
    .eng1_tx_data  (tx_data[1]),
    .eng1_tx_valid (tx_valid[1]),
    .eng1_tx_ready (tx_ready[1]),
    .eng1_rx_data  (rx_data[1]),
    .eng1_rx_valid (rx_valid[1]),
    .eng1_rx_ready (rx_ready[1]),
    .eng1_progress (progress[1]),
    .eng1_grant    (grant[1]),
    .eng2_tx_data  (tx_data[2]),
    .eng2_tx_valid (tx_valid[2]),
    .eng2_tx_ready (tx_ready[2]),
    .eng2_rx_data  (rx_data[2]),
    .eng2_rx_valid (rx_valid[2]),
    .eng2_rx_ready (rx_ready[2]),
    .eng2_progress (progress[2]),
    .eng2_grant    (grant[2]),
    .eng3_tx_data  (tx_data[3]),
    .eng3_tx_valid (tx_valid[3]),
    .eng3_tx_ready (tx_ready[3]),
    .eng3_rx_data  (rx_data[3]),
    .eng3_rx_valid (rx_valid[3]),
    .eng3_rx_ready (rx_ready[3]),
    .eng3_progress (progress[3]),
    .eng3_grant    (grant[3]),
    .eng4_tx_data  (tx_data[4]),
    .eng4_tx_valid (tx_valid[4]),
    .eng4_tx_ready (tx_ready[4]),
    .eng4_rx_data  (rx_data[4]),
    .eng4_rx_valid (rx_valid[4]),
    .eng4_rx_ready (rx_ready[4]),
    .eng4_progress (progress[4]),
    .eng4_grant    (grant[4]),
    .eng5_tx_data  (tx_data[5]),
    .eng5_tx_valid (tx_valid[5]),
    .eng5_tx_ready (tx_ready[5]),
    .eng5_rx_data  (rx_data[5]),
    .eng5_rx_valid (rx_valid[5]),
    .eng5_rx_ready (rx_ready[5]),
    .eng5_progress (progress[5]),
    .eng5_grant    (grant[5]),
    .eng6_tx_data  (tx_data[6]),
    .eng6_tx_valid (tx_valid[6]),
    .eng6_tx_ready (tx_ready[6]),
    .eng6_rx_data  (rx_data[6]),
    .eng6_rx_valid (rx_valid[6]),
    .eng6_rx_ready (rx_ready[6]),
    .eng6_progress (progress[6]),
    .eng6_grant    (grant[6]),
    .eng7_tx_data  (tx_data[7]),
    .eng7_tx_valid (tx_valid[7]),
    .eng7_tx_ready (tx_ready[7]),
    .eng7_rx_data  (rx_data[7]),
    .eng7_rx_valid (rx_valid[7]),
    .eng7_rx_ready (rx_ready[7]),
    .eng7_progress (progress[7]),
    .eng7_grant    (grant[7])
  );

  event engines_restart;

  for (genvar e = 0; e < 8; e++) begin : engines
    always @(engines_restart) begin
      u_engine.restart();
    end

    wps_engine u_engine (
      .index    (3'(e)),
      .clk      (clk_engine[e]),
      .rst_n    (rst_eng_n[e]),
      .tx_data  (tx_data[e]),
      .tx_valid (tx_valid[e]),
      .tx_ready (tx_ready[e]),
      .rx_data  (rx_data[e]),
      .rx_valid (rx_valid[e]),
      .rx_ready (rx_ready[e]),
      .progress (progress[e]),
      .grant    (grant[e])
    );
  end

  // run settings
  string run_name;
  string test_names [$];
  string test_name;
  real test_started;
  real pclk_period;
  real scan_period;
  bit test_clock;
  real engine_phase [8];
  real watchdog_ns;
  bit all_fast;
  int clock_generation;
  int clocks_started;
  bit finishing;

  // parser driver
  logic [31:0] parser_queue [$];
  int parser_gap;
  bit parser_pause;
  logic next_parser_valid;
  logic [31:0] next_parser_data;
  int words_accepted;
  int drop_status_checks;

  // reset state seen by the monitors
  int core_reset_edges;
  int apb_reset_edges;
  int engine_reset_edges [8];
  bit wait_hold [8];
  bit closed_hold [8];
  real wait_hold_from [8];
  bit apb_core_hold;
  real apb_core_hold_from;
  bit flush_active;
  bit disabled_check [8];
  int abort_expect [8];
  int abort_seq_a [8];
  int abort_seq_b [8];
  real core_fall_time;

  // register interface state
  bit apb_busy;
  bit apb_aborted;
  bit apb_immediate;
  logic [31:0] ctrl_value;

  initial begin
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    split_tests(run_name);
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
    end
    clock_generation = 0;
    clocks_started = -1;
    finishing = 0;
    test_started = 0.0;
    watchdog_ns = 200000.0;
    clear_tally();
    fork
      run_clocks();
      watchdog();
      run_tests();
    join_none
  end

  // +test=slices+tiles runs slices, then tiles
  function automatic void split_tests(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == "+") begin
        test_names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // power-up state for each test
  task automatic restart(string name);
    test_name = name;
    test_started = $realtime;

    // resets
    rst_core_n = 0;
    rst_eng_n = 8'h00;
    presetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    // clocks and monitors
    clk_core = 0;
    pclk = 0;
    scan_clk = 0;
    for (int e = 0; e < 8; e++) begin
      clk_engine[e] = 0;
      tx_ready[e] = 1;
      engine_phase[e] = 0.0;
      engine_reset_edges[e] = 0;
      wait_hold[e] = 0;
      closed_hold[e] = 0;
      wait_hold_from[e] = 0.0;
      disabled_check[e] = 0;
      abort_expect[e] = 0;
      abort_seq_a[e] = -1;
      abort_seq_b[e] = -1;
    end

    // parser and register interface
    parser_data = '0;
    parser_valid = 0;
    next_parser_valid = 0;
    next_parser_data = '0;
    parser_queue.delete();
    parser_gap = 0;
    parser_pause = 0;
    words_accepted = 0;
    drop_status_checks = 0;
    done_floor = 0;
    apb_paddr = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = '0;
    apb_busy = 0;
    apb_aborted = 0;
    apb_immediate = 0;
    ctrl_value = CTRL_RESET;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    apb_core_hold = 0;
    apb_core_hold_from = 0.0;
    flush_active = 0;
    core_fall_time = 0.0;

    // run settings
    pclk_period = 10.0;
    scan_period = 10.0;
    test_clock = 0;
    watchdog_ns = 200000.0;
    all_fast = 1;
    wps_model::init();
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));

    // engines of one period share a phase, so their edges cost one time step
    for (int e = 0; e < 8; e++) begin
      engine_phase[e] = 0.37;
      engine_period[e] = 1.112;
    end

    // seq_wrap's 65,544 rows run on clk_core's own edges, which halves the
    // time steps and so the run's processor time
    if (test_name == "seq_wrap") begin
      for (int e = 0; e < 8; e++) begin
        engine_phase[e] = 0.3;
        engine_period[e] = core_period;
      end
    end

    -> engines_restart;
    clock_generation++;
  endtask

  // each restart starts a new set of clock processes, and the old set stops at its next edge
  task automatic run_clocks();
    forever begin
      int generation;
      generation = clock_generation;
      fork
        run_core_clock(generation);
        run_pclk(generation);
        run_test_clock(generation);
        run_engine_clocks(generation);
      join_none
      wait (clock_generation != generation);
    end
  endtask

  // half periods in whole picoseconds, so the period is exact
  task automatic run_core_clock(int generation);
    real high;
    high = real'(int'(core_period * 500.0 - 0.5)) / 1000.0;
    #(0.3);
    while (!test_clock && generation == clock_generation) begin
      #(core_period - high);
      if (test_clock || generation != clock_generation) begin
        break;
      end
      clk_core = 1;
      #(high);
      if (generation != clock_generation) begin
        break;
      end
      clk_core = 0;
    end
  endtask

  task automatic run_pclk(int generation);
    #(1.7);
    while (!test_clock && generation == clock_generation) begin
      #(pclk_period / 2.0);
      if (test_clock || generation != clock_generation) begin
        break;
      end
      pclk = ~pclk;
    end
  endtask

  // in test mode one clock replaces every clock, so the bench runs on scan_clk as well
  task automatic run_test_clock(int generation);
    wait (test_clock || generation != clock_generation);
    if (generation != clock_generation) begin
      return;
    end
    #(scan_period);
    clk_core = 0;
    pclk = 0;
    for (int e = 0; e < 8; e++) begin
      clk_engine[e] = 0;
    end
    #(scan_period);
    test_mode = 1;
    while (generation == clock_generation) begin
      #(scan_period / 2.0);
      if (generation != clock_generation) begin
        break;
      end
      scan_clk = 1;
      clk_core = 1;
      pclk = 1;
      for (int e = 0; e < 8; e++) begin
        clk_engine[e] = 1;
      end
      #(scan_period / 2.0);
      if (generation != clock_generation) begin
        break;
      end
      scan_clk = 0;
      clk_core = 0;
      pclk = 0;
      for (int e = 0; e < 8; e++) begin
        clk_engine[e] = 0;
      end
    end
  endtask

  // one process for all engine clocks, in whole picoseconds, so that engines of one period share their edges
  function automatic longint high_ps(int e);
    return longint'(int'(engine_period[e] * 500.0 - 0.5));
  endfunction

  function automatic longint period_ps(int e);
    return longint'(engine_period[e] * 1000.0);
  endfunction

  task automatic run_engine_clocks(int generation);
    longint now;
    longint next_edge [8];
    longint soonest;
    now = 0;
    for (int e = 0; e < 8; e++) begin
      next_edge[e] = longint'(engine_phase[e] * 1000.0) + period_ps(e) - high_ps(e);
    end
    clocks_started = generation;
    while (!test_clock && generation == clock_generation) begin
      soonest = next_edge[0];
      for (int e = 1; e < 8; e++) begin
        if (next_edge[e] < soonest) begin
          soonest = next_edge[e];
        end
      end
      #(real'(soonest - now) / 1000.0);
      if (test_clock || generation != clock_generation) begin
        break;
      end
      now = soonest;
      for (int e = 0; e < 8; e++) begin
        if (next_edge[e] == now) begin
          if (clk_engine[e]) begin
            clk_engine[e] = 0;
            next_edge[e] = now + period_ps(e) - high_ps(e);
          end else begin
            clk_engine[e] = 1;
            next_edge[e] = now + high_ps(e);
          end
        end
      end
    end
  endtask

  // a test sets its own limit at its start, so the deadline is read again at least every microsecond
  task automatic watchdog();
    forever begin
      real left;
      left = test_started + watchdog_ns - $realtime;
      if (left < 0.001) begin
        fail($sformatf("watchdog: test %s did not end within %0.0f ns", test_name, watchdog_ns));
        finish_run();
        break;
      end
      #(left < 1000.0 ? left : 1000.0);
    end
  endtask

  // parser driver
  always @(posedge clk_core) begin
    if (parser_valid && parser_ready) begin
      if (rst_core_n) begin
        accept_word(parser_data, $realtime);
      end
      if (parser_queue.size() > 0) begin
        void'(parser_queue.pop_front());
      end
      words_accepted++;
    end
    if (parser_valid && !parser_ready) begin
      next_parser_valid = 1;
    end else if (parser_queue.size() > 0 && !parser_pause && $urandom_range(0, 99) >= parser_gap) begin
      next_parser_valid = 1;
      next_parser_data = parser_queue[0];
    end else begin
      next_parser_valid = 0;
    end
  end

  always @(negedge clk_core) begin
    parser_valid <= next_parser_valid;
    parser_data <= next_parser_data;
  end

  // reset monitors: no port accepts a transfer while its logic is in reset
  always @(posedge clk_core) begin
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges > 4) begin
      checks++;
      if (parser_ready) begin
        fail("parser_ready high during the core reset");
      end
    end
    if (flush_active && parser_valid && parser_ready) begin
      fail("parser word accepted while FLUSH is set");
    end
  end

  always @(posedge pclk) begin
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
    if (apb_reset_edges > 4) begin
      checks++;
      if (apb_pready) begin
        fail("pready high during presetn");
      end
    end
    if (apb_core_hold && $realtime >= apb_core_hold_from) begin
      checks++;
      if (apb_pready) begin
        fail("pready high during the core reset");
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : monitors
    always @(posedge clk_engine[e]) begin
      engine_reset_edges[e] = rst_eng_n[e] ? 0 : engine_reset_edges[e] + 1;
      if (engine_reset_edges[e] > 4) begin
        checks++;
        if (tx_valid[e] || rx_ready[e] || grant[e]) begin
          fail($sformatf("engine %0d: tx_valid, rx_ready or grant high during its engine reset", e));
        end
      end
      if (wait_hold[e] && $realtime >= wait_hold_from[e]) begin
        checks++;
        if (tx_valid[e] || rx_ready[e] || grant[e]) begin
          fail($sformatf("engine %0d: tx_valid, rx_ready or grant high after a core reset or flush before its engine reset", e));
        end
      end
      if (closed_hold[e]) begin
        checks++;
        if (tx_valid[e] || rx_ready[e] || grant[e]) begin
          fail($sformatf("engine %0d: tx_valid, rx_ready or grant high after its engine reset while the core side is still in reset or flush", e));
        end
      end
      if (disabled_check[e]) begin
        checks++;
        if (rx_ready[e]) begin
          fail($sformatf("engine %0d: rx_ready high while the engine is disabled", e));
        end
      end
    end
  end

  // waiting on clocks
  // a long wait sleeps through its middle cycles, which costs far less than an event per edge
  task automatic core_cycles(int n);
    if (n < 4) begin
      repeat (n) @(negedge clk_core);
    end else begin
      @(negedge clk_core);
      #((real'(n) - 1.5) * core_period);
      @(negedge clk_core);
    end
  endtask

  task automatic pclk_cycles(int n);
    repeat (n) @(negedge pclk);
  endtask

  task automatic engine_cycles(int e, int n);
    repeat (n) begin
      case (e)
        0: @(negedge clk_engine[0]);
        1: @(negedge clk_engine[1]);
        2: @(negedge clk_engine[2]);
        3: @(negedge clk_engine[3]);
        4: @(negedge clk_engine[4]);
        5: @(negedge clk_engine[5]);
        6: @(negedge clk_engine[6]);
        default: @(negedge clk_engine[7]);
      endcase
    end
  endtask

  function automatic real slowest_engine();
    real slowest;
    slowest = core_period;
    for (int e = 0; e < 8; e++) begin
      if (engine_period[e] > slowest) begin
        slowest = engine_period[e];
      end
    end
    return slowest;
  endfunction

  function automatic void set_engine_period(int e, real period);
    engine_period[e] = period;
    if (period > core_period * 1.0015 || period < core_period * 0.999) begin
      all_fast = 0;
    end
  endfunction

  // SNAP beats paced so the block writes them as fast as they arrive
  function automatic void pace_snapshots();
    for (int e = 0; e < 8; e++) begin
      int gap;
      gap = int'($ceil(8.0 * core_period / engine_period[e])) - 1;
      knob_snap_gap[e] = gap > 0 ? gap : 0;
    end
  endfunction

  // register interface
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit slverr);
    wait (!apb_busy);
    apb_busy = 1;
    apb_aborted = 0;
    rdata = '0;
    slverr = 0;
    if (apb_immediate) begin
      apb_immediate = 0;
    end else begin
      @(negedge pclk);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      if (!presetn) begin
        apb_aborted = 1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        @(posedge pclk);
        @(negedge pclk);
        break;
      end
      @(negedge pclk);
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    bit slverr;
    apb_access(0, address, '0, rdata, slverr);
    if (!apb_aborted) begin
      checks++;
      if (slverr) begin
        fail($sformatf("pslverr on a read of %03h", address));
      end
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1, address, wdata, rdata, slverr);
    if (!apb_aborted) begin
      checks++;
      if (slverr) begin
        fail($sformatf("pslverr on a write of %03h", address));
      end
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] rdata;
    apb_read(address, rdata);
    checks++;
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, rdata, value, mask));
    end
  endtask

  task automatic write_ctrl(logic [31:0] value);
    bit changed;
    apb_write(REG_CTRL, value);
    changed = ctrl_enable != value[7:0];
    ctrl_value = value & CTRL_MASK;
    ctrl_enable = value[7:0];
    if (changed && !value[FLUSH_BIT]) begin
      enable_changed($realtime);
    end
  endtask

  // resets
  task automatic core_reset(int cycles, logic [31:0] word = 32'h0, bit with_word = 0);
    @(negedge clk_core);
    rst_core_n = 0;
    core_fall_time = $realtime;
    new_epoch(1);
    ctrl_value = CTRL_RESET;
    for (int e = 0; e < 8; e++) begin
      wait_hold[e] = 1;
      wait_hold_from[e] = $realtime + 64.0 * core_period + 2.0 * engine_period[e];
    end
    apb_core_hold = 1;
    apb_core_hold_from = $realtime + 5.0 * core_period + 3.0 * pclk_period;
    core_cycles(cycles - 4);
    if (with_word) begin
      parser_queue.delete();
      parser_queue.push_back(word);
    end
    core_cycles(4);
    rst_core_n = 1;
    apb_core_hold = 0;
    for (int e = 0; e < 8; e++) begin
      closed_hold[e] = 0;
    end
  endtask

  task automatic engine_reset_one(int e, int cycles);
    int held;
    int recent;
    engine_cycles(e, 1);
    rst_eng_n[e] = 0;
    engine_reset(e, $realtime, held, recent);
    abort_expect[e] = (held >= 0) ? 1 : ((recent >= 0) ? 2 : 0);
    abort_seq_a[e] = (recent >= 0) ? rows[recent].seq : -1;
    abort_seq_b[e] = (held >= 0) ? rows[held].seq : -1;
    engine_cycles(e, cycles);
    rst_eng_n[e] = 1;
    wait_hold[e] = 0;
    closed_hold[e] = flush_active || !rst_core_n;
    if (verbose) begin
      $display("%0.3f ns: rst_eng_n[%0d] released after %0d cycles", $realtime, e, cycles);
    end
  endtask

  task automatic engine_resets(logic [7:0] mask, int cycles);
    for (int e = 0; e < 8; e++) begin
      if (mask[e]) begin
        automatic int f = e;
        fork
          engine_reset_one(f, cycles);
        join_none
      end
    end
    wait fork;
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    presetn = 0;
    pclk_cycles(cycles);
    presetn = 1;
    apb_immediate = 1;
  endtask

  // wait until every engine side is live, with a limit
  task automatic wait_live(logic [7:0] mask);
    logic [31:0] value;
    value = '0;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(REG_ENGINE, value);
      if ((value[7:0] & mask) == mask) begin
        break;
      end
      core_cycles(16);
    end
    checks++;
    if ((value[7:0] & mask) != mask) begin
      fail($sformatf("ENGINE.LIVE is %02h, expected %02h set", value[7:0], mask));
    end
  endtask

  // ABORTED and ABORT_SEQ after an engine reset, against what the port held
  task automatic check_abort(int e);
    logic [31:0] engine;
    logic [31:0] sequence_value;
    apb_read(REG_ENGINE, engine);
    apb_read(REG_ABORT_SEQ + 12'(4 * e), sequence_value);
    if (abort_expect[e] == 1) begin
      checks++;
      if (!engine[16 + e]) begin
        fail($sformatf("engine %0d: reset while holding row seq %0d, but ABORTED is clear", e, abort_seq_b[e]));
      end
    end else if (abort_expect[e] == 0) begin
      checks++;
      if (engine[16 + e]) begin
        fail($sformatf("engine %0d: reset while holding no row, but ABORTED is set", e));
      end
    end
    if (!engine[16 + e]) begin
      checks++;
      if (sequence_value != 32'h0) begin
        fail($sformatf("engine %0d: ABORT_SEQ is %08h, but the port was never aborted", e, sequence_value));
      end
    end
    if (engine[16 + e]) begin
      aborted_mask[e] = 1'b1;
      checks++;
      if (!(int'(sequence_value[15:0]) == abort_seq_a[e] || int'(sequence_value[15:0]) == abort_seq_b[e])) begin
        fail($sformatf("engine %0d: ABORT_SEQ is %0d, expected %0d or %0d", e, sequence_value[15:0], abort_seq_a[e], abort_seq_b[e]));
      end
    end
    abort_expect[e] = 0;
  endtask

  // flush as the specification gives it
  task automatic flush(logic [7:0] mask);
    real landed;
    write_ctrl(ctrl_value | (32'h1 << FLUSH_BIT));
    landed = $realtime;
    flush_active = 1;
    new_epoch(0);
    for (int e = 0; e < 8; e++) begin
      wait_hold[e] = 1;
      wait_hold_from[e] = $realtime + 64.0 * core_period + 2.0 * engine_period[e];
    end
    engine_resets(mask, 8);
    while ($realtime < landed + 64.0 * core_period) begin
      core_cycles(1);
    end
    flush_active = 0;
    for (int e = 0; e < 8; e++) begin
      closed_hold[e] = 0;
    end
    write_ctrl(ctrl_value & ~(32'h1 << FLUSH_BIT));
    for (int e = 0; e < 8; e++) begin
      if (!mask[e]) begin
        wait_hold[e] = 0;
      end
    end
  endtask

  // power-on: every reset together, engines released after the core
  task automatic power_on();
    rst_core_n = 0;
    presetn = 0;
    rst_eng_n = 8'h00;
    core_fall_time = $realtime;
    #(80.0 * core_period + 4.0 * pclk_period);
    presetn = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    #(20.0 * core_period + 10.0 * slowest_engine());
    rst_eng_n = 8'hff;
    wait_live(8'hff);
  endtask

  task automatic check_reset_registers(logic [7:0] live);
    logic [31:0] value;
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'hffff_ffff, CTRL_RESET, "CTRL");
    expect_register(REG_STATUS, 32'hffff_ffff, STATUS_RESET, "STATUS");
    expect_register(REG_ROWS, 32'hffff_ffff, 32'h0, "ROWS");
    expect_register(REG_ENGINE, 32'hffff_ffff, {24'h0, live}, "ENGINE");
    for (int e = 0; e < 8; e++) begin
      expect_register(REG_ABORT_SEQ + 12'(4 * e), 32'hffff_ffff, 32'h0, $sformatf("ABORT_SEQ%0d", e));
    end
  endtask

  // descriptors
  task automatic picture(bit vvc, bit ctu128, int init_type, int qp, int first, int width, int height, int slice_rows);
    int slice;
    slice = 0;
    for (int y = 0; y < height; y++) begin
      bit new_slice;
      new_slice = y == 0 || (slice_rows > 0 && y % slice_rows == 0);
      if (new_slice) begin
        parser_queue.push_back(slice_word(vvc, ctu128, init_type, (qp + 5 * slice) % (vvc ? 64 : 52)));
        slice++;
      end
      parser_queue.push_back(row_word(!new_slice, !new_slice && width >= 2, first, width, y));
    end
  endtask

  // one tile: rows of a tile column within a tile row
  task automatic tile(bit vvc, bit ctu128, int qp, int first, int width, int y0, int height);
    parser_queue.push_back(slice_word(vvc, ctu128, 1, qp));
    for (int y = 0; y < height; y++) begin
      parser_queue.push_back(row_word(y > 0, y > 0 && width >= 2, first, width, y0 + y));
    end
  endtask

  // rows finish for good, so the scan starts at the oldest unfinished row
  int done_floor;

  function automatic bit epoch_done();
    if (done_floor < epoch_first) begin
      done_floor = epoch_first;
    end
    while (done_floor < row_count && rows[done_floor].finished) begin
      done_floor++;
    end
    for (int uid = done_floor; uid < row_count; uid++) begin
      if (!rows[uid].finished) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string unfinished();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int uid = epoch_first; uid < row_count && shown < 6; uid++) begin
      if (!rows[uid].finished) begin
        text = {text, $sformatf(" seq %0d (engine %0d, credits %0d, progress %0d/%0d, lines in %0d out %0d, ctx %0d, snap %0d)",
                                rows[uid].seq, rows[uid].engine, rows[uid].credits, rows[uid].progress, rows[uid].width,
                                rows[uid].lines_received, rows[uid].lines_sent, rows[uid].ctx_received, rows[uid].snap_sent)};
        shown++;
      end
    end
    return text;
  endfunction

  // wait for the parser queue to drain and every row of the epoch to finish
  function automatic int activity();
    int sum;
    sum = words_accepted;
    for (int e = 0; e < 8; e++) begin
      sum += engine_upstream_beats[e] + engine_progress_total[e] + engine_beats_in[e] + engine_credits_in[e];
    end
    return sum;
  endfunction

  task automatic wait_rows(real limit_ns);
    real start;
    real moved;
    int seen;
    start = $realtime;
    moved = $realtime;
    seen = activity();
    while ((parser_queue.size() > 0 || parser_valid || !epoch_done()) && $realtime < start + limit_ns) begin
      core_cycles(32);
      if (activity() != seen) begin
        seen = activity();
        moved = $realtime;
      end else if ($realtime > moved + 10000.0) begin
        fail("no engine activity for 10 us");
        break;
      end
    end
    if (parser_queue.size() > 0 || parser_valid) begin
      fail($sformatf("%0d parser words not accepted after %0.0f ns", parser_queue.size(), limit_ns));
    end
    if (!epoch_done()) begin
      fail($sformatf("rows not finished after %0.0f ns:%s", limit_ns, unfinished()));
    end
  endtask

  // after a picture: the block goes idle and counts the rows
  task automatic wait_idle();
    logic [31:0] status;
    status = '0;
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(REG_STATUS, status);
      if (status[0]) begin
        break;
      end
      core_cycles(32);
    end
    checks++;
    if (!status[0]) begin
      fail("STATUS.IDLE stays clear after every row finished");
    end
    checks++;
    if (status[1] != 1'b0) begin
      fail("STATUS.BARRIER_WAIT set while idle");
    end
    checks++;
    if (status[2] != desc_error) begin
      fail($sformatf("STATUS.DESC_ERROR is %0d, expected %0d", status[2], desc_error));
    end
    expect_register(REG_ROWS, 32'h0000_ffff, 32'(dealt), "ROWS");
  endtask

  task automatic run_picture(real limit_ns);
    wait_rows(limit_ns);
    wait_idle();
  endtask

  // engine behaviour for a whole run
  task automatic knobs(int tx_ready_pct, int rx_gap_pct, int decode_min, int decode_max, int empty_pct, int late_pct);
    for (int e = 0; e < 8; e++) begin
      knob_tx_ready[e] = tx_ready_pct;
      knob_rx_gap[e] = rx_gap_pct;
      knob_decode_min[e] = decode_min;
      knob_decode_max[e] = decode_max;
      knob_empty[e] = empty_pct;
      knob_progress_late[e] = late_pct;
    end
  endtask

  // test and run tallies
  typedef struct {
    int errors;
    int checks;
    int rows;
    int lines_compared;
    int snapshots_compared;
    int inits_compared;
    int barriers_checked;
    int overtakes;
    int snapshot_loads;
    int snapshot_worst;
    bit idle_timing;
    int idle_loads;
    int idle_worst;
    int latency_events;
    real latency_worst;
    int figure_events;
    real figure_worst;
    int row_latency_events;
    int row_latency_worst;
    real simulated;
  } tally_t;

  tally_t run_tally;

  function automatic void clear_tally();
    run_tally = '{default: 0};
    run_tally.snapshot_worst = -1;
    run_tally.idle_worst = -1;
    run_tally.latency_worst = -1.0;
    run_tally.figure_worst = -1.0;
    run_tally.row_latency_worst = -1;
  endfunction

  // the grant latency figure counts only tests with every clock at 900 MHz
  function automatic tally_t test_tally();
    tally_t test;
    test.errors = errors;
    test.checks = checks;
    test.rows = row_count;
    test.lines_compared = lines_compared;
    test.snapshots_compared = snapshots_compared;
    test.inits_compared = inits_compared;
    test.barriers_checked = barriers_checked;
    test.overtakes = overtakes;
    test.snapshot_loads = snapshot_loads;
    test.snapshot_worst = snapshot_worst;
    test.idle_timing = idle_timing;
    test.idle_loads = idle_loads;
    test.idle_worst = idle_worst;
    test.latency_events = latency_events;
    test.latency_worst = latency_worst;
    test.figure_events = all_fast ? latency_events : 0;
    test.figure_worst = all_fast ? latency_worst : -1.0;
    test.row_latency_events = row_latency_events;
    test.row_latency_worst = row_latency_worst;
    test.simulated = $realtime - test_started;
    return test;
  endfunction

  function automatic void add_tally(tally_t test);
    run_tally.errors += test.errors;
    run_tally.checks += test.checks;
    run_tally.rows += test.rows;
    run_tally.lines_compared += test.lines_compared;
    run_tally.snapshots_compared += test.snapshots_compared;
    run_tally.inits_compared += test.inits_compared;
    run_tally.barriers_checked += test.barriers_checked;
    run_tally.overtakes += test.overtakes;
    run_tally.snapshot_loads += test.snapshot_loads;
    run_tally.idle_timing |= test.idle_timing;
    run_tally.idle_loads += test.idle_loads;
    run_tally.latency_events += test.latency_events;
    run_tally.figure_events += test.figure_events;
    run_tally.row_latency_events += test.row_latency_events;
    if (test.snapshot_worst > run_tally.snapshot_worst) begin
      run_tally.snapshot_worst = test.snapshot_worst;
    end
    if (test.idle_worst > run_tally.idle_worst) begin
      run_tally.idle_worst = test.idle_worst;
    end
    if (test.latency_worst > run_tally.latency_worst) begin
      run_tally.latency_worst = test.latency_worst;
    end
    if (test.figure_worst > run_tally.figure_worst) begin
      run_tally.figure_worst = test.figure_worst;
    end
    if (test.row_latency_worst > run_tally.row_latency_worst) begin
      run_tally.row_latency_worst = test.row_latency_worst;
    end
  endfunction

  function automatic void summary(string label, tally_t tally);
    if (tally.idle_timing) begin
      $display("%s: %0d snapshot loads judged from the port becoming idle, at least %0d clk_core cycles at worst against %0d",
               label, tally.idle_loads, tally.idle_worst, SNAPSHOT_BOUND);
    end
    $display("%s: %0d rows, %0d checks, %0d LINE and %0d snapshot payloads compared, %0d init payloads repeated, %0d barrier rows",
             label, tally.rows, tally.checks, tally.lines_compared, tally.snapshots_compared, tally.inits_compared, tally.barriers_checked);
    $display("%s: %0d line writes ahead of the upper row's, %0d snapshot loads timed, %0d grant latencies timed (worst %0.0f ps), %0.0f ns",
             label, tally.overtakes, tally.snapshot_loads, tally.latency_events, 1000.0 * tally.latency_worst, tally.simulated);
    $display("%s: %0d ROW messages into an idle port timed, worst %0d clk_eng edges after the FIFO write",
             label, tally.row_latency_events, tally.row_latency_worst);
  endfunction

  // fold a test into the run
  function automatic void close_test();
    tally_t test;
    test = test_tally();
    if (test_names.size() > 1) begin
      summary($sformatf("test %s", test_name), test);
      $display("test %s: %0d errors", test_name, test.errors);
    end
    add_tally(test);
  endfunction

  // end of run
  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1;
    close_test();
    run_tally.simulated = $realtime;
    if (run_tally.figure_events > 0) begin
      $display("FIGURE grant_latency_ps %0d", int'(1000.0 * run_tally.figure_worst + 0.5));
    end
    if (run_tally.snapshot_loads > 0) begin
      $display("FIGURE snapshot_cycles %0d", run_tally.snapshot_worst);
    end
    summary($sformatf("run %s", run_name), run_tally);
    if (run_tally.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", run_tally.errors, run_name);
    end
    $finish;
  endtask

  function automatic void phase(string text);
    $display("%0.3f ns: %s (rows %0d, epoch from %0d)", $realtime, text, row_count, epoch_first);
  endfunction

  // tests in the order named. Each test after the first waits for the block
  // to go idle, then starts again from power-up.
  task automatic run_tests();
    foreach (test_names[i]) begin
      if (i > 0) begin
        run_picture(80000.0);
        disable fork;
        close_test();
      end
      restart(test_names[i]);

      // the first engine edges come from the default periods, before the test sets its own
      wait (clocks_started == clock_generation);
      phase($sformatf("test %s, %0d of %0d", test_name, i + 1, test_names.size()));
      case (test_name)
        "workload": test_workload();
        "pictures": test_pictures();
        "widest": test_widest();
        "slices": test_slices();
        "tiles": test_tiles();
        "ordering": test_ordering();
        "engines": test_engines();
        "clocks": test_clocks();
        "reset_core": test_reset_core();
        "reset_engine": test_reset_engine();
        "reset_apb": test_reset_apb();
        "reset_all": test_reset_all();
        "enable_mask": test_enable_mask();
        "barrier_progress": test_barrier_progress();
        "seq_wrap": test_seq_wrap();
        "line_busy": test_line_busy();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  endtask

  // sustained workload, all clocks at 900 MHz
  task automatic test_workload();
    watchdog_ns = 400000.0;
    knobs(100, 5, 20, 50, 10, 50);
    knob_snap_hold = 1;
    snapshot_timing = 1;
    pace_snapshots();
    power_on();
    check_reset_registers(8'hff);
    picture(1, 0, 1, 32, 0, 16, 8, 0);
    picture(0, 0, 2, 30, 0, 16, 6, 0);
    picture(1, 1, 0, 37, 0, 8, 4, 0);
    run_picture(300000.0);
  endtask

  // pictures one and two CTUs wide, and others, in both codecs
  task automatic test_pictures();
    logic [31:0] value;
    knobs(80, 10, 2, 12, 15, 50);
    knob_bad_kind[1] = BAD_SNAP_UNASKED;
    knob_snap_last = 1;
    stall_on_snapshots(200.0);
    power_on();
    picture(0, 0, 0, 26, 0, 1, 3, 0);
    picture(0, 0, 1, 40, 5, 2, 3, 0);
    picture(1, 0, 2, 50, 127, 1, 2, 0);
    picture(1, 0, 0, 22, 64, 2, 4, 3);
    picture(1, 1, 1, 35, 10, 1, 2, 0);
    picture(1, 1, 2, 44, 124, 2, 2, 0);
    picture(0, 0, 2, 51, 3, 10, 5, 3);
    picture(1, 0, 1, 63, 122, 6, 4, 0);
    picture(0, 0, 1, 0, 100, 3, 5, 0);
    run_picture(150000.0);

    phase("init contexts of every initType on every port");
    knob_snap_last = 0;
    init_sweep(0, 0, 26);
    init_sweep(0, 1, 51);
    init_sweep(0, 2, 7);
    init_sweep(1, 0, 26);
    init_sweep(1, 1, 63);
    init_sweep(1, 2, 0);
    init_sweep(0, 1, 58);
    run_picture(80000.0);
    apb_read(REG_ENGINE, value);
    checks++;
    if (value[31:24] != 8'h02) begin
      fail($sformatf("ENGINE.ERROR is %02h after a SNAP from engine 1 for a row without capture", value[31:24]));
    end
  endtask

  // one init row for every engine, all with the same slice fields
  task automatic init_sweep(bit vvc, int init_type, int qp);
    parser_queue.push_back(slice_word(vvc, 0, init_type, qp));
    for (int row = 0; row < 8; row++) begin
      parser_queue.push_back(row_word(0, 0, 40, 1, row));
    end
  endtask

  // the widest pictures with slow engines
  task automatic test_widest();
    watchdog_ns = 400000.0;
    knobs(100, 5, 1, 3, 60, 50);
    set_engine_period(1, 3.336);
    knob_empty[1] = 85;
    knob_decode_min[1] = 0;
    knob_decode_max[1] = 1;
    power_on();
    picture(0, 0, 1, 30, 0, 128, 3, 0);
    picture(1, 1, 2, 40, 0, 64, 1, 0);
    run_picture(150000.0);
  endtask

  // back-to-back pictures and slices of four rows
  task automatic test_slices();
    int timed;
    knobs(90, 10, 2, 10, 0, 30);
    for (int e = 0; e < 8; e += 3) begin
      knob_payload_gap[e] = 4;
      knob_progress_late[e] = 0;
    end
    staggered(0);
    power_on();
    picture(0, 0, 1, 30, 20, 10, 4, 0);
    picture(0, 0, 2, 31, 20, 10, 4, 0);
    run_picture(80000.0);
    staggered(4);
    picture(0, 0, 1, 33, 20, 10, 8, 4);
    picture(1, 0, 2, 35, 20, 10, 4, 2);
    run_picture(80000.0);

    phase("rows taken one at a time into idle ports");
    timed = row_latency_events;
    for (int row = 0; row < 17; row++) begin
      parser_queue.push_back(row_word(0, 0, 8, 2, row % 8));
      wait_rows(20000.0);
      core_cycles(16 + (37 * row) % 53);
    end
    checks++;
    if (row_latency_events - timed < 14) begin
      fail($sformatf("only %0d ROW messages into an idle port timed", row_latency_events - timed));
    end
    wait_idle();
  endtask

  // engines pause after the first snapshot beat, so that the port's buffer fills
  function automatic void stall_on_snapshots(real stall_ns);
    for (int e = 0; e < 8; e++) begin
      knob_ctx_stall[e] = stall_ns;
    end
  endfunction

  // each engine decodes faster than the one before it, so most rows wait on the grant rule
  function automatic void staggered(int slowest);
    for (int e = 0; e < 8; e++) begin
      knob_decode_min[e] = 2 + 3 * (7 - (e - slowest + 8) % 8);
      knob_decode_max[e] = knob_decode_min[e] + 2;
    end
  endfunction

  // tile columns of unequal width
  task automatic test_tiles();
    knobs(90, 10, 2, 8, 10, 50);
    for (int e = 0; e < 8; e += 2) begin
      knob_decode_min[e] = 10;
      knob_decode_max[e] = 25;
    end
    power_on();

    phase("VVC tile columns of 12 and 4 CTUs, tile rows of 1, 2 and 2 CTU rows");
    tile(1, 0, 30, 0, 12, 0, 1);
    tile(1, 0, 30, 12, 4, 0, 1);
    tile(1, 0, 31, 0, 12, 1, 2);
    tile(1, 0, 31, 12, 4, 1, 2);
    tile(1, 0, 32, 0, 12, 3, 2);
    tile(1, 0, 32, 12, 4, 3, 2);

    phase("HEVC tile columns of 10 and 6 CTUs");
    tile(0, 0, 28, 0, 10, 0, 2);
    tile(0, 0, 28, 10, 6, 0, 2);
    tile(0, 0, 29, 0, 10, 2, 2);
    tile(0, 0, 29, 10, 6, 2, 2);
    run_picture(150000.0);
  endtask

  // a row without upper data after a row whose writes are slow
  task automatic test_ordering();
    knobs(100, 0, 1, 3, 0, 0);
    for (int e = 0; e < 8; e++) begin
      knob_payload_gap[e] = (e % 3 == 2) ? 10 : 0;
    end
    knob_snap_hold = 1;
    power_on();
    picture(0, 0, 1, 30, 0, 12, 9, 3);
    picture(1, 0, 1, 30, 0, 12, 6, 2);
    run_picture(200000.0);
    if (overtakes == 0) begin
      fail("no row without upper data sent a column ahead of the row before it");
    end
  endtask

  // fewer engines, the registers and malformed input
  task automatic test_engines();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    knobs(80, 10, 2, 10, 10, 50);
    stall_on_snapshots(200.0);
    power_on();
    check_reset_registers(8'hff);

    phase("undefined addresses and read-only registers");
    apb_access(0, 12'h014, '0, rdata, slverr);
    checks++;
    if (!slverr) begin
      fail("no pslverr on a read of 014h");
    end
    apb_access(0, 12'h01c, '0, rdata, slverr);
    checks++;
    if (!slverr) begin
      fail("no pslverr on a read of 01Ch");
    end
    apb_access(0, 12'h040, '0, rdata, slverr);
    checks++;
    if (!slverr) begin
      fail("no pslverr on a read of 040h");
    end
    apb_access(1, 12'hffc, 32'hffff_ffff, rdata, slverr);
    checks++;
    if (!slverr) begin
      fail("no pslverr on a write of FFCh");
    end
    apb_access(1, REG_ID, 32'h1234_5678, rdata, slverr);
    checks++;
    if (!slverr) begin
      fail("no pslverr on a write of ID");
    end
    apb_access(1, REG_ROWS, 32'h0000_0055, rdata, slverr);
    checks++;
    if (!slverr) begin
      fail("no pslverr on a write of ROWS");
    end
    apb_access(1, REG_ABORT_SEQ + 12'h8, 32'h0000_0055, rdata, slverr);
    checks++;
    if (!slverr) begin
      fail("no pslverr on a write of ABORT_SEQ2");
    end
    expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    expect_register(REG_ROWS, 32'hffff_ffff, 32'h0, "ROWS after a write");
    write_ctrl(32'hffff_fe5a);
    expect_register(REG_CTRL, 32'hffff_ffff, 32'h0000_005a, "CTRL with undefined bits written");

    phase("a row before any slice descriptor takes zero slice fields");
    parser_queue.push_back(row_word(0, 0, 7, 3, 0));
    parser_queue.push_back(row_word(1, 1, 7, 3, 1));
    parser_queue.push_back(row_word(1, 1, 7, 3, 2));
    picture(0, 0, 2, 45, 7, 6, 3, 0);
    wait_rows(80000.0);

    phase("disabled engines: rx_ready stays low and progress pulses are ignored");
    for (int e = 0; e < 8; e++) begin
      disabled_check[e] = !ctrl_value[e];
      knob_disabled_progress[e] = ctrl_value[e] ? 0 : 5;
    end
    picture(1, 0, 1, 12, 7, 6, 3, 0);
    run_picture(80000.0);
    for (int e = 0; e < 8; e++) begin
      disabled_check[e] = 0;
      knob_disabled_progress[e] = 0;
    end
    core_cycles(50);

    phase("one engine, whose full descriptor queue holds the dispatcher, then two at the ends");
    write_ctrl(32'h0000_0001);
    knob_tx_ready[0] = 0;
    parser_queue.push_back(slice_word(0, 0, 1, 22));
    for (int row = 0; row < 18; row++) begin
      parser_queue.push_back(row_word(0, 0, 30, 1, row));
    end
    core_cycles(300);
    knob_tx_ready[0] = 80;
    picture(0, 0, 0, 20, 30, 4, 3, 0);
    wait_rows(80000.0);
    for (int e = 0; e < 8; e++) begin
      disabled_check[e] = !ctrl_value[e];
      knob_disabled_progress[e] = ctrl_value[e] ? 0 : 3;
    end
    run_picture(80000.0);
    for (int e = 0; e < 8; e++) begin
      disabled_check[e] = 0;
      knob_disabled_progress[e] = 0;
    end
    core_cycles(50);
    write_ctrl(32'h0000_0081);
    picture(1, 0, 2, 41, 30, 5, 3, 0);
    run_picture(80000.0);

    phase("all engines, with malformed words, junk bits and bad messages");
    for (int e = 0; e < 8; e++) begin
      knob_disabled_progress[e] = 0;
      knob_junk_header[e] = 50;
    end
    write_ctrl(32'h0000_00ff);
    parser_queue.push_back(32'h0000_0000);
    parser_queue.push_back(slice_word(1, 1, 1, 30) | 32'h00c0_ffff);
    parser_queue.push_back(row_word(0, 0, 100, 15, 0));
    parser_queue.push_back(32'h3abc_def0);
    parser_queue.push_back(row_word(0, 0, 40, 0, 0));
    parser_queue.push_back(slice_word(0, 0, 1, 33) | 32'h00c0_1234);
    parser_queue.push_back(row_word(0, 0, 120, 9, 0) | 32'h7);
    for (int y = 0; y < 8; y++) begin
      parser_queue.push_back(row_word(y > 0, y > 0, 2, 9, y) | 32'(y % 8));
    end
    knob_bad_kind[0] = BAD_LINE_LENGTH;
    knob_bad_kind[1] = BAD_SNAP_LENGTH;
    knob_bad_kind[2] = BAD_LINE_OUTSIDE;
    knob_unknown_msg[3] = 1;
    knob_bad_kind[4] = BAD_LINE_AFTER;
    knob_extra_snap[5] = 1;
    knob_bad_kind[6] = BAD_LINE_AFTER;
    knob_bad_kind[7] = BAD_SNAP_LENGTH;
    run_picture(100000.0);
    apb_read(REG_ENGINE, value);
    checks++;
    if (value[31:24] != 8'hff) begin
      fail($sformatf("ENGINE.ERROR is %02h after a bad message from every engine", value[31:24]));
    end
    checks++;
    if (value[7:0] != 8'hff) begin
      fail($sformatf("ENGINE.LIVE is %02h", value[7:0]));
    end

    phase("a flush clears the sticky bits and dealing starts at the first enabled engine");
    for (int e = 0; e < 8; e++) begin
      knob_junk_header[e] = 0;
    end
    write_ctrl(32'h0000_00fe);
    flush(8'hff);
    wait_live(8'hff);
    expect_register(REG_STATUS, 32'h0000_0006, 32'h0, "STATUS error bits after flush");
    expect_register(REG_ENGINE, 32'hffff_ff00, 32'h0, "ENGINE after flush");
    expect_register(REG_ROWS, 32'hffff_ffff, 32'h0, "ROWS after flush");
    picture(1, 0, 0, 50, 60, 7, 3, 0);
    run_picture(80000.0);

    phase("a port that drops a message with no row held is not idle until its last beat");
    write_ctrl(32'h0000_00ff);
    for (int e = 0; e < 8; e++) begin
      knob_drop_gap[e] = 60;
    end
    drop_status_checks = 0;
    for (int victim = 0; victim < 8; victim++) begin
      dropped_message_status(victim);
      run_picture(40000.0);
    end
    $display("STATUS read %0d times while a port dropped a message with no row held", drop_status_checks);
    checks++;
    if (drop_status_checks < 6) begin
      fail($sformatf("STATUS read inside a dropped message only %0d times", drop_status_checks));
    end

    phase("one engine, each row loading the snapshot of the row before it on the same port");
    write_ctrl(32'h0000_0010);
    picture(1, 0, 1, 37, 0, 16, 3, 0);
    run_picture(80000.0);

    phase("the same engine taking beats slowly and sending at full rate, so that each load waits for the port");
    stall_on_snapshots(0.0);
    knob_tx_ready[4] = 15;
    knob_rx_gap[4] = 0;
    knob_empty[4] = 0;
    picture(1, 0, 2, 41, 0, 24, 6, 0);
    run_picture(80000.0);
  endtask

  // engine e sends a LINE after its row's last one at one beat per 60
  // cycles, and STATUS is read while the port drops the payload
  task automatic dropped_message_status(int e);
    int first_uid;
    int target;
    int sent;
    logic [31:0] status;
    knob_bad_kind[e] = BAD_LINE_AFTER;
    first_uid = row_count;
    picture(0, 0, 1, 24, 20, 3, (e - last_engine + 7) % 8 + 1, 0);
    target = -1;
    for (int poll = 0; poll < 40000 && target < 0; poll++) begin
      core_cycles(1);
      for (int uid = first_uid; uid < row_count; uid++) begin
        if (rows[uid].engine == e) begin
          target = uid;
        end
      end
    end
    checks++;
    if (target < 0) begin
      fail($sformatf("no row dealt to engine %0d", e));
      return;
    end
    for (int poll = 0; poll < 20000 && rows[target].lines_sent < rows[target].columns; poll++) begin
      engine_cycles(e, 1);
    end
    sent = engine_upstream_beats[e];
    for (int poll = 0; poll < 4000 && !(epoch_done() && engine_upstream_beats[e] >= sent + 3); poll++) begin
      engine_cycles(e, 1);
    end
    if (!epoch_done() || engine_upstream_beats[e] < sent + 3) begin
      return;
    end

    // the port may still be writing its row's upstream data at the first
    // read, so STATUS is read until the last payload beat, and a read is
    // judged only when that beat was still to come
    for (int read = 0; read < 20 && engine_upstream_beats[e] < sent + 12; read++) begin
      apb_read(REG_STATUS, status);
      if (engine_upstream_beats[e] < sent + 12) begin
        drop_status_checks++;
        checks++;
        if (status[0]) begin
          fail($sformatf("STATUS.IDLE set while port %0d drops a message", e));
        end
      end
    end
  endtask

  // engines at different and slow clocks
  task automatic test_clocks();
    watchdog_ns = 400000.0;
    knobs(85, 10, 3, 12, 10, 50);
    knob_tx_ready[0] = 100;
    knob_snap_hold = 1;
    snapshot_timing = 1;
    // multiples of one period share edges, which keeps the run short
    set_engine_period(1, 6.672);
    set_engine_period(2, 2.224);
    set_engine_period(3, 8.896);
    set_engine_period(4, 3.336);
    set_engine_period(5, 4.448);
    set_engine_period(6, 1.112);
    set_engine_period(7, 6.672);
    pace_snapshots();
    power_on();
    picture(1, 0, 1, 30, 0, 4, 5, 0);
    picture(0, 0, 2, 30, 0, 4, 3, 0);
    run_picture(200000.0);

    phase("new speeds between pictures");
    set_engine_period(0, 6.672);
    set_engine_period(1, 1.112);
    set_engine_period(2, 8.896);
    set_engine_period(3, 1.112);
    set_engine_period(4, 4.448);
    set_engine_period(5, 2.224);
    set_engine_period(6, 3.336);
    set_engine_period(7, 1.112);
    pace_snapshots();
    knob_tx_ready[0] = 85;
    knob_tx_ready[1] = 100;
    knob_tx_ready[3] = 100;
    knob_tx_ready[7] = 100;
    picture(1, 1, 0, 40, 20, 2, 4, 0);
    run_picture(200000.0);
  endtask

  // engine e's rx_ready checked low from 64 cycles after row uid reached its engine
  task automatic disable_after_row(int uid, int e);
    for (int poll = 0; poll < 40000 && !(uid < row_count && rows[uid].row_received); poll++) begin
      core_cycles(4);
    end
    if (uid < row_count && rows[uid].row_received) begin
      core_cycles(64);
      disabled_check[e] = 1;
    end
  endtask

  // ENABLE is taken at barrier rows: a write in mid-tile, and a write while a barrier row waits
  task automatic test_enable_mask();
    int first_uid;
    int late;
    int next_barrier;
    bit pending;
    bit waiting;
    logic [31:0] status;
    knobs(100, 5, 4, 20, 10, 50);
    power_on();

    phase("ENABLE 0Fh written in mid-tile: engines 4 to 7 finish their rows");
    first_uid = row_count;
    parser_queue.push_back(slice_word(1, 0, 0, 30));
    for (int y = 0; y < 10; y++) begin
      parser_queue.push_back(row_word(y > 0, 0, 16, 20, y));
    end
    for (int poll = 0; poll < 20000 && row_count == first_uid; poll++) begin
      core_cycles(1);
    end
    core_cycles(300);
    write_ctrl(32'h0000_000f);
    pending = 0;
    for (int uid = first_uid + 4; uid < first_uid + 8 && uid < row_count; uid++) begin
      pending = pending || !rows[uid].finished;
    end
    checks++;
    if (!pending) begin
      fail("ENABLE was written with no row of engines 4 to 7 outstanding, so the case did not arise");
    end
    next_barrier = first_uid + 10;
    picture(0, 0, 1, 28, 40, 6, 6, 0);
    for (int e = 4; e < 8; e++) begin
      automatic int f = e;
      fork
        disable_after_row(next_barrier, f);
      join_none
    end
    run_picture(80000.0);
    disable fork;
    for (int e = 0; e < 8; e++) begin
      disabled_check[e] = 0;
    end

    // words that a stuck tile left in the queue are dropped, so that the
    // second case starts from a clean block
    phase("a flush, then ENABLE written while a barrier row waits for a late row on its engine");
    parser_queue.delete();
    flush(8'hff);
    wait_live(8'hff);
    parser_queue.push_back(slice_word(0, 0, 0, 30));
    for (int y = 0; y < 6; y++) begin
      parser_queue.push_back(row_word(y > 0, y > 0, 20, 5, y));
    end
    run_picture(80000.0);
    late = -1;
    for (int step = 1; step <= 8 && late < 0; step++) begin
      if (ctrl_enable[(last_engine + step) % 8]) begin
        late = (last_engine + step) % 8;
      end
    end
    knob_start_late[late] = 2000;
    knob_progress_delay[late] = 300;
    knob_progress_late[late] = 0;
    first_uid = row_count;
    parser_queue.push_back(row_word(1, 1, 20, 5, 6));
    parser_queue.push_back(row_word(0, 0, 70, 3, 0));
    waiting = 0;
    for (int poll = 0; poll < 40 && !waiting; poll++) begin
      apb_read(REG_STATUS, status);
      waiting = status[1];
    end
    checks++;
    if (!waiting || row_count < first_uid + 2 || rows[first_uid].engine != late || rows[first_uid].finished) begin
      fail($sformatf("the barrier row never waited for the late row on engine %0d, so the case did not arise", late));
    end
    write_ctrl(32'h0000_000f & ~(32'h1 << late));
    apb_read(REG_STATUS, status);
    checks++;
    if (!status[1] || rows[first_uid].finished) begin
      fail($sformatf("STATUS reads %08h after the write, which no longer falls while the barrier row waits", status));
    end
    for (int y = 1; y < 7; y++) begin
      parser_queue.push_back(row_word(1, 1, 70, 3, y));
    end
    fork
      disable_after_row(first_uid + 1, late);
    join_none
    run_picture(80000.0);
    disable fork;
    disabled_check[late] = 0;
    knob_progress_delay[late] = 0;
  endtask

  // a barrier row and STATUS.IDLE wait for progress pulses that come after the row's upstream messages
  task automatic test_barrier_progress();
    int first_uid;
    int slow;
    int reads;
    logic [31:0] status;
    knobs(100, 5, 4, 12, 10, 50);
    power_on();

    phase("a barrier row sent once the last row's upstream messages are in, 400 cycles ahead of its progress");
    slow = (last_engine + 4) % 8;
    knob_progress_delay[slow] = 400;
    knob_progress_late[slow] = 0;
    first_uid = row_count;
    parser_queue.push_back(slice_word(0, 0, 0, 30));
    for (int y = 0; y < 4; y++) begin
      parser_queue.push_back(row_word(y > 0, y > 0, 20, 4, y));
    end
    wait_upstream(first_uid + 3);
    checks++;
    if (rows[first_uid + 3].progress >= rows[first_uid + 3].width) begin
      fail($sformatf("row seq %0d pulsed its last progress before its last upstream message, so the case did not arise", rows[first_uid + 3].seq));
    end
    parser_queue.push_back(row_word(0, 0, 60, 2, 0));
    parser_queue.push_back(row_word(1, 1, 60, 2, 1));
    run_picture(80000.0);
    knob_progress_delay[slow] = 0;

    phase("no barrier row sent: STATUS.IDLE clear while the last row's progress is 3,000 cycles late");
    slow = (last_engine + 4) % 8;
    knob_progress_delay[slow] = 3000;
    knob_progress_late[slow] = 0;
    first_uid = row_count;
    parser_queue.push_back(slice_word(0, 0, 0, 31));
    for (int y = 0; y < 4; y++) begin
      parser_queue.push_back(row_word(y > 0, y > 0, 20, 4, y));
    end
    wait_upstream(first_uid + 3);
    reads = 0;
    for (int read = 0; read < 60 && rows[first_uid + 3].progress < rows[first_uid + 3].width; read++) begin
      apb_read(REG_STATUS, status);

      // judged only when the last pulse was still to come once the read had completed
      if (rows[first_uid + 3].progress < rows[first_uid + 3].width) begin
        reads++;
        checks++;
        if (status[0]) begin
          fail($sformatf("STATUS reads %08h, IDLE set while row seq %0d has finished %0d of its %0d CTUs",
                         status, rows[first_uid + 3].seq, rows[first_uid + 3].progress, rows[first_uid + 3].width));
          break;
        end
      end
    end
    checks++;
    if (reads < 4) begin
      fail($sformatf("STATUS read only %0d times while the progress pulses were due", reads));
    end
    run_picture(80000.0);
    knob_progress_delay[slow] = 0;
  endtask

  // wait until row uid has sent every LINE message and its SNAP, and every row before it has finished
  task automatic wait_upstream(int uid);
    bit ready;
    ready = 0;
    for (int poll = 0; poll < 40000 && !ready; poll++) begin
      core_cycles(1);
      ready = uid < row_count && rows[uid].lines_sent >= rows[uid].columns && (!rows[uid].capture || rows[uid].snap_sent);
      for (int earlier = epoch_first; ready && earlier < uid; earlier++) begin
        ready = rows[earlier].finished;
      end
    end
    checks++;
    if (!ready) begin
      fail($sformatf("the row dealt %0d rows after the start of the epoch never sent its upstream messages", uid - epoch_first));
    end
  endtask

  // seq wraps past slots that no row rewrote, and a load must still wait for the new capture
  task automatic test_seq_wrap();
    int first_uid;
    watchdog_ns = 1500000.0;
    knobs(100, 0, 0, 0, 100, 0);
    row_timing = 0;
    power_on();

    phase("16 HEVC rows two CTUs wide, which capture into every slot");
    parser_queue.push_back(slice_word(0, 0, 1, 30));
    for (int y = 0; y < 16; y++) begin
      parser_queue.push_back(row_word(y > 0, y > 0, 10, 2, y));
    end
    wait_rows(40000.0);

    phase("65,528 HEVC rows one CTU wide, which never capture");
    for (int y = 0; y < 65528; y++) begin
      parser_queue.push_back(row_word(0, 0, 50, 1, y % 256));
    end
    wait_rows(1200000.0);

    phase("a new slice, whose first row takes seq 8 again and captures late");
    knob_start_late[(last_engine + 1) % 8] = 2000;
    first_uid = row_count;
    parser_queue.push_back(slice_word(0, 0, 1, 31));
    for (int y = 0; y < 12; y++) begin
      parser_queue.push_back(row_word(y > 0, y > 0, 10, 2, y));
    end
    run_picture(80000.0);
    checks++;
    if (row_count < first_uid + 2 || rows[first_uid].seq != 8) begin
      fail("the new slice's first row did not take seq 8");
    end else if (rows[first_uid + 1].row_time > rows[first_uid].snap_time) begin
      fail("row seq 9 reached its engine only after the new SNAP of row seq 8, so the case did not arise");
    end
  endtask

  // snapshot loads from an idle port while every port reads and writes the line store
  task automatic test_line_busy();
    watchdog_ns = 600000.0;
    knobs(100, 0, 0, 1, 0, 0);
    snapshot_timing = 1;
    idle_timing = 1;
    pace_snapshots();
    power_on();
    parser_queue.push_back(slice_word(1, 1, 0, 32));
    for (int y = 0; y < 24; y++) begin
      parser_queue.push_back(row_word(y > 0, 0, 0, 64, y));
    end
    run_picture(500000.0);
    checks++;
    if (idle_loads < 4) begin
      fail($sformatf("only %0d snapshot loads judged from the port becoming idle", idle_loads));
    end
  endtask

  // a core reset alone in mid-message
  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    knobs(90, 10, 4, 12, 10, 50);
    power_on();
    picture(1, 0, 1, 30, 0, 8, 8, 0);

    phase("wait until some engine is deep in a SNAP");
    begin
      int snapping;
      snapping = -1;
      for (int poll = 0; poll < 20000 && snapping < 0; poll++) begin
        core_cycles(1);
        for (int e = 0; e < 8; e++) begin
          if (engine_snap_beats[e] >= 30 && snapping < 0) begin
            snapping = e;
          end
        end
      end
      checks++;
      if (snapping < 0) begin
        fail("no engine reached beat 30 of a SNAP");
      end
    end

    phase("an APB read in flight across the reset, and a parser word presented during it");
    fork
      begin
        apb_access(0, REG_ID, '0, rdata, slverr);
        checks++;
        if (!(rdata == ID_VALUE && !slverr)) begin
          fail($sformatf("ID read across the core reset returned %08h", rdata));
        end
      end
    join_none
    pclk_cycles(1);
    core_reset(64, slice_word(0, 0, 2, 17), 1);
    wait fork;

    phase("engines wait for their own reset");
    core_cycles(150);
    apb_read(REG_ENGINE, value);
    checks++;
    if (value[15:8] != 8'hff) begin
      fail($sformatf("ENGINE.WAIT_RESET is %02h after a core reset alone", value[15:8]));
    end
    engine_resets(8'hff, 8);
    wait_live(8'hff);
    expect_register(REG_ENGINE, 32'hffff_ffff, 32'h0000_00ff, "ENGINE after engine resets");
    for (int row = 0; row < 8; row++) begin
      parser_queue.push_back(row_word(row > 0, row > 0, 4, 4, row));
    end
    run_picture(80000.0);

    phase("core reset at each cycle offset after a progress pulse");
    for (int offset = 0; offset < 5; offset++) begin
      picture(offset % 2, 0, 1, 20 + offset, 8 * offset, 6, 5, 0);
      for (int poll = 0; poll < 20000 && engine_progress_total[0] == 0; poll++) begin
        core_cycles(1);
      end
      begin
        int previous;
        previous = engine_progress_total[0];
        for (int poll = 0; poll < 20000 && engine_progress_total[0] == previous; poll++) begin
          engine_cycles(0, 1);
        end
      end
      core_cycles(offset);
      core_reset(64, slice_word(1, 0, 0, 40), 1);
      fork
        begin
          apb_access(0, REG_STATUS, '0, rdata, slverr);
        end
      join_none
      core_cycles(100);
      wait fork;
      engine_resets(8'hff, 8);
      wait_live(8'hff);
      for (int e = 0; e < 8; e++) begin
        engine_progress_total[e] = 0;
      end
    end

    phase("core reset while the engine sides reopen after their own resets");
    for (int round = 0; round < 2; round++) begin
      for (int e = 0; e < 8; e++) begin
        automatic int f = e;
        fork
          begin
            core_cycles(f);
            engine_reset_one(f, 8);
          end
        join_none
      end
      core_cycles(10 + 4 * round);
      fork
        core_reset(64);
        begin
          core_cycles(20);
          engine_resets(8'hff, 8);
        end
      join
      wait fork;
      wait_live(8'hff);
      expect_register(REG_ENGINE, 32'hffff_ffff, 32'h0000_00ff, "ENGINE after engine and core resets");
    end
    picture(0, 0, 2, 33, 50, 9, 5, 0);
    run_picture(80000.0);
  endtask

  // engine resets: mid-row with abort and flush, idle ports, and over the crossings
  task automatic test_reset_engine();
    logic [31:0] value;
    int first_uid;
    knobs(90, 10, 3, 8, 10, 50);
    power_on();

    phase("mid-row abort of engine 2, then a flush");
    picture(0, 0, 1, 30, 0, 10, 6, 0);
    begin
      int victim;
      victim = -1;
      for (int poll = 0; poll < 40000 && victim < 0; poll++) begin
        core_cycles(1);
        for (int uid = epoch_first; uid < row_count; uid++) begin
          if (rows[uid].engine == 2 && rows[uid].progress >= 5 && !rows[uid].finished && uid >= epoch_first + 2) begin
            victim = uid;
          end
        end
      end
      checks++;
      if (victim < 0) begin
        fail("engine 2 never reached CTU 5 of a row");
      end
      engine_reset_one(2, 8);
      parser_queue.push_back(slice_word(1, 0, 0, 9));
      wait_live(8'h04);
      check_abort(2);

      // rows ahead of the aborted row still finish
      begin
        real start;
        start = $realtime;
        while ($realtime < start + 60000.0) begin
          bit pending;
          pending = 0;
          for (int uid = epoch_first; uid < victim; uid++) begin
            if (!rows[uid].finished && !rows[uid].aborted) begin
              pending = 1;
            end
          end
          if (!pending) begin
            break;
          end
          core_cycles(64);
        end
        for (int uid = epoch_first; uid < victim; uid++) begin
          checks++;
          if (!(rows[uid].finished || rows[uid].aborted)) begin
            fail($sformatf("row seq %0d ahead of the aborted row did not finish", rows[uid].seq));
          end
        end
      end
      core_cycles(400);
    end
    parser_queue.push_back(row_word(0, 0, 0, 4, 0));
    flush(8'hff);
    wait_live(8'hff);
    expect_register(REG_ENGINE, 32'hffff_ffff, 32'h0000_00ff, "ENGINE after flush");
    expect_register(REG_ABORT_SEQ + 12'h8, 32'hffff_ffff, 32'h0, "ABORT_SEQ2 after flush");
    expect_register(REG_ROWS, 32'hffff_ffff, 32'h0, "ROWS after flush");
    picture(0, 0, 1, 30, 0, 11, 5, 0);
    run_picture(80000.0);

    phase("idle ports' engine resets leave both FIFOs empty and the grant counts in step");
    fork
      engine_resets(8'hff, 8);
    join_none
    parser_queue.push_back(slice_word(0, 0, 2, 25));
    for (int row = 0; row < 9; row++) begin
      parser_queue.push_back(row_word(row > 0, row > 0, 0, 8, row));
    end
    wait fork;
    wait_live(8'hff);
    for (int e = 0; e < 8; e++) begin
      check_abort(e);
    end
    run_picture(80000.0);
    apb_read(REG_ENGINE, value);
    checks++;
    if (value[31:24] != 8'h0) begin
      fail($sformatf("ENGINE.ERROR is %02h after an idle engine reset", value[31:24]));
    end
    flush(8'hff);
    wait_live(8'hff);

    phase("engine 0 reset while its port loads a snapshot");
    write_ctrl(32'h0000_0081);
    picture(1, 0, 1, 30, 0, 3, 4, 0);
    begin
      int beats;
      beats = engine_snapshot_beats[0];
      for (int poll = 0; poll < 40000 && engine_snapshot_beats[0] < beats + 2; poll++) begin
        engine_cycles(0, 1);
      end
      checks++;
      if (engine_snapshot_beats[0] < beats + 2) begin
        fail("engine 0 never received a snapshot");
      end
    end
    engine_reset_one(0, 8);
    wait_live(8'h01);
    check_abort(0);

    phase("a second engine reset as soon as the port opens");
    wait (rx_ready[0]);
    engine_reset_one(0, 8);
    wait_live(8'h01);
    core_cycles(300);
    write_ctrl(32'h0000_00ff);
    flush(8'hff);
    wait_live(8'hff);

    phase("engine reset at each cycle offset after a progress pulse of a row in mid-row");
    for (int offset = 0; offset < 5; offset++) begin
      int e;
      e = offset;
      picture(offset % 2, 0, 1, 20 + offset, 0, 5, e + 2, 0);
      begin
        int victim;
        victim = -1;
        for (int poll = 0; poll < 40000 && victim < 0; poll++) begin
          engine_cycles(e, 1);
          for (int uid = epoch_first; uid < row_count; uid++) begin
            if (rows[uid].engine == e && rows[uid].progress >= 3 && rows[uid].progress < rows[uid].width - 1) begin
              victim = uid;
            end
          end
        end
        checks++;
        if (victim < 0) begin
          fail($sformatf("engine %0d never reached CTU 3", e));
        end
      end
      engine_cycles(e, offset);
      engine_reset_one(e, 8);
      wait_live(8'h1 << e);
      check_abort(e);
      core_cycles(150);
      flush(8'hff);
      wait_live(8'hff);
    end

    phase("engine reset at each cycle offset after the last upstream beat of a row");
    for (int offset = 0; offset < 4; offset++) begin
      int e;
      int target;
      e = offset % 8;
      target = -1;
      picture(0, 0, 2, 30, 40, 5, 4, 0);
      for (int poll = 0; poll < 40000 && target < 0; poll++) begin
        core_cycles(1);
        for (int uid = epoch_first; uid < row_count; uid++) begin
          if (rows[uid].engine == e) begin
            target = uid;
          end
        end
      end
      checks++;
      if (target < 0) begin
        fail($sformatf("no row dealt to engine %0d", e));
      end
      for (int poll = 0; poll < 400000 && target >= 0 && !rows[target].finished; poll++) begin
        engine_cycles(e, 1);
      end
      engine_cycles(e, offset);
      engine_reset_one(e, 8);
      wait_live(8'hff);
      check_abort(e);
      if (aborted_mask != 8'h00) begin
        flush(8'hff);
        wait_live(8'hff);
      end else begin
        run_picture(80000.0);
      end
    end

    phase("engine resets inside a message that the ports drop, with no row held");
    for (int round = 0; round < 12; round++) begin
      int victim;
      int count;
      victim = (round + 4) % 8;
      count = (victim - last_engine + 7) % 8 + 1;
      knob_bad_kind[victim] = BAD_LINE_AFTER;
      first_uid = row_count;
      picture(0, 0, 1, 30 + round, 40, 4, count, 0);
      dropped_message_reset(victim, round + 1, first_uid);
      wait_live(8'hff);
      check_abort(victim);
      if (aborted_mask != 8'h00) begin
        flush(8'hff);
        wait_live(8'hff);
      end else begin
        run_picture(40000.0);
      end
    end
    picture(0, 0, 0, 35, 40, 6, 5, 0);
    run_picture(80000.0);
  endtask

  // reset engine e after the given number of beats of the message it sends after its row's last LINE
  task automatic dropped_message_reset(int e, int beats, int first_uid);
    int target;
    int sent;
    target = -1;
    for (int poll = 0; poll < 40000 && target < 0; poll++) begin
      core_cycles(1);
      for (int uid = first_uid; uid < row_count; uid++) begin
        if (rows[uid].engine == e) begin
          target = uid;
        end
      end
    end
    checks++;
    if (target < 0) begin
      fail($sformatf("no row dealt to engine %0d", e));
      return;
    end
    for (int poll = 0; poll < 20000 && rows[target].lines_sent < rows[target].columns; poll++) begin
      engine_cycles(e, 1);
    end
    // no reset when the row never sends its last LINE, which the wait for rows reports
    if (rows[target].lines_sent < rows[target].columns) begin
      return;
    end
    sent = engine_upstream_beats[e];
    for (int poll = 0; poll < 4000 && !(rows[target].finished && engine_upstream_beats[e] >= sent + beats); poll++) begin
      engine_cycles(e, 1);
    end
    engine_reset_one(e, 8);
  endtask

  // presetn in mid-transfer, with traffic running
  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit slverr;
    knobs(90, 10, 4, 12, 10, 50);
    power_on();
    picture(0, 0, 1, 30, 0, 10, 8, 0);
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] previous;
      logic [31:0] written;
      previous = ctrl_value;
      written = (offset % 2 == 0) ? 32'h0000_007f : 32'h0000_00ff;
      fork
        begin
          apb_access(offset % 3 == 2 ? 0 : 1, offset % 3 == 2 ? REG_ID : REG_CTRL, written, rdata, slverr);
        end
      join_none
      pclk_cycles(offset);
      apb_reset(4);
      wait fork;

      // an access in the first cycle after presetn
      apb_read(REG_CTRL, rdata);
      checks++;
      if (!(rdata == previous || (offset % 3 != 2 && rdata == written))) begin
        fail($sformatf("CTRL reads %08h after presetn, expected %08h or %08h", rdata, previous, written));
      end
      ctrl_value = rdata;
      ctrl_enable = rdata[7:0];
      expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after presetn");
      pclk_cycles(5 + 3 * offset);
    end
    write_ctrl(32'h0000_00ff);
    run_picture(150000.0);
    picture(1, 0, 2, 30, 0, 10, 3, 0);
    run_picture(80000.0);
  endtask

  // every reset together, from random points of the traffic
  task automatic test_reset_all();
    logic [31:0] rdata;
    bit slverr;
    knobs(85, 10, 3, 14, 10, 50);
    set_engine_period(6, 10.0);
    set_engine_period(2, 2.5);
    power_on();
    for (int round = 0; round < 4; round++) begin
      picture(round % 2, 0, round % 3, 20 + round, 4 * round, 9, 8, 5);
      core_cycles($urandom_range(200, 1500));
      parser_queue.delete();
      fork
        begin
          apb_access(0, REG_ROWS, '0, rdata, slverr);
        end
      join_none
      pclk_cycles($urandom_range(0, 2));

      // together; each engine reset ends no earlier than the core reset's minimum length
      fork
        core_reset(64, slice_word(1, 0, 1, 44), 1);
        apb_reset(4);
        begin
          #(real'($urandom_range(0, 3)) * core_period);
          for (int e = 0; e < 8; e++) begin
            automatic int f = e;
            automatic int cycles = int'($ceil(64.0 * core_period / engine_period[e])) + 2;
            fork
              engine_reset_one(f, cycles < 8 ? 8 : cycles);
            join_none
          end
          wait fork;
        end
      join
      wait fork;
      wait_live(8'hff);
      expect_register(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after resets");
      expect_register(REG_CTRL, 32'hffff_ffff, CTRL_RESET, "CTRL after resets");
      expect_register(REG_ENGINE, 32'hffff_ffff, 32'h0000_00ff, "ENGINE after resets");
      for (int e = 0; e < 8; e++) begin
        expect_register(REG_ABORT_SEQ + 12'(4 * e), 32'hffff_ffff, 32'h0, $sformatf("ABORT_SEQ%0d after resets", e));
        abort_expect[e] = 0;
      end
    end
    picture(0, 0, 1, 28, 10, 9, 6, 0);
    run_picture(80000.0);

    phase("test mode with scan_en low: scan_clk replaces every clock");
    test_clock = 1;
    row_timing = 0;
    core_period = scan_period;
    pclk_period = scan_period;
    for (int e = 0; e < 8; e++) begin
      engine_period[e] = scan_period;
    end
    wait (test_mode);
    new_epoch(1);
    ctrl_value = CTRL_RESET;
    for (int e = 0; e < 8; e++) begin
      int held;
      int recent;
      engine_reset(e, $realtime, held, recent);
    end
    power_on();
    check_reset_registers(8'hff);
    picture(1, 0, 0, 26, 60, 3, 3, 0);
    picture(0, 0, 2, 40, 60, 2, 3, 0);
    run_picture(80000.0);
  endtask

endmodule
