// sign-off forbids a bench that reaches inside dut, so these observers
// wrap the top-level bench in a build of the project's own

module snapshot_port_probe
  import wps_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                  clk_core,
  input  logic                  clk_eng,
  input  int                    core_edge,
  input  int                    bound,
  input  bit                    verbose,

  // the port's own pins
  input  logic                  rst_core_n,
  input  logic                  rst_eng_n,
  input  logic                  stat_live,
  input  logic                  stat_aborted,
  input  logic                  desc_valid,
  input  logic                  desc_ready,
  input  logic [DESC_W-1:0]     desc_data,
  input  logic                  req_read_valid,
  input  logic                  req_read_store,
  input  logic [7:0]            req_read_words,
  input  logic [15:0]           req_read_tag,
  input  logic                  rsp_valid,
  input  logic [127:0]          eng_tx_data,
  input  logic                  eng_tx_valid,
  input  logic                  eng_tx_ready,

  // slot state of the snapshot store
  input  logic [7:0]            slot_valid,
  input  logic [7:0][15:0]      slot_tag,
  input  int                    slot_edge [8],
  output int                    worst,
  output int                    loads,
  output int                    failures
);

  desc_t desc;
  assign desc = desc_t'(desc_data);

  int desc_edge [int];
  int idle_edge [int];

  bit load_active;
  int load_seq;
  int load_words;
  int words_left;
  int request_edge;
  int first_edge;

  bit done_valid;
  int done_seq;
  int done_request;
  int done_first;
  int done_last;

  int last_tx_edge;
  int beats_left;

  initial begin
    worst = -1;
    loads = 0;
    failures = 0;
    load_active = 0;
    done_valid = 0;
    last_tx_edge = -1;
    beats_left = 0;
  end

  function automatic bit finish_load(int seq);
    int slot;
    int start;
    int cycles;
    string cause;
    slot = (seq - 1) % 8;
    if (!desc_edge.exists(seq) || !idle_edge.exists(seq)) begin
      return 0;
    end
    if (!slot_valid[slot] || slot_tag[slot] != 16'(seq - 1)) begin
      $display("FAIL  snapshot_load  port %0d row seq %0d: loaded while slot %0d held valid %0b tag %0d",
               PORT, seq, slot, slot_valid[slot], slot_tag[slot]);
      failures++;
      return 1;
    end
    start = desc_edge[seq];
    cause = "descriptor";
    if (idle_edge[seq] > start) begin
      start = idle_edge[seq];
      cause = "port idle";
    end
    if (slot_edge[slot] > start) begin
      start = slot_edge[slot];
      cause = "slot";
    end
    cycles = done_last - start;
    loads++;
    if (cycles > worst) begin
      worst = cycles;
    end
    if (verbose || cycles > bound) begin
      $display("snapshot_load  port %0d row seq %0d: %0d cycles from the %s (request +%0d, first word +%0d, last word +%0d; slot %0d, descriptor %0d, idle %0d)",
               PORT, seq, cycles, cause, done_request - start, done_first - start, done_last - start,
               slot_edge[slot] - start, desc_edge[seq] - start, idle_edge[seq] - start);
    end
    if (cycles > bound) begin
      $display("FAIL  snapshot_load  port %0d row seq %0d: %0d cycles, over %0d", PORT, seq, cycles, bound);
      failures++;
    end
    desc_edge.delete(seq);
    idle_edge.delete(seq);
    return 1;
  endfunction

  // descriptors, requests and words at the core side
  always @(posedge clk_core) begin
    if (!rst_core_n || !stat_live || stat_aborted) begin
      desc_edge.delete();
      idle_edge.delete();
      load_active = 0;
      done_valid = 0;
    end else begin
      if (desc_valid && desc_ready) begin
        desc_edge[int'(desc.seq)] = core_edge;
      end
      if (req_read_valid && req_read_store == STORE_SNAP) begin
        load_active = req_read_words != 8'd0;
        load_seq = int'(req_read_tag) + 1;
        load_words = int'(req_read_words);
        words_left = load_words;
        request_edge = core_edge;
      end else if (rsp_valid && load_active) begin
        if (words_left == load_words) begin
          first_edge = core_edge;
        end
        words_left--;
        if (words_left == 0) begin
          load_active = 0;
          done_valid = 1;
          done_seq = load_seq;
          done_request = request_edge;
          done_first = first_edge;
          done_last = core_edge;
          if (finish_load(done_seq)) begin
            done_valid = 0;
          end
        end
      end
    end
  end

  // a ROW header at the engine pins marks the port idle as of the beat
  // before it
  always @(posedge clk_eng) begin
    if (!rst_eng_n || !stat_live) begin
      beats_left = 0;
      last_tx_edge = -1;
    end else if (eng_tx_valid && eng_tx_ready) begin
      if (beats_left == 0) begin
        beats_left = int'(eng_tx_data[15:8]);
        if (eng_tx_data[7:0] == MSG_ROW) begin
          idle_edge[int'(eng_tx_data[31:16])] = last_tx_edge;
          if (done_valid && done_seq == int'(eng_tx_data[31:16]) && finish_load(done_seq)) begin
            done_valid = 0;
          end
        end
      end else begin
        beats_left--;
      end
      last_tx_edge = core_edge;
    end
  end

endmodule

module snapshot_probe;

  wps_tb bench ();

  int bound;
  bit verbose;
  int core_edge;
  int slot_edge [8];
  logic [7:0] slot_seen;
  logic [7:0][15:0] slot_seen_tag;
  int worst [8];
  int loads [8];
  int failures [8];

  initial begin
    if (!$value$plusargs("snapshot_bound=%d", bound)) begin
      bound = 180;
    end
    verbose = $test$plusargs("verbose");
    core_edge = 0;
    slot_seen = '0;
    for (int s = 0; s < 8; s++) begin
      slot_edge[s] = 0;
    end
  end

  // clk_core edges, and the edge at which each slot took its tag
  always @(posedge bench.clk_core) begin
    core_edge++;
  end

  always @(bench.dut.u_snapshot.slot_valid or bench.dut.u_snapshot.slot_tag) begin
    for (int s = 0; s < 8; s++) begin
      if (bench.dut.u_snapshot.slot_valid[s]
          && (!slot_seen[s] || slot_seen_tag[s] != bench.dut.u_snapshot.slot_tag[s])) begin
        slot_edge[s] = core_edge;
      end
    end
    slot_seen = bench.dut.u_snapshot.slot_valid;
    slot_seen_tag = bench.dut.u_snapshot.slot_tag;
  end

`define SNAPSHOT_PORT_PROBE(P) \
  snapshot_port_probe #(.PORT(P)) u_probe``P ( \
    .clk_core      (bench.clk_core), \
    .clk_eng       (bench.clk_eng[P]), \
    .core_edge     (core_edge), \
    .bound         (bound), \
    .verbose       (verbose), \
    .rst_core_n    (bench.dut.u_port``P.rst_core_n), \
    .rst_eng_n     (bench.dut.u_port``P.rst_eng_n), \
    .stat_live     (bench.dut.u_port``P.stat_live), \
    .stat_aborted  (bench.dut.u_port``P.stat_aborted), \
    .desc_valid    (bench.dut.u_port``P.desc_valid), \
    .desc_ready    (bench.dut.u_port``P.desc_ready), \
    .desc_data     (bench.dut.u_port``P.desc_data), \
    .req_read_valid(bench.dut.u_port``P.req_read_valid), \
    .req_read_store(bench.dut.u_port``P.req_read_store), \
    .req_read_words(bench.dut.u_port``P.req_read_words), \
    .req_read_tag  (bench.dut.u_port``P.req_read_tag), \
    .rsp_valid     (bench.dut.u_port``P.rsp_valid), \
    .eng_tx_data   (bench.dut.u_port``P.eng_tx_data), \
    .eng_tx_valid  (bench.dut.u_port``P.eng_tx_valid), \
    .eng_tx_ready  (bench.dut.u_port``P.eng_tx_ready), \
    .slot_valid    (bench.dut.u_snapshot.slot_valid), \
    .slot_tag      (bench.dut.u_snapshot.slot_tag), \
    .slot_edge     (slot_edge), \
    .worst         (worst[P]), \
    .loads         (loads[P]), \
    .failures      (failures[P]) \
  );

  `SNAPSHOT_PORT_PROBE(0)
  `SNAPSHOT_PORT_PROBE(1)
  `SNAPSHOT_PORT_PROBE(2)
  `SNAPSHOT_PORT_PROBE(3)
  `SNAPSHOT_PORT_PROBE(4)
  `SNAPSHOT_PORT_PROBE(5)
  `SNAPSHOT_PORT_PROBE(6)
  `SNAPSHOT_PORT_PROBE(7)

  final begin
    int all_worst;
    int all_loads;
    int all_failures;
    all_worst = -1;
    all_loads = 0;
    all_failures = 0;
    for (int p = 0; p < 8; p++) begin
      all_loads += loads[p];
      all_failures += failures[p];
      if (worst[p] > all_worst) begin
        all_worst = worst[p];
      end
    end
    if (all_loads > 0) begin
      $display("FIGURE snapshot_load_cycles %0d", all_worst);
    end
    $display("snapshot_load: %0d loads timed, worst %0d cycles, %0d over %0d", all_loads, all_worst, all_failures, bound);
  end

endmodule
