module wps_top (
  // clocks, resets and test
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic [7:0]          clk_eng,
  input  logic [7:0]          rst_eng_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                scan_clk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [35:0]         scan_in,
  output logic [35:0]         scan_out,

  // parser
  input  logic [31:0]         parser_data,
  input  logic                parser_valid,
  output logic                parser_ready,

  // register interface
  input  logic [11:0]         apb_paddr,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // engines, 0 at the west end
  output logic [127:0]        eng0_tx_data,
  output logic                eng0_tx_valid,
  input  logic                eng0_tx_ready,
  input  logic [127:0]        eng0_rx_data,
  input  logic                eng0_rx_valid,
  output logic                eng0_rx_ready,
  input  logic                eng0_progress,
  output logic                eng0_grant,

  output logic [127:0]        eng1_tx_data,
  output logic                eng1_tx_valid,
  input  logic                eng1_tx_ready,
  input  logic [127:0]        eng1_rx_data,
  input  logic                eng1_rx_valid,
  output logic                eng1_rx_ready,
  input  logic                eng1_progress,
  output logic                eng1_grant,

  output logic [127:0]        eng2_tx_data,
  output logic                eng2_tx_valid,
  input  logic                eng2_tx_ready,
  input  logic [127:0]        eng2_rx_data,
  input  logic                eng2_rx_valid,
  output logic                eng2_rx_ready,
  input  logic                eng2_progress,
  output logic                eng2_grant,

  output logic [127:0]        eng3_tx_data,
  output logic                eng3_tx_valid,
  input  logic                eng3_tx_ready,
  input  logic [127:0]        eng3_rx_data,
  input  logic                eng3_rx_valid,
  output logic                eng3_rx_ready,
  input  logic                eng3_progress,
  output logic                eng3_grant,

  output logic [127:0]        eng4_tx_data,
  output logic                eng4_tx_valid,
  input  logic                eng4_tx_ready,
  input  logic [127:0]        eng4_rx_data,
  input  logic                eng4_rx_valid,
  output logic                eng4_rx_ready,
  input  logic                eng4_progress,
  output logic                eng4_grant,

  output logic [127:0]        eng5_tx_data,
  output logic                eng5_tx_valid,
  input  logic                eng5_tx_ready,
  input  logic [127:0]        eng5_rx_data,
  input  logic                eng5_rx_valid,
  output logic                eng5_rx_ready,
  input  logic                eng5_progress,
  output logic                eng5_grant,

  output logic [127:0]        eng6_tx_data,
  output logic                eng6_tx_valid,
  input  logic                eng6_tx_ready,
  input  logic [127:0]        eng6_rx_data,
  input  logic                eng6_rx_valid,
  output logic                eng6_rx_ready,
  input  logic                eng6_progress,
  output logic                eng6_grant,

  output logic [127:0]        eng7_tx_data,
  output logic                eng7_tx_valid,
  input  logic                eng7_tx_ready,
  input  logic [127:0]        eng7_rx_data,
  input  logic                eng7_rx_valid,
  output logic                eng7_rx_ready,
  input  logic                eng7_progress,
  output logic                eng7_grant
);

  // clocks
  logic                core_clock;
  logic [7:0]          engine_clock;
  logic                apb_clock;

  // resets
  logic                core_reset_n;
  logic                apb_reset_n;
  logic                datapath_reset_n;

  // registers
  logic [7:0]          enable;
  logic [7:0]          port_enable;
  logic                flush;
  logic                status_idle;

  // dispatcher
  logic                all_idle;
  logic [7:0]          desc_valid;
  logic [7:0]          desc_ready;
  logic [wps_pkg::DESC_W-1:0] desc_data;
  logic                barrier_wait;
  logic                desc_error;
  logic                rows_idle;
  logic [15:0]         rows_dealt;
  logic                deal_valid;
  logic [15:0]         deal_seq;

  // port requests and responses
  logic [7:0]          req_valid;
  logic [7:0]          req_ready;
  logic [7:0][1:0]     req_kind;
  logic [7:0]          req_store;
  logic [7:0][6:0]     req_addr;
  logic [7:0][7:0]     req_word;
  logic [7:0][63:0]    req_data;
  logic [7:0]          req_last;
  logic [7:0][15:0]    req_tag;
  logic [7:0]          req_hold;
  logic [7:0][2:0]     req_hold_port;
  logic [7:0][9:0]     req_hold_need;
  logic [7:0]          req_read_valid;
  logic [7:0]          req_read_store;
  logic [7:0][6:0]     req_read_addr;
  logic [7:0][7:0]     req_read_words;
  logic [7:0][15:0]    req_read_tag;
  logic [7:0]          req_read_hold;
  logic [7:0][2:0]     req_read_hold_port;
  logic [7:0][9:0]     req_read_hold_need;
  logic [7:0]          rsp_valid;
  logic [7:0][63:0]    rsp_data;

  // progress and grants
  logic [7:0][9:0]     prog_count;
  logic [7:0]          prog_row_valid;
  logic [7:0][9:0]     prog_row_base;
  logic [7:0][7:0]     prog_row_width;
  logic [7:0]          prog_row_upper;
  logic [7:0][2:0]     prog_row_upper_port;
  logic [7:0][9:0]     prog_row_upper_base;
  logic [7:0][7:0]     prog_row_upper_width;
  logic [7:0][9:0]     grant_count;

  // port status
  logic [7:0]          stat_live;
  logic [7:0]          stat_wait_reset;
  logic [7:0]          stat_aborted;
  logic [7:0][15:0]    stat_abort_seq;
  logic [7:0]          stat_error;
  logic [7:0]          stat_idle;

  // stores
  logic                snapshot_access_valid;
  logic [1:0]          snapshot_access_kind;
  logic [10:0]         snapshot_access_linear;
  logic [2:0]          snapshot_access_slot;
  logic [15:0]         snapshot_access_tag;
  logic                snapshot_access_last;
  logic [63:0]         snapshot_access_data;
  logic [2:0]          snapshot_access_port;
  logic [7:0]          slot_valid;
  logic [7:0][15:0]    slot_tag;
  logic                snapshot_read_valid;
  logic [2:0]          snapshot_read_port;
  logic [63:0]         snapshot_read_data;
  logic                snapshot_idle;
  logic                line_access_valid;
  logic [1:0]          line_access_kind;
  logic [11:0]         line_access_linear;
  logic                line_access_last;
  logic [63:0]         line_access_data;
  logic [2:0]          line_access_port;
  logic [7:0][9:0]     commit_count;
  logic                line_read_valid;
  logic [2:0]          line_read_port;
  logic [63:0]         line_read_data;
  logic                line_idle;
  logic                fabric_idle;

  // test clock select at each clock root
  wps_clock_mux u_clock_mux_core (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  wps_clock_mux u_clock_mux_eng0 (
    .clk_func (clk_eng[0]),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (engine_clock[0])
  );

  wps_clock_mux u_clock_mux_eng1 (
    .clk_func (clk_eng[1]),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (engine_clock[1])
  );

  wps_clock_mux u_clock_mux_eng2 (
    .clk_func (clk_eng[2]),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (engine_clock[2])
  );

  wps_clock_mux u_clock_mux_eng3 (
    .clk_func (clk_eng[3]),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (engine_clock[3])
  );

  wps_clock_mux u_clock_mux_eng4 (
    .clk_func (clk_eng[4]),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (engine_clock[4])
  );

  wps_clock_mux u_clock_mux_eng5 (
    .clk_func (clk_eng[5]),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (engine_clock[5])
  );

  wps_clock_mux u_clock_mux_eng6 (
    .clk_func (clk_eng[6]),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (engine_clock[6])
  );

  wps_clock_mux u_clock_mux_eng7 (
    .clk_func (clk_eng[7]),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (engine_clock[7])
  );

  wps_clock_mux u_clock_mux_pclk (
    .clk_func (pclk),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (apb_clock)
  );

  // reset synchronizers
  wps_reset_sync u_reset_sync_core (
    .clk      (core_clock),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  wps_reset_sync u_reset_sync_pclk (
    .clk      (apb_clock),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_reset_n)
  );

  // datapath reset distribution, core reset or flush
  always_ff @(posedge core_clock) begin
    datapath_reset_n <= core_reset_n && !flush;
  end

  // idle of every port and store, for barrier rows
  always_ff @(posedge core_clock) begin
    if (!datapath_reset_n) begin
      all_idle <= 1'b0;
    end else begin
      all_idle <= (stat_idle == 8'hff) && fabric_idle;
    end
  end

  assign status_idle = all_idle && rows_idle && (desc_valid == 8'h00);

  // top chains are stitched by the scan flow
  assign scan_out[3:0] = 4'h0;

  // engine ports, west to east
  wps_port u_port0 (
    .clk_core            (core_clock),
    .rst_core_n          (datapath_reset_n),
    .clk_eng             (engine_clock[0]),
    .rst_eng_n           (rst_eng_n[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .desc_valid          (desc_valid[0]),
    .desc_ready          (desc_ready[0]),
    .desc_data           (desc_data),
    .req_valid           (req_valid[0]),
    .req_ready           (req_ready[0]),
    .req_kind            (req_kind[0]),
    .req_store           (req_store[0]),
    .req_addr            (req_addr[0]),
    .req_word            (req_word[0]),
    .req_data            (req_data[0]),
    .req_last            (req_last[0]),
    .req_tag             (req_tag[0]),
    .req_hold            (req_hold[0]),
    .req_hold_port       (req_hold_port[0]),
    .req_hold_need       (req_hold_need[0]),
    .req_read_valid      (req_read_valid[0]),
    .req_read_store      (req_read_store[0]),
    .req_read_addr       (req_read_addr[0]),
    .req_read_words      (req_read_words[0]),
    .req_read_tag        (req_read_tag[0]),
    .req_read_hold       (req_read_hold[0]),
    .req_read_hold_port  (req_read_hold_port[0]),
    .req_read_hold_need  (req_read_hold_need[0]),
    .rsp_valid           (rsp_valid[0]),
    .rsp_data            (rsp_data[0]),
    .prog_count          (prog_count[0]),
    .prog_row_valid      (prog_row_valid[0]),
    .prog_row_base       (prog_row_base[0]),
    .prog_row_width      (prog_row_width[0]),
    .prog_row_upper      (prog_row_upper[0]),
    .prog_row_upper_port (prog_row_upper_port[0]),
    .prog_row_upper_base (prog_row_upper_base[0]),
    .prog_row_upper_width(prog_row_upper_width[0]),
    .grant_count         (grant_count[0]),
    .cfg_enable          (port_enable[0]),
    .stat_live           (stat_live[0]),
    .stat_wait_reset     (stat_wait_reset[0]),
    .stat_aborted        (stat_aborted[0]),
    .stat_abort_seq      (stat_abort_seq[0]),
    .stat_error          (stat_error[0]),
    .stat_idle           (stat_idle[0]),
    .eng_tx_data           (eng0_tx_data),
    .eng_tx_valid          (eng0_tx_valid),
    .eng_tx_ready          (eng0_tx_ready),
    .eng_rx_data           (eng0_rx_data),
    .eng_rx_valid          (eng0_rx_valid),
    .eng_rx_ready          (eng0_rx_ready),
    .eng_progress          (eng0_progress),
    .eng_grant             (eng0_grant)
  );

  wps_port u_port1 (
    .clk_core            (core_clock),
    .rst_core_n          (datapath_reset_n),
    .clk_eng             (engine_clock[1]),
    .rst_eng_n           (rst_eng_n[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .desc_valid          (desc_valid[1]),
    .desc_ready          (desc_ready[1]),
    .desc_data           (desc_data),
    .req_valid           (req_valid[1]),
    .req_ready           (req_ready[1]),
    .req_kind            (req_kind[1]),
    .req_store           (req_store[1]),
    .req_addr            (req_addr[1]),
    .req_word            (req_word[1]),
    .req_data            (req_data[1]),
    .req_last            (req_last[1]),
    .req_tag             (req_tag[1]),
    .req_hold            (req_hold[1]),
    .req_hold_port       (req_hold_port[1]),
    .req_hold_need       (req_hold_need[1]),
    .req_read_valid      (req_read_valid[1]),
    .req_read_store      (req_read_store[1]),
    .req_read_addr       (req_read_addr[1]),
    .req_read_words      (req_read_words[1]),
    .req_read_tag        (req_read_tag[1]),
    .req_read_hold       (req_read_hold[1]),
    .req_read_hold_port  (req_read_hold_port[1]),
    .req_read_hold_need  (req_read_hold_need[1]),
    .rsp_valid           (rsp_valid[1]),
    .rsp_data            (rsp_data[1]),
    .prog_count          (prog_count[1]),
    .prog_row_valid      (prog_row_valid[1]),
    .prog_row_base       (prog_row_base[1]),
    .prog_row_width      (prog_row_width[1]),
    .prog_row_upper      (prog_row_upper[1]),
    .prog_row_upper_port (prog_row_upper_port[1]),
    .prog_row_upper_base (prog_row_upper_base[1]),
    .prog_row_upper_width(prog_row_upper_width[1]),
    .grant_count         (grant_count[1]),
    .cfg_enable          (port_enable[1]),
    .stat_live           (stat_live[1]),
    .stat_wait_reset     (stat_wait_reset[1]),
    .stat_aborted        (stat_aborted[1]),
    .stat_abort_seq      (stat_abort_seq[1]),
    .stat_error          (stat_error[1]),
    .stat_idle           (stat_idle[1]),
    .eng_tx_data           (eng1_tx_data),
    .eng_tx_valid          (eng1_tx_valid),
    .eng_tx_ready          (eng1_tx_ready),
    .eng_rx_data           (eng1_rx_data),
    .eng_rx_valid          (eng1_rx_valid),
    .eng_rx_ready          (eng1_rx_ready),
    .eng_progress          (eng1_progress),
    .eng_grant             (eng1_grant)
  );

  wps_port u_port2 (
    .clk_core            (core_clock),
    .rst_core_n          (datapath_reset_n),
    .clk_eng             (engine_clock[2]),
    .rst_eng_n           (rst_eng_n[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .desc_valid          (desc_valid[2]),
    .desc_ready          (desc_ready[2]),
    .desc_data           (desc_data),
    .req_valid           (req_valid[2]),
    .req_ready           (req_ready[2]),
    .req_kind            (req_kind[2]),
    .req_store           (req_store[2]),
    .req_addr            (req_addr[2]),
    .req_word            (req_word[2]),
    .req_data            (req_data[2]),
    .req_last            (req_last[2]),
    .req_tag             (req_tag[2]),
    .req_hold            (req_hold[2]),
    .req_hold_port       (req_hold_port[2]),
    .req_hold_need       (req_hold_need[2]),
    .req_read_valid      (req_read_valid[2]),
    .req_read_store      (req_read_store[2]),
    .req_read_addr       (req_read_addr[2]),
    .req_read_words      (req_read_words[2]),
    .req_read_tag        (req_read_tag[2]),
    .req_read_hold       (req_read_hold[2]),
    .req_read_hold_port  (req_read_hold_port[2]),
    .req_read_hold_need  (req_read_hold_need[2]),
    .rsp_valid           (rsp_valid[2]),
    .rsp_data            (rsp_data[2]),
    .prog_count          (prog_count[2]),
    .prog_row_valid      (prog_row_valid[2]),
    .prog_row_base       (prog_row_base[2]),
    .prog_row_width      (prog_row_width[2]),
    .prog_row_upper      (prog_row_upper[2]),
    .prog_row_upper_port (prog_row_upper_port[2]),
    .prog_row_upper_base (prog_row_upper_base[2]),
    .prog_row_upper_width(prog_row_upper_width[2]),
    .grant_count         (grant_count[2]),
    .cfg_enable          (port_enable[2]),
    .stat_live           (stat_live[2]),
    .stat_wait_reset     (stat_wait_reset[2]),
    .stat_aborted        (stat_aborted[2]),
    .stat_abort_seq      (stat_abort_seq[2]),
    .stat_error          (stat_error[2]),
    .stat_idle           (stat_idle[2]),
    .eng_tx_data           (eng2_tx_data),
    .eng_tx_valid          (eng2_tx_valid),
    .eng_tx_ready          (eng2_tx_ready),
    .eng_rx_data           (eng2_rx_data),
    .eng_rx_valid          (eng2_rx_valid),
    .eng_rx_ready          (eng2_rx_ready),
    .eng_progress          (eng2_progress),
    .eng_grant             (eng2_grant)
  );

  wps_port u_port3 (
    .clk_core            (core_clock),
    .rst_core_n          (datapath_reset_n),
    .clk_eng             (engine_clock[3]),
    .rst_eng_n           (rst_eng_n[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16]),
    .desc_valid          (desc_valid[3]),
    .desc_ready          (desc_ready[3]),
    .desc_data           (desc_data),
    .req_valid           (req_valid[3]),
    .req_ready           (req_ready[3]),
    .req_kind            (req_kind[3]),
    .req_store           (req_store[3]),
    .req_addr            (req_addr[3]),
    .req_word            (req_word[3]),
    .req_data            (req_data[3]),
    .req_last            (req_last[3]),
    .req_tag             (req_tag[3]),
    .req_hold            (req_hold[3]),
    .req_hold_port       (req_hold_port[3]),
    .req_hold_need       (req_hold_need[3]),
    .req_read_valid      (req_read_valid[3]),
    .req_read_store      (req_read_store[3]),
    .req_read_addr       (req_read_addr[3]),
    .req_read_words      (req_read_words[3]),
    .req_read_tag        (req_read_tag[3]),
    .req_read_hold       (req_read_hold[3]),
    .req_read_hold_port  (req_read_hold_port[3]),
    .req_read_hold_need  (req_read_hold_need[3]),
    .rsp_valid           (rsp_valid[3]),
    .rsp_data            (rsp_data[3]),
    .prog_count          (prog_count[3]),
    .prog_row_valid      (prog_row_valid[3]),
    .prog_row_base       (prog_row_base[3]),
    .prog_row_width      (prog_row_width[3]),
    .prog_row_upper      (prog_row_upper[3]),
    .prog_row_upper_port (prog_row_upper_port[3]),
    .prog_row_upper_base (prog_row_upper_base[3]),
    .prog_row_upper_width(prog_row_upper_width[3]),
    .grant_count         (grant_count[3]),
    .cfg_enable          (port_enable[3]),
    .stat_live           (stat_live[3]),
    .stat_wait_reset     (stat_wait_reset[3]),
    .stat_aborted        (stat_aborted[3]),
    .stat_abort_seq      (stat_abort_seq[3]),
    .stat_error          (stat_error[3]),
    .stat_idle           (stat_idle[3]),
    .eng_tx_data           (eng3_tx_data),
    .eng_tx_valid          (eng3_tx_valid),
    .eng_tx_ready          (eng3_tx_ready),
    .eng_rx_data           (eng3_rx_data),
    .eng_rx_valid          (eng3_rx_valid),
    .eng_rx_ready          (eng3_rx_ready),
    .eng_progress          (eng3_progress),
    .eng_grant             (eng3_grant)
  );

  wps_port u_port4 (
    .clk_core            (core_clock),
    .rst_core_n          (datapath_reset_n),
    .clk_eng             (engine_clock[4]),
    .rst_eng_n           (rst_eng_n[4]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20]),
    .desc_valid          (desc_valid[4]),
    .desc_ready          (desc_ready[4]),
    .desc_data           (desc_data),
    .req_valid           (req_valid[4]),
    .req_ready           (req_ready[4]),
    .req_kind            (req_kind[4]),
    .req_store           (req_store[4]),
    .req_addr            (req_addr[4]),
    .req_word            (req_word[4]),
    .req_data            (req_data[4]),
    .req_last            (req_last[4]),
    .req_tag             (req_tag[4]),
    .req_hold            (req_hold[4]),
    .req_hold_port       (req_hold_port[4]),
    .req_hold_need       (req_hold_need[4]),
    .req_read_valid      (req_read_valid[4]),
    .req_read_store      (req_read_store[4]),
    .req_read_addr       (req_read_addr[4]),
    .req_read_words      (req_read_words[4]),
    .req_read_tag        (req_read_tag[4]),
    .req_read_hold       (req_read_hold[4]),
    .req_read_hold_port  (req_read_hold_port[4]),
    .req_read_hold_need  (req_read_hold_need[4]),
    .rsp_valid           (rsp_valid[4]),
    .rsp_data            (rsp_data[4]),
    .prog_count          (prog_count[4]),
    .prog_row_valid      (prog_row_valid[4]),
    .prog_row_base       (prog_row_base[4]),
    .prog_row_width      (prog_row_width[4]),
    .prog_row_upper      (prog_row_upper[4]),
    .prog_row_upper_port (prog_row_upper_port[4]),
    .prog_row_upper_base (prog_row_upper_base[4]),
    .prog_row_upper_width(prog_row_upper_width[4]),
    .grant_count         (grant_count[4]),
    .cfg_enable          (port_enable[4]),
    .stat_live           (stat_live[4]),
    .stat_wait_reset     (stat_wait_reset[4]),
    .stat_aborted        (stat_aborted[4]),
    .stat_abort_seq      (stat_abort_seq[4]),
    .stat_error          (stat_error[4]),
    .stat_idle           (stat_idle[4]),
    .eng_tx_data           (eng4_tx_data),
    .eng_tx_valid          (eng4_tx_valid),
    .eng_tx_ready          (eng4_tx_ready),
    .eng_rx_data           (eng4_rx_data),
    .eng_rx_valid          (eng4_rx_valid),
    .eng_rx_ready          (eng4_rx_ready),
    .eng_progress          (eng4_progress),
    .eng_grant             (eng4_grant)
  );

  wps_port u_port5 (
    .clk_core            (core_clock),
    .rst_core_n          (datapath_reset_n),
    .clk_eng             (engine_clock[5]),
    .rst_eng_n           (rst_eng_n[5]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24]),
    .desc_valid          (desc_valid[5]),
    .desc_ready          (desc_ready[5]),
    .desc_data           (desc_data),
    .req_valid           (req_valid[5]),
    .req_ready           (req_ready[5]),
    .req_kind            (req_kind[5]),
    .req_store           (req_store[5]),
    .req_addr            (req_addr[5]),
    .req_word            (req_word[5]),
    .req_data            (req_data[5]),
    .req_last            (req_last[5]),
    .req_tag             (req_tag[5]),
    .req_hold            (req_hold[5]),
    .req_hold_port       (req_hold_port[5]),
    .req_hold_need       (req_hold_need[5]),
    .req_read_valid      (req_read_valid[5]),
    .req_read_store      (req_read_store[5]),
    .req_read_addr       (req_read_addr[5]),
    .req_read_words      (req_read_words[5]),
    .req_read_tag        (req_read_tag[5]),
    .req_read_hold       (req_read_hold[5]),
    .req_read_hold_port  (req_read_hold_port[5]),
    .req_read_hold_need  (req_read_hold_need[5]),
    .rsp_valid           (rsp_valid[5]),
    .rsp_data            (rsp_data[5]),
    .prog_count          (prog_count[5]),
    .prog_row_valid      (prog_row_valid[5]),
    .prog_row_base       (prog_row_base[5]),
    .prog_row_width      (prog_row_width[5]),
    .prog_row_upper      (prog_row_upper[5]),
    .prog_row_upper_port (prog_row_upper_port[5]),
    .prog_row_upper_base (prog_row_upper_base[5]),
    .prog_row_upper_width(prog_row_upper_width[5]),
    .grant_count         (grant_count[5]),
    .cfg_enable          (port_enable[5]),
    .stat_live           (stat_live[5]),
    .stat_wait_reset     (stat_wait_reset[5]),
    .stat_aborted        (stat_aborted[5]),
    .stat_abort_seq      (stat_abort_seq[5]),
    .stat_error          (stat_error[5]),
    .stat_idle           (stat_idle[5]),
    .eng_tx_data           (eng5_tx_data),
    .eng_tx_valid          (eng5_tx_valid),
    .eng_tx_ready          (eng5_tx_ready),
    .eng_rx_data           (eng5_rx_data),
    .eng_rx_valid          (eng5_rx_valid),
    .eng_rx_ready          (eng5_rx_ready),
    .eng_progress          (eng5_progress),
    .eng_grant             (eng5_grant)
  );

  wps_port u_port6 (
    .clk_core            (core_clock),
    .rst_core_n          (datapath_reset_n),
    .clk_eng             (engine_clock[6]),
    .rst_eng_n           (rst_eng_n[6]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28]),
    .desc_valid          (desc_valid[6]),
    .desc_ready          (desc_ready[6]),
    .desc_data           (desc_data),
    .req_valid           (req_valid[6]),
    .req_ready           (req_ready[6]),
    .req_kind            (req_kind[6]),
    .req_store           (req_store[6]),
    .req_addr            (req_addr[6]),
    .req_word            (req_word[6]),
    .req_data            (req_data[6]),
    .req_last            (req_last[6]),
    .req_tag             (req_tag[6]),
    .req_hold            (req_hold[6]),
    .req_hold_port       (req_hold_port[6]),
    .req_hold_need       (req_hold_need[6]),
    .req_read_valid      (req_read_valid[6]),
    .req_read_store      (req_read_store[6]),
    .req_read_addr       (req_read_addr[6]),
    .req_read_words      (req_read_words[6]),
    .req_read_tag        (req_read_tag[6]),
    .req_read_hold       (req_read_hold[6]),
    .req_read_hold_port  (req_read_hold_port[6]),
    .req_read_hold_need  (req_read_hold_need[6]),
    .rsp_valid           (rsp_valid[6]),
    .rsp_data            (rsp_data[6]),
    .prog_count          (prog_count[6]),
    .prog_row_valid      (prog_row_valid[6]),
    .prog_row_base       (prog_row_base[6]),
    .prog_row_width      (prog_row_width[6]),
    .prog_row_upper      (prog_row_upper[6]),
    .prog_row_upper_port (prog_row_upper_port[6]),
    .prog_row_upper_base (prog_row_upper_base[6]),
    .prog_row_upper_width(prog_row_upper_width[6]),
    .grant_count         (grant_count[6]),
    .cfg_enable          (port_enable[6]),
    .stat_live           (stat_live[6]),
    .stat_wait_reset     (stat_wait_reset[6]),
    .stat_aborted        (stat_aborted[6]),
    .stat_abort_seq      (stat_abort_seq[6]),
    .stat_error          (stat_error[6]),
    .stat_idle           (stat_idle[6]),
    .eng_tx_data           (eng6_tx_data),
    .eng_tx_valid          (eng6_tx_valid),
    .eng_tx_ready          (eng6_tx_ready),
    .eng_rx_data           (eng6_rx_data),
    .eng_rx_valid          (eng6_rx_valid),
    .eng_rx_ready          (eng6_rx_ready),
    .eng_progress          (eng6_progress),
    .eng_grant             (eng6_grant)
  );

  wps_port u_port7 (
    .clk_core            (core_clock),
    .rst_core_n          (datapath_reset_n),
    .clk_eng             (engine_clock[7]),
    .rst_eng_n           (rst_eng_n[7]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[35:32]),
    .scan_out            (scan_out[35:32]),
    .desc_valid          (desc_valid[7]),
    .desc_ready          (desc_ready[7]),
    .desc_data           (desc_data),
    .req_valid           (req_valid[7]),
    .req_ready           (req_ready[7]),
    .req_kind            (req_kind[7]),
    .req_store           (req_store[7]),
    .req_addr            (req_addr[7]),
    .req_word            (req_word[7]),
    .req_data            (req_data[7]),
    .req_last            (req_last[7]),
    .req_tag             (req_tag[7]),
    .req_hold            (req_hold[7]),
    .req_hold_port       (req_hold_port[7]),
    .req_hold_need       (req_hold_need[7]),
    .req_read_valid      (req_read_valid[7]),
    .req_read_store      (req_read_store[7]),
    .req_read_addr       (req_read_addr[7]),
    .req_read_words      (req_read_words[7]),
    .req_read_tag        (req_read_tag[7]),
    .req_read_hold       (req_read_hold[7]),
    .req_read_hold_port  (req_read_hold_port[7]),
    .req_read_hold_need  (req_read_hold_need[7]),
    .rsp_valid           (rsp_valid[7]),
    .rsp_data            (rsp_data[7]),
    .prog_count          (prog_count[7]),
    .prog_row_valid      (prog_row_valid[7]),
    .prog_row_base       (prog_row_base[7]),
    .prog_row_width      (prog_row_width[7]),
    .prog_row_upper      (prog_row_upper[7]),
    .prog_row_upper_port (prog_row_upper_port[7]),
    .prog_row_upper_base (prog_row_upper_base[7]),
    .prog_row_upper_width(prog_row_upper_width[7]),
    .grant_count         (grant_count[7]),
    .cfg_enable          (port_enable[7]),
    .stat_live           (stat_live[7]),
    .stat_wait_reset     (stat_wait_reset[7]),
    .stat_aborted        (stat_aborted[7]),
    .stat_abort_seq      (stat_abort_seq[7]),
    .stat_error          (stat_error[7]),
    .stat_idle           (stat_idle[7]),
    .eng_tx_data           (eng7_tx_data),
    .eng_tx_valid          (eng7_tx_valid),
    .eng_tx_ready          (eng7_tx_ready),
    .eng_rx_data           (eng7_rx_data),
    .eng_rx_valid          (eng7_rx_valid),
    .eng_rx_ready          (eng7_rx_ready),
    .eng_progress          (eng7_progress),
    .eng_grant             (eng7_grant)
  );

  // row dispatcher
  wps_dispatch u_dispatch (
    .clk         (core_clock),
    .rst_n       (datapath_reset_n),
    .parser_data (parser_data),
    .parser_valid(parser_valid),
    .parser_ready(parser_ready),
    .enable      (enable),
    .port_aborted(stat_aborted),
    .prog_count  (prog_count),
    .all_idle    (all_idle),
    .port_enable (port_enable),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .deal_valid  (deal_valid),
    .deal_seq    (deal_seq),
    .barrier_wait(barrier_wait),
    .desc_error  (desc_error),
    .rows_idle   (rows_idle),
    .rows_dealt  (rows_dealt)
  );

  // registers, on the core reset alone
  wps_regs u_regs (
    .pclk        (apb_clock),
    .presetn     (apb_reset_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .enable      (enable),
    .flush       (flush),
    .idle        (status_idle),
    .barrier_wait(barrier_wait),
    .desc_error  (desc_error),
    .rows_dealt  (rows_dealt),
    .live        (stat_live),
    .wait_reset  (stat_wait_reset),
    .aborted     (stat_aborted),
    .error       (stat_error),
    .abort_seq   (stat_abort_seq)
  );

  // progress scoreboard
  wps_scoreboard u_scoreboard (
    .clk                 (core_clock),
    .rst_n               (datapath_reset_n),
    .prog_count          (prog_count),
    .prog_row_valid      (prog_row_valid),
    .prog_row_base       (prog_row_base),
    .prog_row_width      (prog_row_width),
    .prog_row_upper      (prog_row_upper),
    .prog_row_upper_port (prog_row_upper_port),
    .prog_row_upper_base (prog_row_upper_base),
    .prog_row_upper_width(prog_row_upper_width),
    .port_aborted        (stat_aborted),
    .grant_count         (grant_count)
  );

  // snapshot store
  wps_snapshot_store u_snapshot (
    .clk          (core_clock),
    .rst_n        (datapath_reset_n),
    .scan_en      (scan_en),
    .access_valid (snapshot_access_valid),
    .access_kind  (snapshot_access_kind),
    .access_linear(snapshot_access_linear),
    .access_slot  (snapshot_access_slot),
    .access_tag   (snapshot_access_tag),
    .access_last  (snapshot_access_last),
    .access_data  (snapshot_access_data),
    .access_port  (snapshot_access_port),
    .deal_valid   (deal_valid),
    .deal_seq     (deal_seq),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .read_valid   (snapshot_read_valid),
    .read_port    (snapshot_read_port),
    .read_data    (snapshot_read_data),
    .idle         (snapshot_idle)
  );

  // line store
  wps_line_store u_line (
    .clk          (core_clock),
    .rst_n        (datapath_reset_n),
    .scan_en      (scan_en),
    .access_valid (line_access_valid),
    .access_kind  (line_access_kind),
    .access_linear(line_access_linear),
    .access_last  (line_access_last),
    .access_data  (line_access_data),
    .access_port  (line_access_port),
    .commit_count (commit_count),
    .read_valid   (line_read_valid),
    .read_port    (line_read_port),
    .read_data    (line_read_data),
    .idle         (line_idle)
  );

  // port fabric
  wps_port_fabric u_fabric (
    .clk                   (core_clock),
    .rst_n                 (datapath_reset_n),
    .scan_en               (scan_en),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_kind              (req_kind),
    .req_store             (req_store),
    .req_addr              (req_addr),
    .req_word              (req_word),
    .req_data              (req_data),
    .req_last              (req_last),
    .req_tag               (req_tag),
    .req_hold              (req_hold),
    .req_hold_port         (req_hold_port),
    .req_hold_need         (req_hold_need),
    .req_read_valid        (req_read_valid),
    .req_read_store        (req_read_store),
    .req_read_addr         (req_read_addr),
    .req_read_words        (req_read_words),
    .req_read_tag          (req_read_tag),
    .req_read_hold         (req_read_hold),
    .req_read_hold_port    (req_read_hold_port),
    .req_read_hold_need    (req_read_hold_need),
    .port_aborted          (stat_aborted),
    .rsp_valid             (rsp_valid),
    .rsp_data              (rsp_data),
    .snapshot_access_valid (snapshot_access_valid),
    .snapshot_access_kind  (snapshot_access_kind),
    .snapshot_access_linear(snapshot_access_linear),
    .snapshot_access_slot  (snapshot_access_slot),
    .snapshot_access_tag   (snapshot_access_tag),
    .snapshot_access_last  (snapshot_access_last),
    .snapshot_access_data  (snapshot_access_data),
    .snapshot_access_port  (snapshot_access_port),
    .slot_valid            (slot_valid),
    .slot_tag              (slot_tag),
    .snapshot_read_valid   (snapshot_read_valid),
    .snapshot_read_port    (snapshot_read_port),
    .snapshot_read_data    (snapshot_read_data),
    .snapshot_idle         (snapshot_idle),
    .line_access_valid     (line_access_valid),
    .line_access_kind      (line_access_kind),
    .line_access_linear    (line_access_linear),
    .line_access_last      (line_access_last),
    .line_access_data      (line_access_data),
    .line_access_port      (line_access_port),
    .commit_count          (commit_count),
    .line_read_valid       (line_read_valid),
    .line_read_port        (line_read_port),
    .line_read_data        (line_read_data),
    .line_idle             (line_idle),
    .idle                  (fabric_idle)
  );

endmodule
