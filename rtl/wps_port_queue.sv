module wps_port_queue
  import wps_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic  clk,
  input  logic  rst_n,
  input  logic  scan_en,

  // descriptors in
  input  logic  accept,
  input  logic  desc_valid,
  output logic  desc_ready,
  input  desc_t desc_in,

  // next row to grant
  output logic  head_valid,
  output desc_t head,
  input  logic  head_pop,

  // oldest row whose upstream part is open
  output logic  oldest_valid,
  output desc_t oldest,
  input  logic  oldest_done,

  output logic  held
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  desc_t              entry [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] head_index;
  logic [INDEX_W-1:0] oldest_index;
  logic [COUNT_W-1:0] used;
  logic [COUNT_W-1:0] used_next;
  logic [COUNT_W-1:0] waiting;
  logic [COUNT_W-1:0] waiting_next;
  logic               push;

  assign push = desc_valid && desc_ready;

  // entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic  entry_clk;
    desc_t value;

    wps_clock_gate u_gate (
      .clk    (clk),
      .enable (push && (write_index == INDEX_W'(i))),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= desc_in;
    end

    assign entry[i] = value;
  end

  assign head   = entry[head_index];
  assign oldest = entry[oldest_index];

  // occupancy
  always_comb begin
    used_next = used;
    if (push && !oldest_done) begin
      used_next = used + 1'b1;
    end else if (oldest_done && !push) begin
      used_next = used - 1'b1;
    end
  end

  always_comb begin
    waiting_next = waiting;
    if (push && !head_pop) begin
      waiting_next = waiting + 1'b1;
    end else if (head_pop && !push) begin
      waiting_next = waiting - 1'b1;
    end
  end

  assign held       = (used != '0);
  assign head_valid = (waiting != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index  <= '0;
      head_index   <= '0;
      oldest_index <= '0;
      used         <= '0;
      waiting      <= '0;
      desc_ready   <= 1'b0;
      oldest_valid <= 1'b0;
    end else begin
      used         <= used_next;
      waiting      <= waiting_next;
      desc_ready   <= accept && (used_next != COUNT_W'(DEPTH));
      oldest_valid <= (used_next != waiting_next);

      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end

      if (head_pop) begin
        head_index <= (head_index == INDEX_W'(DEPTH - 1)) ? '0 : head_index + 1'b1;
      end

      if (oldest_done) begin
        oldest_index <= (oldest_index == INDEX_W'(DEPTH - 1)) ? '0 : oldest_index + 1'b1;
      end
    end
  end

endmodule
