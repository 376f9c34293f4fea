module wps_dispatch
  import wps_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // parser
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       parser_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              parser_valid,
  output logic              parser_ready,

  // configuration and port state
  input  logic [7:0]        enable,
  input  logic [7:0]        port_aborted,
  input  logic [7:0][9:0]   prog_count,
  input  logic              all_idle,
  output logic [7:0]        port_enable,

  // descriptor channel
  output logic [7:0]        desc_valid,
  input  logic [7:0]        desc_ready,
  output logic [DESC_W-1:0] desc_data,
  output logic              deal_valid,
  output logic [15:0]       deal_seq,

  // status
  output logic              barrier_wait,
  output logic              desc_error,
  output logic              rows_idle,
  output logic [15:0]       rows_dealt
);

  // all_idle lags a descriptor transfer by the port's status register and
  // the top's register, so it is ignored for this many cycles after one; the
  // same wait lets the mask and the pointer settle for a new barrier row
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  localparam logic [3:0] TYPE_SLICE = 4'd1;
  localparam logic [3:0] TYPE_ROW   = 4'd2;

  // next eligible port after a given one, wrapping
  function automatic logic [7:0] pick_after(input logic [2:0] after, input logic [7:0] candidates);
    logic [7:0] choice;
    logic       found;
    logic [2:0] index;
    choice = '0;
    found = 1'b0;
    for (int offset = 1; offset <= 8; offset++) begin
      index = after + offset[2:0];
      if (!found && candidates[index]) begin
        choice[index] = 1'b1;
        found = 1'b1;
      end
    end
    return choice;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int p = 0; p < 8; p++) begin
      if (onehot[p]) begin
        index = index | p[2:0];
      end
    end
    return index;
  endfunction

  // input buffer, two words so that parser_ready can be a register
  logic [31:3] word0;
  logic [31:3] word1;
  logic        word0_valid;
  logic        word1_valid;

  // last slice descriptor
  logic        slice_vvc;
  logic        slice_ctu128;
  logic [1:0]  init_type;
  logic [5:0]  slice_qp;

  // geometry of the last accepted row
  logic        previous_valid;
  logic        previous_ctu128;
  logic [6:0]  previous_first_col;
  logic [7:0]  previous_width;

  // decoded row waiting to be dealt
  logic        head_valid;
  logic        head_barrier;
  logic        head_vvc;
  logic        head_ctu128;
  logic [6:0]  head_first_col;
  logic [7:0]  head_width;
  logic [7:0]  head_row_y;
  logic [5:0]  head_slice_qp;
  logic [1:0]  head_init_type;
  logic        head_ctx_snapshot;
  logic        head_capture;
  logic        head_no_upper;

  // round robin and per-port bases
  logic [7:0]  aborted;
  logic [7:0]  mask;
  logic [7:0]  next_port;
  logic [2:0]  next_index;
  logic [2:0]  last_index;
  logic        dealt;
  logic [9:0]  base [8];
  logic [1:0]  settle;
  logic [15:0] row_count;
  logic [7:0]  port_finished;
  logic        rows_finished;

  // word fields
  logic [3:0]  word_type;
  logic        word_above;
  logic        word_above_right;
  logic [6:0]  word_first_col;
  logic [7:0]  word_width;
  logic [7:0]  word_row_y;

  assign word_type = word0[31:28];
  assign word_above = word0[27];
  assign word_above_right = word0[26];
  assign word_first_col = word0[25:19];
  assign word_width = word0[18:11];
  assign word_row_y = word0[10:3];

  // row checks
  logic [8:0]  word_columns;
  logic [9:0]  word_end;
  logic        word_slice;
  logic        word_row;
  logic        word_bad;

  assign word_columns = slice_ctu128 ? {word_width, 1'b0} : {1'b0, word_width};
  assign word_end = {3'b000, word_first_col} + {1'b0, word_columns};
  assign word_slice = word_type == TYPE_SLICE;
  assign word_row = word_type == TYPE_ROW && word_width != 8'd0 && word_end <= 10'd128 && !(slice_ctu128 && word_first_col[0]);
  assign word_bad = !word_slice && !word_row;

  // barrier and context source
  logic        word_barrier;
  logic        word_wide;
  logic        upper_above;
  logic        upper_above_right;

  assign word_barrier = !previous_valid
                     || word_first_col != previous_first_col
                     || word_width != previous_width
                     || slice_ctu128 != previous_ctu128;
  assign word_wide = word_width >= 8'd2;
  assign upper_above = word_above && !word_barrier;
  assign upper_above_right = word_above_right && !word_barrier && word_wide;

  // deal condition
  logic [7:0]  eligible;
  logic        port_ok;
  logic        out_taken;
  logic        barrier_ok;
  logic        deal;
  logic        pop;

  // a row is dealt only into an empty descriptor register, so desc_ready
  // reaches no register but desc_valid and settle, and the port's base is
  // advanced before its next row
  assign eligible = mask & ~aborted;
  assign port_ok = |(next_port & eligible);
  assign out_taken = |(desc_valid & desc_ready);
  assign barrier_ok = !head_barrier || (settle == 2'd0 && all_idle && rows_finished);
  assign deal = head_valid && desc_valid == 8'd0 && port_ok && barrier_ok;
  assign pop = word0_valid && (!head_valid || deal);

  // input buffer
  logic        push;
  logic        kept0_valid;
  logic        kept1_valid;
  logic [31:3] kept0;

  assign push = parser_valid && parser_ready;
  assign kept0_valid = pop ? word1_valid : word0_valid;
  assign kept1_valid = (word1_valid && !pop) || (kept0_valid && push);
  assign kept0 = pop ? word1 : word0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
      parser_ready <= 1'b0;
    end else begin
      word0_valid <= kept0_valid || push;
      word1_valid <= kept1_valid;
      parser_ready <= !kept1_valid && eligible != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !word0_valid) begin
      word0 <= kept0_valid ? kept0 : parser_data[31:3];
    end
    if (!word1_valid) begin
      word1 <= parser_data[31:3];
    end
  end

  // slice state, previous geometry and error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_vvc <= 1'b0;
      slice_ctu128 <= 1'b0;
      init_type <= 2'd0;
      slice_qp <= 6'd0;
      previous_valid <= 1'b0;
      desc_error <= 1'b0;
    end else if (pop) begin
      if (word_slice) begin
        slice_vvc <= word0[27];
        slice_ctu128 <= word0[27] && word0[26];
        init_type <= word0[25:24];
        slice_qp <= word0[21:16];
      end
      if (word_row) begin
        previous_valid <= 1'b1;
      end
      if (word_bad) begin
        desc_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && word_row) begin
      previous_ctu128 <= slice_ctu128;
      previous_first_col <= word_first_col;
      previous_width <= word_width;
    end
  end

  // head row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop && word_row) begin
      head_valid <= 1'b1;
    end else if (deal) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && word_row) begin
      head_barrier <= word_barrier;
      head_vvc <= slice_vvc;
      head_ctu128 <= slice_ctu128;
      head_first_col <= word_first_col;
      head_width <= word_width;
      head_row_y <= word_row_y;
      head_slice_qp <= slice_qp;
      head_init_type <= init_type;
      head_ctx_snapshot <= slice_vvc ? upper_above : upper_above_right;
      head_capture <= slice_vvc || word_wide;
      head_no_upper <= !upper_above;
    end
  end

  // enable mask, followed until the first row and while a barrier row waits
  always_ff @(posedge clk) begin
    if (!rst_n || !previous_valid || (head_valid && head_barrier)) begin
      mask <= enable;
    end
  end

  // the ports see the mask only from the deal of a barrier row, when every
  // row dealt to them has finished, so that a port dropped from the mask
  // still takes the progress and the upstream words of its last rows
  always_ff @(posedge clk) begin
    if (!rst_n || !previous_valid) begin
      port_enable <= enable;
    end else if (deal && head_barrier) begin
      port_enable <= mask;
    end
  end

  // round robin; next_port is stale for the cycle after a deal, in which no
  // row can be dealt
  logic [7:0]  pick;

  assign pick = pick_after(last_index, eligible);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted <= 8'd0;
    end else begin
      aborted <= port_aborted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_port <= 8'd0;
      next_index <= 3'd0;
      last_index <= 3'd7;
      dealt <= 1'b0;
    end else begin
      next_port <= pick;
      next_index <= encode(pick);
      dealt <= deal;
      if (deal) begin
        last_index <= next_index;
      end
    end
  end

  // idle settling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (out_taken || (pop && word_row && word_barrier)) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t       current;
  /* verilator lint_on UNUSEDSIGNAL */
  desc_t       offered;
  logic [9:0]  selected_base;

  assign current = desc_t'(desc_data);

  always_comb begin
    selected_base = '0;
    for (int p = 0; p < 8; p++) begin
      selected_base = selected_base | (next_port[p] ? base[p] : 10'd0);
    end
  end

  always_comb begin
    offered.seq = row_count;
    offered.vvc = head_vvc;
    offered.ctu128 = head_ctu128;
    offered.first_col = head_first_col;
    offered.width = head_width;
    offered.row_y = head_row_y;
    offered.slice_qp = head_slice_qp;
    offered.init_type = head_init_type;
    offered.ctx_snapshot = head_ctx_snapshot;
    offered.capture = head_capture;
    offered.no_upper = head_no_upper;
    offered.base = selected_base;
    offered.upper = !head_barrier;
    offered.upper_port = head_barrier ? 3'd0 : last_index;
    offered.upper_base = head_barrier ? 10'd0 : current.base;
    offered.upper_width = head_barrier ? 8'd0 : current.width;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 8'd0;
      row_count <= 16'd0;
    end else if (deal) begin
      desc_valid <= next_port;
      row_count <= row_count + 16'd1;
    end else begin
      desc_valid <= desc_valid & ~desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (deal) begin
      desc_data <= offered;
    end
  end

  // port bases, advanced the cycle after the deal from the offered row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        base[p] <= 10'd0;
      end
    end else if (dealt) begin
      base[last_index] <= current.base + {2'b00, current.width};
    end
  end

  // every row finished: each live port's progress has reached the end of
  // the rows dealt to it. a port that holds no row has at most one row's
  // progress still due, so the 10-bit counts compare without ambiguity
  // once the ports are idle, which the barrier and the status also ask.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_finished[p] = aborted[p] || (prog_count[p] == base[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_finished <= 1'b0;
    end else begin
      rows_finished <= port_finished == 8'hff;
    end
  end

  // row dealt the cycle before, for the snapshot store
  assign deal_valid = dealt;
  assign deal_seq = current.seq;

  // status
  assign barrier_wait = head_valid && head_barrier;
  assign rows_idle = !word0_valid && !head_valid && desc_valid == 8'd0 && settle == 2'd0 && rows_finished;
  assign rows_dealt = row_count;

endmodule
