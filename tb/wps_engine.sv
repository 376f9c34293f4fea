module wps_engine (
  input  logic [2:0]   index,
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tx_data,
  input  logic         tx_valid,
  output logic         tx_ready,
  output logic [127:0] rx_data,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic         progress,
  input  logic         grant
);

  import wps_model::*;

  localparam int HOLD_LIMIT = 6000;

  typedef struct {
    logic [127:0] data;
    int uid;
    int column;
    bit full;
    bit is_line;
    bit is_snap;
    bit header;
    bit last;
    bit progress_after;
    int gap;
  } beat_t;

  beat_t upstream [$];
  int pending_progress [$];
  int progress_due [$];
  int wait_uid [$];
  int wait_ctu [$];
  real wait_time [$];

  int p;
  bit in_reset;
  int credits;
  real last_edge;
  real edge_times [8];
  int edge_count;
  real stall_until;

  // receive side
  int rx_row;
  int rx_stage;
  bit in_message;
  logic [7:0] message_type;
  int message_uid;
  int message_column;
  int beats_left;
  int word_count;
  logic [63:0] words [160];
  bit steady;
  real last_tx_time;
  real ready_low_time;

  // decode side
  int dec_row;
  int dec_ctu;
  bit busy;
  int busy_left;
  int grant_row;
  int late_left;

  // upstream side
  int gap_left;
  int hold_count;
  int progress_uid;

  logic next_tx_ready;
  logic next_rx_valid;
  logic [127:0] next_rx_data;
  logic next_progress;

  initial begin
    restart();
  end

  // state at the start of a test
  function automatic void restart();
    p = 0;
    edge_count = 0;
    in_reset = 0;
    last_edge = 0.0;
    clear_state();
    next_tx_ready = 1;
    next_rx_valid = 0;
    next_rx_data = '0;
    next_progress = 0;
    tx_ready = 1;
    rx_valid = 0;
    rx_data = '0;
    progress = 0;
  endfunction

  function automatic int chance(int percent);
    return ($urandom_range(0, 99) < percent) ? 1 : 0;
  endfunction

  function automatic void clear_state();
    credits = 0;
    stall_until = 0.0;
    rx_row = 0;
    rx_stage = 0;
    in_message = 0;
    message_type = 8'h0;
    message_uid = -1;
    message_column = 0;
    beats_left = 0;
    word_count = 0;
    steady = 0;
    last_tx_time = 0.0;
    ready_low_time = 0.0;
    dec_row = 0;
    dec_ctu = 0;
    busy = 0;
    busy_left = 0;
    grant_row = 0;
    late_left = 0;
    gap_left = 0;
    hold_count = 0;
    progress_uid = -1;
    upstream.delete();
    pending_progress.delete();
    progress_due.delete();
    wait_uid.delete();
    wait_ctu.delete();
    wait_time.delete();
  endfunction

  function automatic string who();
    return $sformatf("engine %0d", p);
  endfunction

  // credits
  function automatic void take_credit(real now);
    int uid;
    credits++;
    while (grant_row < engine_rows[p].size() && credits > rows[engine_rows[p][grant_row]].base + rows[engine_rows[p][grant_row]].width) begin
      grant_row++;
    end
    if (grant_row >= engine_rows[p].size()) begin
      fail($sformatf("%s: credit %0d beyond the rows dealt to it", who(), credits));
      return;
    end
    uid = engine_rows[p][grant_row];
    rows[uid].credits++;
    rows[uid].credits_time = now;
    checks++;
    if (rows[uid].credits > allowed_credits(uid)) begin
      fail($sformatf("%s: credit for CTU %0d of row seq %0d, but the upper row has finished only %0d CTUs (rule allows %0d)",
                    who(), rows[uid].credits - 1, rows[uid].seq, rows[uid - 1].progress, allowed_credits(uid)));
    end
    latency_from_grant(p, uid, last_edge);
    for (int i = wait_uid.size() - 1; i >= 0; i--) begin
      if (wait_uid[i] == uid && rows[uid].credits >= wait_ctu[i]) begin
        checks++;
        if (now - wait_time[i] > 8.0 * engine_period[p] + 4.0 * core_period) begin
          fail($sformatf("%s: LINE for CTU %0d of row seq %0d came %0.1f ns before the row was granted that far",
                        who(), wait_ctu[i], rows[uid].seq, now - wait_time[i]));
        end
        wait_uid.delete(i);
        wait_ctu.delete(i);
        wait_time.delete(i);
      end
    end
  endfunction

  // a ROW header first presented
  function automatic void row_shown(int uid, logic [127:0] beat, real now);
    if (rows[uid].row_shown || int'(beat[31:16]) != rows[uid].seq) begin
      return;
    end
    rows[uid].row_shown = 1;
    if (rows[uid].idle_port && row_timing) begin
      row_latency(uid, now);
    end
  endfunction

  // the second ROW word of a row taken into an idle port enters the empty
  // buffer and the FIFO at the sixth clk_core edge after the parser transfer
  // (2 to desc_valid, then pop, launch and two header words), and must reach
  // eng_tx_data within 5 clk_eng edges of that write
  function automatic void row_latency(int uid, real now);
    real written;
    int edges;
    written = rows[uid].taken_time + 6.0 * core_period;
    edges = 0;
    for (int i = 1; i < 8 && i < edge_count; i++) begin
      if (edge_times[(edge_count - 1 - i) % 8] > written + 0.0005) begin
        edges++;
      end
    end
    row_latency_events++;
    if (edges > row_latency_worst) begin
      row_latency_worst = edges;
    end
    checks++;
    if (edges > 5) begin
      fail($sformatf("%s: ROW of seq %0d into an idle port on eng_tx_data %0d clk_eng edges after its FIFO write, bound 5",
                     who(), rows[uid].seq, edges));
    end
  endfunction

  // downstream messages
  function automatic void take_header(logic [127:0] beat, real now);
    int uid;
    int beats;
    int seq;
    message_type = beat[7:0];
    beats = int'(beat[15:8]);
    seq = int'(beat[31:16]);
    message_uid = -1;
    if (rx_row >= engine_rows[p].size()) begin
      fail($sformatf("%s: unexpected message type %02h seq %0d with no row outstanding", who(), message_type, seq));
    end else begin
      uid = engine_rows[p][rx_row];
      if (seq != rows[uid].seq) begin
        fail($sformatf("%s: message type %02h for seq %0d, expected row seq %0d", who(), message_type, seq, rows[uid].seq));
      end else if (rx_stage == 0) begin
        check_row(beat, uid, now);
      end else if (rx_stage == 1) begin
        if (message_type != TYPE_CTX) begin
          fail($sformatf("%s: message type %02h where CTX of row seq %0d was expected", who(), message_type, rows[uid].seq));
        end else begin
          checks++;
          if (beats != ctx_beats(uid)) begin
            fail($sformatf("%s: CTX of row seq %0d has %0d beats, expected %0d", who(), rows[uid].seq, beats, ctx_beats(uid)));
          end
          checks++;
          if (beat[32] != rows[uid].ctx_snapshot) begin
            fail($sformatf("%s: CTX source of row seq %0d is %0d", who(), rows[uid].seq, beat[32]));
          end
          if (verbose) begin
            $display("%0.3f %s: CTX header of row seq %0d", now, who(), rows[uid].seq);
          end
          checks++;
          if (beat[127:33] != '0) begin
            fail($sformatf("%s: CTX header of row seq %0d has bits set beyond the source", who(), rows[uid].seq));
          end
          message_uid = uid;
        end
      end else begin
        int column;
        int ctu;
        column = rows[uid].first_col + rows[uid].lines_received;
        ctu = rows[uid].lines_received / ctus_per_column(uid);
        if (message_type != TYPE_LINE) begin
          fail($sformatf("%s: message type %02h where LINE of column %0d of row seq %0d was expected", who(), message_type, column, rows[uid].seq));
        end else begin
          checks++;
          if (int'(beat[38:32]) != column) begin
            fail($sformatf("%s: LINE of column %0d for row seq %0d, expected column %0d", who(), beat[38:32], rows[uid].seq, column));
          end
          checks++;
          if (beats != 12) begin
            fail($sformatf("%s: LINE of row seq %0d has %0d beats", who(), rows[uid].seq, beats));
          end
          checks++;
          if (beat[127:39] != '0) begin
            fail($sformatf("%s: LINE header of row seq %0d has bits set beyond the column", who(), rows[uid].seq));
          end
          if (ctu > rows[uid].credits) begin
            wait_uid.push_back(uid);
            wait_ctu.push_back(ctu);
            wait_time.push_back(now);
          end
          message_uid = uid;
          message_column = column;
        end
      end
    end
    word_count = 0;
    beats_left = beats;
    if (beats == 0) begin
      end_message(now);
    end else begin
      in_message = 1;
    end
  endfunction

  function automatic void check_row(logic [127:0] beat, int uid, real now);
    if (message_type != TYPE_ROW) begin
      fail($sformatf("%s: message type %02h where ROW of seq %0d was expected", who(), message_type, rows[uid].seq));
      return;
    end
    checks++;
    if (beat[15:8] != 8'd0) begin
      fail($sformatf("%s: ROW of seq %0d has payload", who(), rows[uid].seq));
    end
    checks++;
    if (!(beat[32] == rows[uid].vvc && beat[33] == rows[uid].ctu128)) begin
      fail($sformatf("%s: ROW of seq %0d codec %0d ctu128 %0d, expected %0d %0d", who(), rows[uid].seq, beat[32], beat[33], rows[uid].vvc, rows[uid].ctu128));
    end
    checks++;
    if (!(int'(beat[40:34]) == rows[uid].first_col && int'(beat[48:41]) == (rows[uid].width & 8'hff))) begin
      fail($sformatf("%s: ROW of seq %0d first column %0d width %0d, expected %0d %0d", who(), rows[uid].seq, beat[40:34], beat[48:41], rows[uid].first_col, rows[uid].width));
    end
    checks++;
    if (int'(beat[56:49]) != rows[uid].row_y) begin
      fail($sformatf("%s: ROW of seq %0d row_y %0d, expected %0d", who(), rows[uid].seq, beat[56:49], rows[uid].row_y));
    end
    checks++;
    if (!(int'(beat[62:57]) == rows[uid].qp && int'(beat[64:63]) == rows[uid].init_type)) begin
      fail($sformatf("%s: ROW of seq %0d qp %0d init %0d, expected %0d %0d", who(), rows[uid].seq, beat[62:57], beat[64:63], rows[uid].qp, rows[uid].init_type));
    end
    checks++;
    if (!(beat[65] == rows[uid].ctx_snapshot && beat[66] == rows[uid].capture && beat[67] == rows[uid].no_upper)) begin
      fail($sformatf("%s: ROW of seq %0d ctx_snapshot %0d capture %0d no_upper %0d, expected %0d %0d %0d", who(), rows[uid].seq,
                    beat[65], beat[66], beat[67], rows[uid].ctx_snapshot, rows[uid].capture, rows[uid].no_upper));
    end
    checks++;
    if (beat[127:68] != '0) begin
      fail($sformatf("%s: ROW header of seq %0d has bits set beyond no_upper", who(), rows[uid].seq));
    end
    if (rows[uid].barrier) begin
      barriers_checked++;
      for (int earlier = epoch_first; earlier < uid; earlier++) begin
        if (rows[earlier].epoch == rows[uid].epoch && !rows[earlier].finished) begin
          fail($sformatf("%s: barrier row seq %0d dealt before row seq %0d finished", who(), rows[uid].seq, rows[earlier].seq));
          break;
        end
      end
    end
    rows[uid].row_received = 1;
    rows[uid].row_time = now;
    rows[uid].idle_time = last_tx_time;
    rows[uid].idle_steady = ready_low_time < last_tx_time;
    steady = 1;
    rx_stage = 1;
  endfunction

  function automatic void take_payload(logic [127:0] beat, real now);
    if (verbose && message_type == TYPE_CTX && (word_count % 40 == 0 || beats_left == 1)) begin
      $display("%0.3f %s: CTX word %0d", now, who(), word_count);
    end
    if (message_type == TYPE_CTX && message_uid >= 0 && rows[message_uid].ctx_snapshot) begin
      engine_snapshot_beats[p]++;
      if (word_count == 0) begin
        stall_until = now + knob_ctx_stall[p];
      end
    end
    if (word_count < 159) begin
      words[word_count] = beat[63:0];
      words[word_count + 1] = beat[127:64];
    end
    word_count += 2;
    beats_left--;
    if (beats_left == 0) begin
      in_message = 0;
      end_message(now);
    end
  endfunction

  function automatic void end_message(real now);
    int uid;
    uid = message_uid;
    if (uid < 0) begin
      return;
    end
    if (message_type == TYPE_CTX) begin
      if (rows[uid].ctx_snapshot) begin
        int previous;
        previous = uid - 1;
        if (!rows[previous].snap_sent) begin
          fail($sformatf("%s: row seq %0d loaded a snapshot before row seq %0d sent its SNAP", who(), rows[uid].seq, rows[previous].seq));
        end else begin
          snapshots_compared++;
          for (int i = 0; i < word_count && i < 160; i++) begin
            if (words[i] != snap_word(previous, i)) begin
              fail($sformatf("%s: snapshot word %0d of row seq %0d is %016h, expected %016h from row seq %0d",
                             who(), i, rows[uid].seq, words[i], snap_word(previous, i), rows[previous].seq));
              break;
            end
          end
          snapshot_load(uid, now, steady);
        end
      end else if (word_count == 2 * ctx_beats(uid)) begin
        check_init(uid, words, word_count);
      end
      rows[uid].ctx_received = 1;
      rows[uid].downstream_time = now;
      if (rows[uid].no_upper) begin
        rx_stage = 0;
        rx_row++;
      end else begin
        rx_stage = 2;
      end
    end else if (message_type == TYPE_LINE) begin
      int writer;
      writer = line_writer(uid, message_column);
      if (writer >= 0) begin
        lines_compared++;
        for (int i = 0; i < LINE_WORDS && i < word_count; i++) begin
          if (words[i] != line_word(writer, message_column, i)) begin
            fail($sformatf("%s: column %0d word %0d for row seq %0d is %016h, expected %016h written by row seq %0d",
                           who(), message_column, i, rows[uid].seq, words[i], line_word(writer, message_column, i), rows[writer].seq));
            break;
          end
        end
      end
      rows[uid].lines_received++;
      rows[uid].downstream_time = now;
      if (rows[uid].lines_received >= rows[uid].columns) begin
        rx_stage = 0;
        rx_row++;
      end
    end
  endfunction

  // upstream messages
  function automatic logic [127:0] junk_bits(logic [127:0] header, int low);
    logic [127:0] junk;
    if (!chance(knob_junk_header[p])) begin
      return header;
    end
    junk = {$urandom(), $urandom(), $urandom(), $urandom()};
    for (int b = low; b < 128; b++) begin
      header[b] = junk[b];
    end
    return header;
  endfunction

  function automatic void push_beat(logic [127:0] data, int uid, int column, bit full, bit is_line, bit is_snap, bit header, bit last, bit progress_after, int gap);
    beat_t beat;
    beat.data = data;
    beat.uid = uid;
    beat.column = column;
    beat.full = full;
    beat.is_line = is_line;
    beat.is_snap = is_snap;
    beat.header = header;
    beat.last = last;
    beat.progress_after = progress_after;
    beat.gap = gap;
    upstream.push_back(beat);
  endfunction

  function automatic void push_line(int uid, int column, bit final_line, bit progress_on_header, bit progress_on_last, bit full, int gap);
    logic [127:0] header;
    header = '0;
    header[7:0] = TYPE_LINE_UP;
    header[15:8] = full ? 8'd12 : 8'd0;
    header[31:16] = 16'(rows[uid].seq);
    header[38:32] = 7'(column);
    header[40] = final_line;
    header = junk_bits(header, 41);
    push_beat(header, uid, column, full, 1, 0, 1, !full, progress_on_header || (!full && progress_on_last), 0);
    if (full) begin
      for (int b = 0; b < 12; b++) begin
        push_beat({line_word(uid, column, 2 * b + 1), line_word(uid, column, 2 * b)}, uid, column, full, 1, 0, 0, b == 11, b == 11 && progress_on_last, gap);
      end
    end
  endfunction

  function automatic void push_snap(int uid, bit counted);
    logic [127:0] header;
    int beats;
    beats = snap_beats(uid);
    if (counted && knob_bad_kind[p] == BAD_SNAP_LENGTH) begin
      knob_bad_kind[p] = 0;
      engine_extra_sent[p]++;
      push_bad_snap(uid, 7);
    end
    header = '0;
    header[7:0] = TYPE_SNAP;
    header[15:8] = 8'(beats);
    header[31:16] = 16'(rows[uid].seq);
    header = junk_bits(header, 32);
    push_beat(header, counted ? uid : -1, -1, 1, 0, 1, 1, 0, 0, 0);
    for (int b = 0; b < beats; b++) begin
      push_beat({snap_word(uid, 2 * b + 1), snap_word(uid, 2 * b)}, counted ? uid : -1, -1, 1, 0, 1, 0, b == beats - 1, 0, knob_snap_gap[p]);
    end
  endfunction

  function automatic void push_unknown(int uid);
    logic [127:0] header;
    header = '0;
    header[7:0] = 8'h15;
    header[15:8] = 8'd2;
    header[31:16] = 16'(rows[uid].seq);
    push_beat(header, -1, -1, 1, 0, 0, 1, 0, 0, 0);
    push_beat({2{snap_word(uid, 200)}}, -1, -1, 1, 0, 0, 0, 0, 0, 0);
    push_beat({2{snap_word(uid, 201)}}, -1, -1, 1, 0, 0, 0, 1, 0, 0);
  endfunction

  // messages that the block must drop
  function automatic void push_bad_line(int uid, int column, int beats, bit final_line, int gap = 0);
    logic [127:0] header;
    header = '0;
    header[7:0] = TYPE_LINE_UP;
    header[15:8] = 8'(beats);
    header[31:16] = 16'(rows[uid].seq);
    header[38:32] = 7'(column);
    header[40] = final_line;
    push_beat(header, -1, -1, 1, 0, 0, 1, beats == 0, 0, 0);
    for (int b = 0; b < beats; b++) begin
      push_beat({2{snap_word(uid, 300 + b)}}, -1, -1, 1, 0, 0, 0, b == beats - 1, 0, gap);
    end
  endfunction

  function automatic void push_bad_snap(int uid, int beats);
    logic [127:0] header;
    header = '0;
    header[7:0] = TYPE_SNAP;
    header[15:8] = 8'(beats);
    header[31:16] = 16'(rows[uid].seq);
    push_beat(header, -1, -1, 1, 0, 0, 1, 0, 0, 0);
    for (int b = 0; b < beats; b++) begin
      push_beat({2{snap_word(uid, 400 + b)}}, -1, -1, 1, 0, 0, 0, b == beats - 1, 0, 0);
    end
  endfunction

  function automatic int outside_column(int uid);
    int after;
    after = rows[uid].first_col + rows[uid].columns;
    return after < COLUMNS ? after : rows[uid].first_col - 1;
  endfunction

  // one CTU decoded: its LINE messages, the SNAP after the capture CTU, progress
  function automatic void finish_ctu(int uid, int ctu);
    int per;
    bit capture_here;
    bit last_ctu;
    bit late;
    bit snap_done;
    int gap;
    per = ctus_per_column(uid);
    capture_here = rows[uid].capture && ctu == capture_ctu(uid);
    last_ctu = ctu == rows[uid].width - 1;
    late = chance(knob_progress_late[p]);
    gap = knob_payload_gap[p];
    snap_done = 0;
    if (knob_bad_kind[p] == BAD_LINE_LENGTH && ctu == 0) begin
      knob_bad_kind[p] = 0;
      engine_extra_sent[p]++;
      push_bad_line(uid, rows[uid].first_col, 5, 1);
    end

    for (int j = 0; j < per; j++) begin
      int column;
      bit final_line;
      column = rows[uid].first_col + ctu * per + j;
      final_line = j == per - 1;
      if (capture_here && last_ctu && final_line && !knob_snap_last) begin
        push_snap(uid, 1);
        snap_done = 1;
      end
      push_line(uid, column, final_line, !late && j == 0, late && final_line, !chance(knob_empty[p]), gap);
    end
    if (capture_here && !snap_done) begin
      push_snap(uid, 1);
      if (knob_extra_snap[p] > 0) begin
        knob_extra_snap[p]--;
        engine_extra_sent[p]++;
        push_snap(uid, 0);
      end
    end
    if (knob_unknown_msg[p] > 0 && ctu == 0) begin
      knob_unknown_msg[p]--;
      engine_extra_sent[p]++;
      push_unknown(uid);
    end
    if (knob_bad_kind[p] == BAD_LINE_OUTSIDE && ctu == 0 && rows[uid].width > 1) begin
      knob_bad_kind[p] = 0;
      engine_extra_sent[p]++;
      push_bad_line(uid, outside_column(uid), 12, 0);
    end
    if (knob_bad_kind[p] == BAD_LINE_AFTER && last_ctu && rows[uid].width > 1) begin
      knob_bad_kind[p] = 0;
      engine_extra_sent[p]++;
      push_bad_line(uid, rows[uid].first_col + rows[uid].columns - 1, 12, 1, knob_drop_gap[p]);
    end
    if (knob_bad_kind[p] == BAD_SNAP_UNASKED && !rows[uid].capture) begin
      knob_bad_kind[p] = 0;
      engine_extra_sent[p]++;
      push_bad_snap(uid, snap_beats(uid));
    end
  endfunction

  function automatic bit can_start(int uid, int ctu);
    int needed;
    if (!rows[uid].ctx_received) begin
      return 0;
    end
    if (credits < rows[uid].base + ctu + 1) begin
      return 0;
    end
    if (rows[uid].no_upper) begin
      return 1;
    end
    needed = ((ctu + 2 < rows[uid].width) ? ctu + 2 : rows[uid].width) * ctus_per_column(uid);
    return rows[uid].lines_received >= needed;
  endfunction

  function automatic void upstream_accepted(real now);
    beat_t beat;
    beat = upstream.pop_front();
    engine_upstream_beats[p]++;
    engine_last_upstream[p] = now;
    if (verbose && beat.is_snap && (beat.header || beat.last)) begin
      $display("%0.3f %s: SNAP %s of row seq %0d accepted", now, who(), beat.header ? "header" : "last beat", beat.uid >= 0 ? rows[beat.uid].seq : -1);
    end
    if (beat.is_snap) begin
      engine_snap_beats[p] = beat.header ? 1 : engine_snap_beats[p] + 1;
      engine_snap_uid[p] = beat.uid;
    end
    if (beat.uid < 0) begin
      return;
    end
    if (beat.is_line && beat.header) begin
      line_seen[beat.uid][beat.column] = 1'b1;
      line_full[beat.uid][beat.column] = beat.full;
      if (beat.uid > epoch_first && rows[beat.uid - 1].epoch == rows[beat.uid].epoch && covers(beat.uid - 1, beat.column)
          && !line_done[beat.uid - 1][beat.column]) begin
        overtakes++;
      end
    end
    if (beat.is_line && beat.last) begin
      line_done[beat.uid][beat.column] = 1'b1;
    end
    if (beat.last) begin
      if (beat.is_line) begin
        rows[beat.uid].lines_sent++;
      end
      if (beat.is_snap) begin
        rows[beat.uid].snap_sent = 1;
        rows[beat.uid].snap_time = now;
        engine_snap_beats[p] = 0;
      end
      update_finished(beat.uid, now);
    end
    if (beat.progress_after) begin
      pending_progress.push_back(beat.uid);
      progress_due.push_back(edge_count + knob_progress_delay[p]);
    end
  endfunction

  always @(posedge clk) begin
    real now;
    now = $realtime;
    p = int'(index);
    edge_times[edge_count % 8] = now;
    edge_count++;
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        clear_state();
      end
      next_tx_ready = 1;
      next_rx_valid = 0;
      next_progress = 0;
    end else begin
      in_reset = 0;

      // inputs of this edge
      if (grant) begin
        engine_credits_in[p]++;
        take_credit(now);
      end
      latency_overdue(p, last_edge);
      if (!tx_ready) begin
        steady = 0;
        ready_low_time = now;
      end
      if (tx_valid && !in_message && tx_data[7:0] == TYPE_ROW && rx_row < engine_rows[p].size()) begin
        row_shown(engine_rows[p][rx_row], tx_data, now);
      end
      if (tx_valid && tx_ready) begin
        engine_beats_in[p]++;
        if (in_message) begin
          take_payload(tx_data, now);
        end else begin
          take_header(tx_data, now);
        end
        last_tx_time = now;
      end
      if (rx_valid && rx_ready) begin
        upstream_accepted(now);
      end
      if (progress && progress_uid >= 0) begin
        latency_from_progress(progress_uid, now, engine_period[p]);
      end

      // decode
      if (busy) begin
        if (busy_left > 0) begin
          busy_left--;
        end else begin
          finish_ctu(engine_rows[p][dec_row], dec_ctu);
          busy = 0;
          dec_ctu++;
          if (dec_ctu >= rows[engine_rows[p][dec_row]].width) begin
            dec_ctu = 0;
            dec_row++;
          end
        end
      end
      if (!busy && dec_row < engine_rows[p].size()) begin
        if (can_start(engine_rows[p][dec_row], dec_ctu)) begin
          // a late start holds back the next row's first CTU once
          if (dec_ctu == 0 && knob_start_late[p] > 0) begin
            late_left = knob_start_late[p];
            knob_start_late[p] = 0;
          end
          if (late_left > 0) begin
            late_left--;
          end else begin
            busy = 1;
            busy_left = $urandom_range(knob_decode_min[p], knob_decode_max[p]);
          end
        end
      end

      // progress
      next_progress = 0;
      progress_uid = -1;
      if (pending_progress.size() > 0 && progress_due[0] <= edge_count) begin
        void'(progress_due.pop_front());
        progress_uid = pending_progress.pop_front();
        next_progress = 1;
        rows[progress_uid].progress++;
        engine_progress_total[p]++;
        engine_last_progress[p] = now;
        update_finished(progress_uid, now);
      end else if (pending_progress.size() == 0 && engine_rows[p].size() == 0 && chance(knob_disabled_progress[p])) begin
        next_progress = 1;
      end

      // upstream beat
      if (rx_valid && !rx_ready) begin
        next_rx_valid = 1;
      end else begin
        next_rx_valid = 0;
        if (gap_left > 0) begin
          gap_left--;
        end else if (upstream.size() > 0) begin
          if (upstream[0].gap > 0) begin
            gap_left = upstream[0].gap - 1;
            upstream[0].gap = 0;
          end else if (knob_snap_hold && upstream[0].is_snap && upstream[0].header && upstream[0].uid >= 0
                       && !snap_release(upstream[0].uid) && hold_count < HOLD_LIMIT) begin
            hold_count++;
          end else if (!chance(knob_rx_gap[p])) begin
            hold_count = 0;
            next_rx_valid = 1;
            next_rx_data = upstream[0].data;
          end
        end
      end

      next_tx_ready = now >= stall_until && chance(knob_tx_ready[p]);
    end
    last_edge = now;
  end

  // drive away from the sampling edge
  always @(negedge clk) begin
    tx_ready <= next_tx_ready;
    rx_valid <= next_rx_valid;
    rx_data <= next_rx_data;
    progress <= next_progress;
  end

endmodule
