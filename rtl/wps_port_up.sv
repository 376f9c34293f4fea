module wps_port_up
  import wps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        aborted,

  // upstream fifo
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_ready,

  // oldest row with its upstream part open
  input  logic        oldest_valid,
  input  desc_t       oldest,
  output logic        oldest_done,

  // write requests
  input  logic        write_ready,
  output logic        write_valid,
  output logic [1:0]  write_kind,
  output logic        write_store,
  output logic [6:0]  write_addr,
  output logic [7:0]  write_word,
  output logic [63:0] write_data,
  output logic        write_last,
  output logic [15:0] write_tag,
  output logic        write_hold,
  output logic [2:0]  write_hold_port,
  output logic [9:0]  write_hold_need,

  output logic        error,
  output logic        busy
);

  typedef enum logic [2:0] {
    P_HEAD,
    P_HEAD1,
    P_DATA,
    P_COMMIT,
    P_END
  } state_t;

  state_t      state;
  logic        take;

  // row
  logic        row_loaded;
  logic [15:0] row_seq;
  logic        row_vvc;
  logic        row_ctu128;
  logic [6:0]  row_first_col;
  logic [7:0]  row_columns;
  logic [7:0]  row_width;
  logic        row_capture;
  logic        row_upper;
  logic [2:0]  row_upper_port;
  logic [9:0]  row_upper_base;
  logic [7:0]  ctu_count;
  logic        ctu_last;
  logic        lines_done;
  logic        snap_seen;
  logic        lines_done_next;
  logic        snap_seen_next;

  // message
  logic [7:0]  message_type;
  logic [7:0]  message_beats;
  logic [6:0]  message_column;
  logic        message_final;
  logic [7:0]  message_offset;
  logic        accepted;
  logic        is_snap;
  logic [8:0]  payload_left;
  logic [7:0]  word_index;
  logic [9:0]  hold_need;

  // header checks
  logic        snap_ok;
  logic        line_ok;
  logic        message_ok;
  logic [6:0]  message_ctu;

  assign snap_ok = row_loaded && (message_type == MSG_SNAP) && row_capture && !snap_seen
                && (message_beats == (row_vvc ? 8'(VVC_SNAP_WORDS / 2) : 8'(HEVC_SNAP_WORDS / 2)));
  assign line_ok = row_loaded && (message_type == MSG_LINE_UP) && !lines_done && !message_offset[7]
                && (message_offset < row_columns)
                && ((message_beats == 8'd0) || (message_beats == 8'(COLUMN_WORDS / 2)));
  assign message_ok  = !aborted && (snap_ok || line_ok);
  assign message_ctu = row_ctu128 ? {1'b0, message_offset[6:1]} : message_offset[6:0];

  // words taken from the fifo
  always_comb begin
    case (state)
      P_HEAD:  word_ready = row_loaded || !oldest_valid || aborted;
      P_HEAD1: word_ready = 1'b1;
      P_DATA:  word_ready = !accepted || aborted || write_ready;
      default: word_ready = 1'b0;
    endcase
  end

  assign take = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state        <= P_HEAD;
      row_loaded   <= 1'b0;
      ctu_count    <= '0;
      ctu_last     <= 1'b0;
      lines_done   <= 1'b0;
      snap_seen    <= 1'b0;
      accepted     <= 1'b0;
      is_snap      <= 1'b0;
      payload_left <= '0;
      word_index   <= '0;
      error        <= 1'b0;
    end else begin
      error <= 1'b0;

      case (state)
        P_HEAD: begin
          if (!row_loaded && oldest_valid && !aborted) begin
            row_loaded <= 1'b1;
          end else if (take) begin
            state <= P_HEAD1;
          end
        end

        P_HEAD1: begin
          if (take) begin
            error        <= !aborted && !message_ok;
            accepted     <= message_ok;
            is_snap      <= (message_type == MSG_SNAP);
            payload_left <= {message_beats, 1'b0};
            word_index   <= '0;
            ctu_last     <= (ctu_count == row_width - 8'd1);
            if (message_beats != '0) begin
              state <= P_DATA;
            end else if (message_ok && message_final) begin
              state <= P_COMMIT;
            end else begin
              state <= P_END;
            end
          end
        end

        P_DATA: begin
          if (take) begin
            payload_left <= payload_left - 1'b1;
            word_index   <= word_index + 1'b1;
            if (payload_left == 9'd1) begin
              state <= P_END;
            end
          end
        end

        P_COMMIT: begin
          if (write_ready || aborted) begin
            state <= P_END;
          end
        end

        P_END: begin
          snap_seen  <= snap_seen_next;
          lines_done <= lines_done_next;
          if (accepted && !is_snap && message_final) begin
            ctu_count <= ctu_count + 1'b1;
          end
          if (oldest_done) begin
            row_loaded <= 1'b0;
            ctu_count  <= '0;
            lines_done <= 1'b0;
            snap_seen  <= 1'b0;
          end
          state <= P_HEAD;
        end

        default: begin
          state <= P_HEAD;
        end
      endcase
    end
  end

  // row fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_seq        <= '0;
      row_vvc        <= 1'b0;
      row_ctu128     <= 1'b0;
      row_first_col  <= '0;
      row_columns    <= '0;
      row_width      <= '0;
      row_capture    <= 1'b0;
      row_upper      <= 1'b0;
      row_upper_port <= '0;
      row_upper_base <= '0;
    end else if ((state == P_HEAD) && !row_loaded && oldest_valid) begin
      row_seq        <= oldest.seq;
      row_vvc        <= oldest.vvc;
      row_ctu128     <= oldest.ctu128;
      row_first_col  <= oldest.first_col;
      row_columns    <= oldest.ctu128 ? {oldest.width[6:0], 1'b0} : oldest.width;
      row_width      <= oldest.width;
      row_capture    <= oldest.capture;
      row_upper      <= oldest.upper;
      row_upper_port <= oldest.upper_port;
      row_upper_base <= oldest.upper_base;
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if ((state == P_HEAD) && take) begin
      message_type   <= word_data[7:0];
      message_beats  <= word_data[15:8];
      message_column <= word_data[38:32];
      message_final  <= word_data[40];
      message_offset <= {1'b0, word_data[38:32]} - {1'b0, row_first_col};
    end
  end

  always_ff @(posedge clk) begin
    if ((state == P_HEAD1) && take) begin
      hold_need <= row_upper_base + {3'b000, message_ctu} + 10'd1;
    end
  end

  // requests
  assign write_valid     = ((state == P_DATA) && take && accepted && !aborted)
                        || ((state == P_COMMIT) && write_ready && !aborted);
  assign write_kind      = (state == P_COMMIT) ? REQ_COMMIT : REQ_WRITE;
  assign write_store     = is_snap ? STORE_SNAP : STORE_LINE;
  assign write_addr      = is_snap ? {4'd0, row_seq[2:0]} : message_column;
  assign write_word      = word_index;
  assign write_data      = word_data;
  assign write_last      = is_snap ? (payload_left == 9'd1)
                                   : (message_final && ((state == P_COMMIT) || (payload_left == 9'd1)));
  assign write_tag       = row_seq;
  assign write_hold      = !is_snap && row_upper;
  assign write_hold_port = row_upper_port;
  assign write_hold_need = hold_need;

  // the row is done with its last line and, if it captures, its snap, which
  // may come after the last line
  assign lines_done_next = lines_done || (accepted && !is_snap && message_final && ctu_last);
  assign snap_seen_next  = snap_seen || (accepted && is_snap);
  assign oldest_done     = (state == P_END) && lines_done_next && (snap_seen_next || !row_capture);
  assign busy        = (state != P_HEAD);

endmodule
