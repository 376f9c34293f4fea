module wps_port
  import wps_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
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

endmodule
