module wps_port_seq
  import wps_pkg::*;
#(
  parameter int BUFFER_WORDS = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_late_n,
  input  logic        open,
  input  logic        clear,
  input  logic        aborted,

  // queue
  input  logic        head_valid,
  input  desc_t       head,
  output logic        head_pop,

  // words to the ctx buffer, and words taken by the engine side
  output logic        buffer_write,
  output logic [63:0] buffer_data,
  input  logic [7:0]  drained,

  // read request
  output logic        read_valid,
  input  logic        read_accept,
  output logic        read_store,
  output logic [6:0]  read_addr,
  output logic [7:0]  read_words,
  output logic [15:0] read_tag,
  output logic        read_hold,
  output logic [2:0]  read_hold_port,
  output logic [9:0]  read_hold_need,

  // read words from the stores
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,

  // init contexts
  output logic        init_start,
  output logic        init_vvc,
  output logic [1:0]  init_type,
  output logic [5:0]  init_slice_qp,
  input  logic        init_valid,
  input  logic [63:0] init_data,
  input  logic        init_done,

  // grants
  input  logic [9:0]  grant_count,
  output logic [9:0]  grant_gray,

  // row being granted
  output logic        row_valid,
  output desc_t       row,
  output logic        busy
);

  // a whole vvc ctx message (2 + 160 words) and the row header ahead of it
  // must fit in the buffer and the fifo while the engine takes nothing
  localparam int CAPACITY   = BUFFER_WORDS + 128;
  localparam int LINE_WORDS = 2 + COLUMN_WORDS;

  typedef enum logic [3:0] {
    S_IDLE,
    S_RESERVE,
    S_ROW0,
    S_ROW1,
    S_CTX0,
    S_CTX1,
    S_CTX_DATA,
    S_LINE_WAIT,
    S_LINE0,
    S_LINE1,
    S_LINE_DATA,
    S_FINISH
  } state_t;

  state_t      state;
  logic [9:0]  row_end;
  logic [7:0]  columns;
  logic [7:0]  ctx_words;
  logic [7:0]  need;
  logic [7:0]  reserved;
  logic [8:0]  space;
  logic        launch;
  logic [7:0]  launch_words;
  logic [7:0]  words_left;
  logic [7:0]  column_index;
  logic [6:0]  column_ctu;
  logic [6:0]  column;
  logic [9:0]  step;
  logic [9:0]  step_next;
  logic [9:0]  grant_ahead;
  logic [9:0]  granted;
  logic        column_granted;
  logic        rsp_q_valid;
  logic [63:0] rsp_q_data;
  logic [7:0]  head_ctx_words;
  logic [63:0] header;
  logic        header_write;
  logic        response_write;
  logic        init_write;

  // store read words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_q_valid <= 1'b0;
    end else begin
      rsp_q_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      rsp_q_data <= rsp_data;
    end
  end

  // stepping grant register, one step a cycle and only forward
  assign grant_ahead = grant_count - step;
  assign step_next   = step + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      step       <= '0;
      grant_gray <= '0;
    end else if ((grant_ahead != '0) && !grant_ahead[9]) begin
      step       <= step_next;
      grant_gray <= step_next ^ (step_next >> 1);
    end
  end

  // granted ctus of the row against the next column
  assign column_ctu = row.ctu128 ? column_index[7:1] : column_index[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted        <= '0;
      column_granted <= 1'b0;
    end else begin
      granted        <= step - row.base;
      column_granted <= !granted[9] && (granted[8:0] >= {2'b00, column_ctu});
    end
  end

  // room in the buffer and the downstream fifo
  assign launch = ((state == S_RESERVE) && (space >= {1'b0, need}))
               || ((state == S_LINE_WAIT) && column_granted && (space >= 9'(LINE_WORDS)));
  assign launch_words = (state == S_RESERVE) ? need : 8'(LINE_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reserved <= '0;
      space    <= 9'(CAPACITY);
    end else begin
      if (launch) begin
        reserved <= reserved + launch_words;
      end
      space <= 9'(CAPACITY) - {1'b0, reserved - drained};
    end
  end

  // row sequence
  assign head_ctx_words = !head.vvc ? 8'(HEVC_SNAP_WORDS) : (head.ctx_snapshot ? 8'(VVC_SNAP_WORDS) : 8'd64);
  assign head_pop       = (state == S_IDLE) && open && !aborted && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      row_valid    <= 1'b0;
      read_valid   <= 1'b0;
      init_start   <= 1'b0;
      words_left   <= '0;
      column_index <= '0;
    end else if (aborted) begin
      state      <= S_IDLE;
      row_valid  <= 1'b0;
      read_valid <= 1'b0;
      init_start <= 1'b0;
    end else begin
      init_start <= 1'b0;

      if (read_valid && read_accept) begin
        read_valid <= 1'b0;
      end

      if (response_write && (words_left != '0)) begin
        words_left <= words_left - 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (head_pop) begin
            row_valid    <= 1'b1;
            column_index <= '0;
            state        <= S_RESERVE;
          end
        end

        S_RESERVE: begin
          if (launch) begin
            state <= S_ROW0;
          end
        end

        S_ROW0: begin
          state <= S_ROW1;
        end

        S_ROW1: begin
          if (row.ctx_snapshot) begin
            read_valid <= 1'b1;
            words_left <= ctx_words;
          end
          state <= S_CTX0;
        end

        S_CTX0: begin
          init_start <= !row.ctx_snapshot;
          state      <= S_CTX1;
        end

        S_CTX1: begin
          state <= S_CTX_DATA;
        end

        S_CTX_DATA: begin
          if (row.ctx_snapshot ? (rsp_q_valid && (words_left == 8'd1)) : init_done) begin
            if (row.no_upper) begin
              state <= S_FINISH;
            end else begin
              state <= S_LINE_WAIT;
            end
          end
        end

        S_LINE_WAIT: begin
          if (launch) begin
            read_valid   <= 1'b1;
            words_left   <= 8'(COLUMN_WORDS);
            column_index <= column_index + 1'b1;
            state        <= S_LINE0;
          end
        end

        S_LINE0: begin
          state <= S_LINE1;
        end

        S_LINE1: begin
          state <= S_LINE_DATA;
        end

        S_LINE_DATA: begin
          if (rsp_q_valid && (words_left == 8'd1)) begin
            if (column_index == columns) begin
              state <= S_FINISH;
            end else begin
              state <= S_LINE_WAIT;
            end
          end
        end

        S_FINISH: begin
          if (step == row_end) begin
            row_valid <= 1'b0;
            state     <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // row fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row       <= '0;
      ctx_words <= '0;
      need      <= '0;
    end else if (head_pop) begin
      row       <= head;
      ctx_words <= head_ctx_words;
      need      <= 8'd4 + head_ctx_words;
    end
  end

  // row end, column count and the snapshot tag, needed only several
  // cycles after the pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_end  <= '0;
      columns  <= '0;
      read_tag <= '0;
    end else begin
      row_end  <= row.base + {2'b00, row.width};
      columns  <= row.ctu128 ? {row.width[6:0], 1'b0} : row.width;
      read_tag <= row.seq - 16'd1;
    end
  end

  // line read of the next column
  always_ff @(posedge clk) begin
    if ((state == S_LINE_WAIT) && launch) begin
      column         <= row.first_col + column_index[6:0];
      read_hold_need <= row.upper_base + {3'b000, column_ctu} + 10'd1;
    end
  end

  assign read_store     = (state == S_CTX0) || (state == S_CTX1) || (state == S_CTX_DATA) ? STORE_SNAP : STORE_LINE;
  assign read_addr      = (read_store == STORE_SNAP) ? {4'd0, read_tag[2:0]} : column;
  assign read_words     = (read_store == STORE_SNAP) ? ctx_words : 8'(COLUMN_WORDS);
  assign read_hold      = (read_store == STORE_LINE);
  assign read_hold_port = row.upper_port;

  // message headers
  always_comb begin
    case (state)
      S_ROW0:  header = {row.init_type[0], row.slice_qp, row.row_y, row.width, row.first_col,
                         row.ctu128, row.vvc, row.seq, 8'd0, MSG_ROW};
      S_ROW1:  header = {60'd0, row.no_upper, row.capture, row.ctx_snapshot, row.init_type[1]};
      S_CTX0:  header = {31'd0, row.ctx_snapshot, row.seq, 1'b0, ctx_words[7:1], MSG_CTX};
      S_LINE0: header = {25'd0, column, row.seq, 8'(COLUMN_WORDS / 2), MSG_LINE_DOWN};
      default: header = '0;
    endcase
  end

  // words into the buffer
  assign header_write   = (state == S_ROW0) || (state == S_ROW1) || (state == S_CTX0)
                       || (state == S_CTX1) || (state == S_LINE0) || (state == S_LINE1);
  assign response_write = rsp_q_valid && (((state == S_CTX_DATA) && row.ctx_snapshot) || (state == S_LINE_DATA));
  assign init_write     = init_valid && (state == S_CTX_DATA) && !row.ctx_snapshot;
  assign buffer_write   = header_write || response_write || init_write;
  assign buffer_data    = header_write ? header : (response_write ? rsp_q_data : init_data);

  // init unit settings
  assign init_vvc      = row.vvc;
  assign init_type     = row.init_type;
  assign init_slice_qp = row.slice_qp;

  assign busy = (state != S_IDLE);

endmodule
