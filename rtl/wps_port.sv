module wps_port
  import wps_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  // clocks, resets and test
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_eng,
  input  logic                rst_eng_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // descriptor channel
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [DESC_W-1:0]   desc_data,

  // store requests
  output logic                req_valid,
  input  logic                req_ready,
  output logic [1:0]          req_kind,
  output logic                req_store,
  output logic [6:0]          req_addr,
  output logic [7:0]          req_word,
  output logic [63:0]         req_data,
  output logic                req_last,
  output logic [15:0]         req_tag,
  output logic                req_hold,
  output logic [2:0]          req_hold_port,
  output logic [9:0]          req_hold_need,
  output logic                req_read_valid,
  output logic                req_read_store,
  output logic [6:0]          req_read_addr,
  output logic [7:0]          req_read_words,
  output logic [15:0]         req_read_tag,
  output logic                req_read_hold,
  output logic [2:0]          req_read_hold_port,
  output logic [9:0]          req_read_hold_need,

  // store responses
  input  logic                rsp_valid,
  input  logic [63:0]         rsp_data,

  // progress and the row being granted
  output logic [9:0]          prog_count,
  output logic                prog_row_valid,
  output logic [9:0]          prog_row_base,
  output logic [7:0]          prog_row_width,
  output logic                prog_row_upper,
  output logic [2:0]          prog_row_upper_port,
  output logic [9:0]          prog_row_upper_base,
  output logic [7:0]          prog_row_upper_width,

  // grant target from the scoreboard
  input  logic [9:0]          grant_count,

  // configuration and status
  input  logic                cfg_enable,
  output logic                stat_live,
  output logic                stat_wait_reset,
  output logic                stat_aborted,
  output logic [15:0]         stat_abort_seq,
  output logic                stat_error,
  output logic                stat_idle,

  // engine interface
  output logic [127:0]        eng_tx_data,
  output logic                eng_tx_valid,
  input  logic                eng_tx_ready,
  input  logic [127:0]        eng_rx_data,
  input  logic                eng_rx_valid,
  output logic                eng_rx_ready,
  input  logic                eng_progress,
  output logic                eng_grant
);

  localparam int BUFFER_WORDS = 40;

  desc_t       desc_in;
  desc_t       head;
  desc_t       oldest;
  desc_t       row;
  logic        head_valid;
  logic        head_pop;
  logic        oldest_valid;
  logic        oldest_done;
  logic        held;

  logic        rst_late_n;
  logic        link_open;
  logic        link_clear;
  logic        core_closed;
  logic        core_ack;
  logic        live;
  logic [9:0]  progress_gray;
  logic [9:0]  grant_gray;

  logic        buffer_write;
  logic [63:0] buffer_data;
  logic        buffer_valid;
  logic [63:0] buffer_out;
  logic        buffer_take;
  logic        down_full;
  logic [7:0]  down_drained;

  logic        up_valid;
  logic [63:0] up_word;
  logic        up_ready;

  logic        read_valid;
  logic        read_accept;
  logic        read_store;
  logic [6:0]  read_addr;
  logic [7:0]  read_words;
  logic [15:0] read_tag;
  logic        read_hold;
  logic [2:0]  read_hold_port;
  logic [9:0]  read_hold_need;

  logic        write_valid;
  logic [1:0]  write_kind;
  logic        write_store;
  logic [6:0]  write_addr;
  logic [7:0]  write_word;
  logic [63:0] write_data;
  logic        write_last;
  logic [15:0] write_tag;
  logic        write_hold;
  logic [2:0]  write_hold_port;
  logic [9:0]  write_hold_need;
  logic        write_ready;

  logic        init_start;
  logic        init_vvc;
  logic [1:0]  init_type;
  logic [5:0]  init_slice_qp;
  logic        init_valid;
  logic [63:0] init_data;
  logic        init_done;

  logic        seq_busy;
  logic        parser_busy;
  logic        parser_error;

  logic        eng_fifo_rst_n;
  logic        eng_fifo_clear;
  logic        eng_fifo_enable;
  logic        eng_down_valid;
  logic [63:0] eng_down_data;
  logic        eng_down_ready;
  logic        eng_up_push;
  logic [63:0] eng_up_data;
  logic        eng_up_full;
  logic        eng_up_almost_full;

  assign desc_in  = desc_t'(desc_data);
  assign scan_out = '0;

  // the grant count clears two cycles after the link closes on a core
  // reset, so that the engine side sees the status flag first
  wps_reset_sync u_late_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_late_n)
  );

  // descriptor queue
  wps_port_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .accept      (!stat_aborted),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_in     (desc_in),
    .head_valid  (head_valid),
    .head        (head),
    .head_pop    (head_pop),
    .oldest_valid(oldest_valid),
    .oldest      (oldest),
    .oldest_done (oldest_done),
    .held        (held)
  );

  // row sequencer
  wps_port_seq #(
    .BUFFER_WORDS(BUFFER_WORDS)
  ) u_seq (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .rst_late_n    (rst_late_n),
    .open          (link_open),
    .clear         (link_clear),
    .aborted       (stat_aborted),
    .head_valid    (head_valid),
    .head          (head),
    .head_pop      (head_pop),
    .buffer_write  (buffer_write),
    .buffer_data   (buffer_data),
    .drained       (down_drained),
    .read_valid    (read_valid),
    .read_accept   (read_accept),
    .read_store    (read_store),
    .read_addr     (read_addr),
    .read_words    (read_words),
    .read_tag      (read_tag),
    .read_hold     (read_hold),
    .read_hold_port(read_hold_port),
    .read_hold_need(read_hold_need),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .init_start    (init_start),
    .init_vvc      (init_vvc),
    .init_type     (init_type),
    .init_slice_qp (init_slice_qp),
    .init_valid    (init_valid),
    .init_data     (init_data),
    .init_done     (init_done),
    .grant_count   (grant_count),
    .grant_gray    (grant_gray),
    .row_valid     (prog_row_valid),
    .row           (row),
    .busy          (seq_busy)
  );

  assign prog_row_base        = row.base;
  assign prog_row_width       = row.width;
  assign prog_row_upper       = row.upper;
  assign prog_row_upper_port  = row.upper_port;
  assign prog_row_upper_base  = row.upper_base;
  assign prog_row_upper_width = row.upper_width;

  // init contexts
  wps_ctx_init u_ctx_init (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .start     (init_start),
    .vvc       (init_vvc),
    .init_type (init_type),
    .slice_qp  (init_slice_qp),
    .word_valid(init_valid),
    .word_data (init_data),
    .done      (init_done)
  );

  // ctx buffer ahead of the downstream fifo
  wps_port_buffer #(
    .WORDS(BUFFER_WORDS)
  ) u_buffer (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .clear     (link_clear),
    .scan_en   (scan_en),
    .write     (buffer_write),
    .write_data(buffer_data),
    .out_valid (buffer_valid),
    .out_data  (buffer_out),
    .out_take  (buffer_take)
  );

  assign buffer_take = buffer_valid && link_open && !down_full;

  // upstream parser
  wps_port_up u_up (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .clear          (link_clear),
    .aborted        (stat_aborted),
    .word_valid     (up_valid),
    .word_data      (up_word),
    .word_ready     (up_ready),
    .oldest_valid   (oldest_valid),
    .oldest         (oldest),
    .oldest_done    (oldest_done),
    .write_ready    (write_ready),
    .write_valid    (write_valid),
    .write_kind     (write_kind),
    .write_store    (write_store),
    .write_addr     (write_addr),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_last     (write_last),
    .write_tag      (write_tag),
    .write_hold     (write_hold),
    .write_hold_port(write_hold_port),
    .write_hold_need(write_hold_need),
    .error          (parser_error),
    .busy           (parser_busy)
  );

  // store requests
  wps_port_request u_request (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .write_valid        (write_valid),
    .write_ready        (write_ready),
    .write_kind         (write_kind),
    .write_store        (write_store),
    .write_addr         (write_addr),
    .write_word         (write_word),
    .write_data         (write_data),
    .write_last         (write_last),
    .write_tag          (write_tag),
    .write_hold         (write_hold),
    .write_hold_port    (write_hold_port),
    .write_hold_need    (write_hold_need),
    .read_valid         (read_valid),
    .read_accept        (read_accept),
    .read_store         (read_store),
    .read_addr          (read_addr),
    .read_words         (read_words),
    .read_tag           (read_tag),
    .read_hold          (read_hold),
    .read_hold_port     (read_hold_port),
    .read_hold_need     (read_hold_need),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_kind           (req_kind),
    .req_store          (req_store),
    .req_addr           (req_addr),
    .req_word           (req_word),
    .req_data           (req_data),
    .req_last           (req_last),
    .req_tag            (req_tag),
    .req_hold           (req_hold),
    .req_hold_port      (req_hold_port),
    .req_hold_need      (req_hold_need),
    .req_read_valid     (req_read_valid),
    .req_read_store     (req_read_store),
    .req_read_addr      (req_read_addr),
    .req_read_words     (req_read_words),
    .req_read_tag       (req_read_tag),
    .req_read_hold      (req_read_hold),
    .req_read_hold_port (req_read_hold_port),
    .req_read_hold_need (req_read_hold_need)
  );

  // reset handshake, progress and status
  wps_port_link u_link (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .live           (live),
    .progress_gray  (progress_gray),
    .closed         (core_closed),
    .ack            (core_ack),
    .held           (held),
    .oldest_seq     (oldest.seq),
    .busy           (seq_busy || parser_busy || req_valid || req_read_valid),
    .error          (parser_error),
    .open           (link_open),
    .clear          (link_clear),
    .prog_count     (prog_count),
    .stat_live      (stat_live),
    .stat_wait_reset(stat_wait_reset),
    .stat_aborted   (stat_aborted),
    .stat_abort_seq (stat_abort_seq),
    .stat_error     (stat_error),
    .stat_idle      (stat_idle)
  );

  // clock crossing fifos
  wps_async_fifo u_fifo_down (
    .wr_clk        (clk_core),
    .wr_rst_n      (rst_core_n),
    .wr_clear      (link_clear),
    .wr_enable     (link_open),
    .wr_push       (buffer_take),
    .wr_data       (buffer_out),
    .wr_full       (down_full),
    .wr_almost_full(),
    .wr_read_count (down_drained),
    .rd_clk        (clk_eng),
    .rd_rst_n      (eng_fifo_rst_n),
    .rd_clear      (eng_fifo_clear),
    .rd_enable     (eng_fifo_enable),
    .rd_ready      (eng_down_ready),
    .rd_valid      (eng_down_valid),
    .rd_data       (eng_down_data)
  );

  wps_async_fifo u_fifo_up (
    .wr_clk        (clk_eng),
    .wr_rst_n      (eng_fifo_rst_n),
    .wr_clear      (eng_fifo_clear),
    .wr_enable     (eng_fifo_enable),
    .wr_push       (eng_up_push),
    .wr_data       (eng_up_data),
    .wr_full       (eng_up_full),
    .wr_almost_full(eng_up_almost_full),
    .wr_read_count (),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core_n),
    .rd_clear      (link_clear),
    .rd_enable     (link_open),
    .rd_ready      (up_ready),
    .rd_valid      (up_valid),
    .rd_data       (up_word)
  );

  // engine side
  wps_port_eng u_eng (
    .clk           (clk_eng),
    .rst_eng_n     (rst_eng_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .core_closed   (core_closed),
    .core_ack      (core_ack),
    .grant_gray    (grant_gray),
    .live          (live),
    .progress_gray (progress_gray),
    .fifo_rst_n    (eng_fifo_rst_n),
    .fifo_clear    (eng_fifo_clear),
    .fifo_enable   (eng_fifo_enable),
    .down_valid    (eng_down_valid),
    .down_data     (eng_down_data),
    .down_ready    (eng_down_ready),
    .up_push       (eng_up_push),
    .up_data       (eng_up_data),
    .up_full       (eng_up_full),
    .up_almost_full(eng_up_almost_full),
    .eng_tx_data   (eng_tx_data),
    .eng_tx_valid  (eng_tx_valid),
    .eng_tx_ready  (eng_tx_ready),
    .eng_rx_data   (eng_rx_data),
    .eng_rx_valid  (eng_rx_valid),
    .eng_rx_ready  (eng_rx_ready),
    .eng_progress  (eng_progress),
    .eng_grant     (eng_grant)
  );

endmodule
