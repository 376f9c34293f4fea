`timescale 1ns/1ps
module reset_x_tb;

  // clocks and resets
  logic       clk_core = 1'b0;
  logic [7:0] clk_eng = '0;
  logic       pclk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [7:0] rst_eng_n = '0;
  logic       presetn = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // the engine clocks run from 900 down to 100 MHz, the slowest that the
  // minimum core reset length allows for
  localparam real CORE_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  real engine_period [8] = '{1.112, 1.25, 1.5, 2.0, 3.0, 5.0, 7.5, 10.0};

  // minimum low times of the specification
  localparam int CORE_RESET_CYCLES = 64;
  localparam int ENGINE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(PCLK_PERIOD / 2) pclk = !pclk;
  for (genvar p = 0; p < 8; p++) begin : g_clock
    always #(engine_period[p] / 2) clk_eng[p] = !clk_eng[p];
  end

  // parser and register interface idle, data unknown
  logic [31:0] parser_data = 'x;
  logic        parser_valid = 1'b0;
  logic        parser_ready;
  logic [11:0] apb_paddr = 'x;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // engines idle, data unknown
  `define ENGINE(p) \
    logic [127:0] eng``p``_tx_data; \
    logic         eng``p``_tx_valid; \
    logic         eng``p``_tx_ready = 1'b0; \
    logic [127:0] eng``p``_rx_data = 'x; \
    logic         eng``p``_rx_valid = 1'b0; \
    logic         eng``p``_rx_ready; \
    logic         eng``p``_progress = 1'b0; \
    logic         eng``p``_grant;
  `ENGINE(0)
  `ENGINE(1)
  `ENGINE(2)
  `ENGINE(3)
  `ENGINE(4)
  `ENGINE(5)
  `ENGINE(6)
  `ENGINE(7)

  wps_top dut (.*);

  // control outputs of the top and of each partition
  localparam int TOP_CONTROLS = 3 + 8 * 3;
  localparam int PORT_CONTROLS = 18;
  logic [TOP_CONTROLS-1:0] top_control;
  logic [PORT_CONTROLS-1:0] port_control [8];
  string top_names [TOP_CONTROLS];
  string port_names [PORT_CONTROLS] = '{
    "desc_ready", "req_valid", "req_kind[1:0]", "req_store", "req_last", "req_hold", "req_read_valid",
    "prog_row_valid", "prog_row_upper", "prog_count[9:0]",
    "stat_live", "stat_wait_reset", "stat_aborted", "stat_error", "stat_idle",
    "eng_tx_valid", "eng_rx_ready", "eng_grant"};

  assign top_control = {parser_ready, apb_pready, apb_pslverr,
    eng0_tx_valid, eng0_rx_ready, eng0_grant, eng1_tx_valid, eng1_rx_ready, eng1_grant,
    eng2_tx_valid, eng2_rx_ready, eng2_grant, eng3_tx_valid, eng3_rx_ready, eng3_grant,
    eng4_tx_valid, eng4_rx_ready, eng4_grant, eng5_tx_valid, eng5_rx_ready, eng5_grant,
    eng6_tx_valid, eng6_rx_ready, eng6_grant, eng7_tx_valid, eng7_rx_ready, eng7_grant};

  // a port's multi-bit outputs count as one entry each
  `define PORT(p) \
    assign port_control[p] = { \
      dut.u_port``p``.desc_ready, dut.u_port``p``.req_valid, ^dut.u_port``p``.req_kind, \
      dut.u_port``p``.req_store, dut.u_port``p``.req_last, dut.u_port``p``.req_hold, dut.u_port``p``.req_read_valid, \
      dut.u_port``p``.prog_row_valid, dut.u_port``p``.prog_row_upper, ^dut.u_port``p``.prog_count, \
      dut.u_port``p``.stat_live, dut.u_port``p``.stat_wait_reset, dut.u_port``p``.stat_aborted, \
      dut.u_port``p``.stat_error, dut.u_port``p``.stat_idle, \
      dut.u_port``p``.eng_tx_valid, dut.u_port``p``.eng_rx_ready, dut.u_port``p``.eng_grant};
  `PORT(0)
  `PORT(1)
  `PORT(2)
  `PORT(3)
  `PORT(4)
  `PORT(5)
  `PORT(6)
  `PORT(7)

  initial begin
    top_names[0] = "parser_ready";
    top_names[1] = "apb_pready";
    top_names[2] = "apb_pslverr";
    for (int p = 0; p < 8; p++) begin
      top_names[3 + 3 * p] = $sformatf("eng%0d_tx_valid", p);
      top_names[4 + 3 * p] = $sformatf("eng%0d_rx_ready", p);
      top_names[5 + 3 * p] = $sformatf("eng%0d_grant", p);
    end
  end

  // sampled every 50 ps while checking; each unknown output is reported once
  bit checking = 0;
  int unknown = 0;
  int samples = 0;
  bit top_seen [TOP_CONTROLS];
  bit port_seen [8][PORT_CONTROLS];
  string phase = "start";

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  always #0.05 if (checking) begin
    samples++;
    for (int i = 0; i < TOP_CONTROLS; i++) begin
      if (!known(top_control[TOP_CONTROLS - 1 - i]) && !top_seen[i]) begin
        top_seen[i] = 1;
        unknown++;
        $display("FAIL  reset_x  %s unknown at %0t ps, %s", top_names[i], $time, phase);
      end
    end
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < PORT_CONTROLS; i++) begin
        if (!known(port_control[p][PORT_CONTROLS - 1 - i]) && !port_seen[p][i]) begin
          port_seen[p][i] = 1;
          unknown++;
          $display("FAIL  reset_x  u_port%0d.%s unknown at %0t ps, %s", p, port_names[i], $time, phase);
        end
      end
    end
  end

  task automatic core_reset();
    @(negedge clk_core) rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b1;
  endtask

  task automatic engine_reset(int p);
    @(negedge clk_eng[p]) rst_eng_n[p] = 1'b0;
    repeat (ENGINE_RESET_CYCLES) @(posedge clk_eng[p]);
    @(negedge clk_eng[p]) rst_eng_n[p] = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk) presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
  endtask

  // one register read, so that a handshake register left unknown shows
  task automatic apb_read();
    int waited = 0;
    @(negedge pclk);
    apb_paddr = '0;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(negedge pclk) apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 100) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      unknown++;
      $display("FAIL  reset_x  no apb_pready within 100 pclk cycles, %s", phase);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
    apb_pwrite = 'x;
  endtask

  // every reset at its minimum length from the unknown start, then each
  // reset alone; outputs must stay known from the end of the first resets on
  initial begin
    phase = "resets together from the unknown start";
    fork
      core_reset();
      apb_reset();
      engine_reset(0);
      engine_reset(1);
      engine_reset(2);
      engine_reset(3);
      engine_reset(4);
      engine_reset(5);
      engine_reset(6);
      engine_reset(7);
    join
    checking = 1;
    apb_read();
    #2000;

    phase = "core reset alone";
    core_reset();
    #2000;
    for (int p = 0; p < 8; p++) begin
      phase = $sformatf("engine %0d reset alone", p);
      engine_reset(p);
      #500;
    end
    phase = "APB reset alone";
    apb_reset();
    apb_read();
    #500;

    $display("reset_x: %0d control outputs checked in %0d samples, %0d unknown",
             TOP_CONTROLS + 8 * PORT_CONTROLS, samples, unknown);
    if (unknown == 0) $display("pass  reset_x  no control output unknown after reset");
    $finish;
  end

endmodule
