module wps_port_eng (
  input  logic         clk,
  input  logic         rst_eng_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // core side, all crossing
  input  logic         cfg_enable,
  input  logic         core_closed,
  input  logic         core_ack,
  input  logic [9:0]   grant_gray,
  output logic         live,
  output logic [9:0]   progress_gray,

  // engine sides of the two fifos
  output logic         fifo_rst_n,
  output logic         fifo_clear,
  output logic         fifo_enable,
  input  logic         down_valid,
  input  logic [63:0]  down_data,
  output logic         down_ready,
  output logic         up_push,
  output logic [63:0]  up_data,
  input  logic         up_full,
  input  logic         up_almost_full,

  // engine interface
  output logic [127:0] eng_tx_data,
  output logic         eng_tx_valid,
  input  logic         eng_tx_ready,
  input  logic [127:0] eng_rx_data,
  input  logic         eng_rx_valid,
  output logic         eng_rx_ready,
  input  logic         eng_progress,
  output logic         eng_grant
);

  typedef enum logic [1:0] {
    E_WAIT,
    E_CLEAR,
    E_OPEN,
    E_HOLD
  } state_t;

  typedef enum logic [1:0] {
    W_EMPTY,
    W_LOW,
    W_HIGH
  } word_state_t;

  logic        rst_n;
  state_t      state;
  logic [1:0]  clear_count;
  logic        reopen;
  logic        active;
  logic        closed_sync;
  logic        ack_sync;
  logic        enable_sync;
  logic [9:0]  grant_sync;
  logic [9:0]  grant_binary;

  logic        progress_q;
  logic [9:0]  progress_count;
  logic [9:0]  progress_next;

  logic [9:0]  issued;
  logic [9:0]  issued_next;
  logic [9:0]  issued_gray;
  logic        credit;

  word_state_t pack_state;
  logic        take_low;
  logic        take_high;
  logic [63:0] pack_low;
  logic        pack_low_clk;
  logic        tx_clk;

  word_state_t rx_state;
  word_state_t rx_after;
  logic        rx_arrival;
  logic        rx_write_low;
  logic        rx_write_high;
  logic [127:0] rx_beat;
  logic        rx_clk;

  // reset and crossings
  wps_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_eng_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  wps_sync #(.WIDTH(1)) u_closed_sync (
    .clk(clk),
    .d  (core_closed),
    .q  (closed_sync)
  );

  wps_sync #(.WIDTH(1)) u_ack_sync (
    .clk(clk),
    .d  (core_ack),
    .q  (ack_sync)
  );

  wps_sync #(.WIDTH(1)) u_enable_sync (
    .clk(clk),
    .d  (cfg_enable),
    .q  (enable_sync)
  );

  wps_sync #(.WIDTH(10)) u_grant_sync (
    .clk(clk),
    .d  (grant_gray),
    .q  (grant_sync)
  );

  wps_gray_to_binary #(.WIDTH(10)) u_grant_decode (
    .gray  (grant_sync),
    .binary(grant_binary)
  );

  // handshake with the core side
  assign reopen = (state == E_CLEAR) && (clear_count == 2'd2) && !closed_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= E_WAIT;
      clear_count <= '0;
      live        <= 1'b0;
    end else begin
      case (state)
        E_WAIT: begin
          clear_count <= '0;
          if (ack_sync) begin
            state <= E_CLEAR;
          end
        end

        E_CLEAR: begin
          clear_count <= clear_count + 1'b1;
          if (closed_sync) begin
            state <= E_WAIT;
          end else if (reopen) begin
            state <= E_OPEN;
            live  <= 1'b1;
          end
        end

        E_OPEN: begin
          if (closed_sync) begin
            state <= E_HOLD;
          end
        end

        default: begin
          state <= E_HOLD;
        end
      endcase
    end
  end

  // a core reset stops the link at once, because the engine may be inside
  // a message and only its own reset puts it back in frame
  assign active      = (state == E_OPEN) && !closed_sync;
  assign fifo_rst_n  = rst_n;
  assign fifo_clear  = (state == E_CLEAR);
  assign fifo_enable = active;

  // progress count, kept through the engine reset until the core side
  // has acknowledged that it no longer reads it
  assign progress_next = progress_count + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_q <= 1'b0;
    end else begin
      progress_q <= eng_progress;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_clear) begin
      progress_count <= '0;
      progress_gray  <= '0;
    end else if (active && enable_sync && progress_q) begin
      progress_count <= progress_next;
      progress_gray  <= progress_next ^ (progress_next >> 1);
    end
  end

  // grant credits, based on the first count seen after reopening
  assign credit      = active && (grant_sync != issued_gray);
  assign issued_next = issued + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued      <= '0;
      issued_gray <= '0;
      eng_grant   <= 1'b0;
    end else begin
      eng_grant <= credit;
      if (reopen) begin
        issued      <= grant_binary;
        issued_gray <= grant_sync;
      end else if (credit) begin
        issued      <= issued_next;
        issued_gray <= issued_next ^ (issued_next >> 1);
      end
    end
  end

  // downstream, two fifo words to one beat
  // the high word goes straight from the fifo into the output register, so
  // only the low word is held here
  assign take_low   = active && (pack_state == W_EMPTY);
  assign take_high  = active && (pack_state == W_LOW) && !eng_tx_valid;
  assign down_ready = take_low || take_high;

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_clear) begin
      pack_state <= W_EMPTY;
    end else if (down_valid && take_low) begin
      pack_state <= W_LOW;
    end else if (down_valid && take_high) begin
      pack_state <= W_EMPTY;
    end
  end

  wps_clock_gate u_pack_low_gate (
    .clk    (clk),
    .enable (down_valid && take_low),
    .scan_en(scan_en),
    .gclk   (pack_low_clk)
  );

  always_ff @(posedge pack_low_clk) begin
    pack_low <= down_data;
  end

  // output register
  wps_clock_gate u_tx_gate (
    .clk    (clk),
    .enable (down_valid && take_high),
    .scan_en(scan_en),
    .gclk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    eng_tx_data <= {down_data, pack_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      eng_tx_valid <= 1'b0;
    end else if (down_valid && take_high) begin
      eng_tx_valid <= 1'b1;
    end else if (eng_tx_ready) begin
      eng_tx_valid <= 1'b0;
    end
  end

  // upstream, one beat to two fifo words
  assign rx_arrival    = eng_rx_valid && eng_rx_ready;
  assign rx_write_low  = active && (rx_state == W_LOW) && !up_full;
  assign rx_write_high = active && (rx_state == W_HIGH) && !up_full;
  assign up_push       = rx_write_low || rx_write_high;
  assign up_data       = (rx_state == W_LOW) ? rx_beat[63:0] : rx_beat[127:64];

  always_comb begin
    rx_after = rx_state;
    if (rx_write_low) begin
      rx_after = W_HIGH;
    end else if (rx_write_high) begin
      rx_after = W_EMPTY;
    end
  end

  wps_clock_gate u_rx_gate (
    .clk    (clk),
    .enable (rx_arrival),
    .scan_en(scan_en),
    .gclk   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_beat <= eng_rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_clear) begin
      rx_state <= W_EMPTY;
    end else if (rx_arrival) begin
      rx_state <= W_LOW;
    end else begin
      rx_state <= rx_after;
    end
  end

  // ready is raised at most every other cycle, so that it never depends on
  // the engine's valid. a beat can then arrive only into an empty register,
  // or into one whose high word is certain to leave in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_rx_ready <= 1'b0;
    end else begin
      eng_rx_ready <= active && enable_sync && !eng_rx_ready
                   && ((rx_after == W_EMPTY) || (rx_write_low && !up_almost_full));
    end
  end

endmodule
