package wps_pkg;

  // store selectors and request kinds
  localparam logic       STORE_SNAP = 1'b0;
  localparam logic       STORE_LINE = 1'b1;
  localparam logic [1:0] REQ_READ   = 2'd0;
  localparam logic [1:0] REQ_WRITE  = 2'd1;
  localparam logic [1:0] REQ_COMMIT = 2'd2;

  // message types in the header beat
  localparam logic [7:0] MSG_ROW       = 8'h01;
  localparam logic [7:0] MSG_CTX       = 8'h02;
  localparam logic [7:0] MSG_LINE_DOWN = 8'h03;
  localparam logic [7:0] MSG_SNAP      = 8'h11;
  localparam logic [7:0] MSG_LINE_UP   = 8'h13;

  // store geometry
  localparam int SLOT_WORDS   = 160;
  localparam int COLUMN_WORDS = 24;
  localparam int HEVC_SNAP_WORDS = 32;
  localparam int VVC_SNAP_WORDS  = 160;

  localparam int DESC_W = 84;

  typedef struct packed {
    logic [15:0] seq;
    logic        vvc;
    logic        ctu128;
    logic [6:0]  first_col;
    logic [7:0]  width;
    logic [7:0]  row_y;
    logic [5:0]  slice_qp;
    logic [1:0]  init_type;
    logic        ctx_snapshot;
    logic        capture;
    logic        no_upper;
    logic [9:0]  base;
    logic        upper;
    logic [2:0]  upper_port;
    logic [9:0]  upper_base;
    logic [7:0]  upper_width;
  } desc_t;

endpackage
