module wps_regs (
  // apb, pclk
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // core side, clk_core
  input  logic         clk,
  input  logic         rst_n,
  output logic [7:0]   enable,
  output logic         flush,
  input  logic         idle,
  input  logic         barrier_wait,
  input  logic         desc_error,
  input  logic [15:0]  rows_dealt,
  input  logic [7:0]   live,
  input  logic [7:0]   wait_reset,
  input  logic [7:0]   aborted,
  input  logic [7:0]   error,
  input  logic [127:0] abort_seq
);

  localparam logic [31:0] BLOCK_ID = 32'h5750_5331;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ROWS   = 12'h00C;
  localparam logic [11:0] ADDRESS_ENGINE = 12'h010;

  // handshake and held request, pclk
  logic        request;
  logic        acknowledge;
  logic        request_core;
  logic        acknowledge_apb;
  logic [11:0] held_address;
  logic        held_write;
  logic [8:0]  held_data;

  // access result, held in clk_core until the request falls
  logic [31:0] read_data;
  logic        read_error;

  wps_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  wps_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  // apb side
  logic        issue;
  logic        complete;

  // a new request waits until the previous acknowledge has been seen low,
  // which also keeps the handshake in step after presetn alone
  assign issue = apb_psel && !request && !acknowledge_apb && !apb_pready;
  assign complete = request && acknowledge_apb && apb_penable;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= complete && read_error;
      if (issue) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      if (complete) begin
        apb_prdata <= read_data;
      end
    end
  end

  // held stable while request is high
  always_ff @(posedge pclk) begin
    if (presetn && issue) begin
      held_address <= apb_paddr;
      held_write <= apb_pwrite;
      held_data <= apb_pwdata[8:0];
    end
  end

  // address decode, clk_core
  logic        select_ctrl;
  logic        select_abort;
  logic        listed;
  logic [31:0] selected;

  assign select_ctrl = held_address == ADDRESS_CTRL;
  assign select_abort = held_address[11:5] == 7'd1 && held_address[1:0] == 2'd0;
  assign listed = held_address == ADDRESS_ID
               || select_ctrl
               || held_address == ADDRESS_STATUS
               || held_address == ADDRESS_ROWS
               || held_address == ADDRESS_ENGINE
               || select_abort;

  always_comb begin
    selected = 32'd0;
    if (select_abort) begin
      selected = {16'd0, abort_seq[16 * held_address[4:2] +: 16]};
    end
    case (held_address)
      ADDRESS_ID:     selected = BLOCK_ID;
      ADDRESS_CTRL:   selected = {23'd0, flush, enable};
      ADDRESS_STATUS: selected = {29'd0, desc_error, barrier_wait, idle};
      ADDRESS_ROWS:   selected = {16'd0, rows_dealt};
      ADDRESS_ENGINE: selected = {error, aborted, wait_reset, live};
      default:        ;
    endcase
  end

  // access, once per request and never in core reset
  logic        access;

  assign access = request_core && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      enable <= 8'hFF;
      flush <= 1'b0;
    end else begin
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
      if (access && held_write && select_ctrl) begin
        enable <= held_data[7:0];
        flush <= held_data[8];
      end
    end
  end

  // the result stays unreset, so a core reset never changes it while the
  // apb side may be sampling it
  always_ff @(posedge clk) begin
    if (rst_n && access) begin
      read_data <= selected;
      read_error <= held_write ? !select_ctrl : !listed;
    end
  end

endmodule
