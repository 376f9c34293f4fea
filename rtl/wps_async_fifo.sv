module wps_async_fifo (
  // write side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_enable,
  input  logic        wr_push,
  input  logic [63:0] wr_data,
  output logic        wr_full,
  output logic        wr_almost_full,
  output logic [7:0]  wr_read_count,

  // read side
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_enable,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  logic [7:0] write_pointer;
  logic [7:0] write_next;
  logic [7:0] write_gray;
  logic [7:0] write_gray_sync;
  logic [7:0] write_level;

  logic [7:0] read_pointer;
  logic [7:0] read_next;
  logic [7:0] read_gray;
  logic [7:0] read_gray_sync;
  logic [7:0] read_sync_binary;
  logic [7:0] read_seen;
  logic       read;
  logic       ram_valid;

  // storage
  wps_fifo_ram_128x64 u_ram (
    .wclk (wr_clk),
    .wen  (wr_push),
    .waddr(write_pointer[6:0]),
    .wdata(wr_data),
    .rclk (rd_clk),
    .ren  (read),
    .raddr(read_pointer[6:0]),
    .rdata(rd_data)
  );

  // write pointer
  // the pointer has no reset of its own, and the link clears it, so that a
  // reset of one side never moves it under the other side
  assign write_next = write_pointer + 8'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (wr_push) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // read pointer seen by the writer
  wps_sync #(.WIDTH(8)) u_read_sync (
    .clk(wr_clk),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  wps_gray_to_binary #(.WIDTH(8)) u_read_decode (
    .gray  (read_gray_sync),
    .binary(read_sync_binary)
  );

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_clear) begin
      read_seen <= '0;
    end else if (wr_enable) begin
      read_seen <= read_sync_binary;
    end
  end

  // fill level, at most 128
  assign write_level    = write_pointer - read_seen;
  assign wr_full        = write_level[7];
  assign wr_almost_full = write_level[7] || (&write_level[6:0]);
  assign wr_read_count  = read_seen;

  // write pointer seen by the reader, compared in gray code so that a new
  // word is read in the cycle after the synchronizer shows it
  wps_sync #(.WIDTH(8)) u_write_sync (
    .clk(rd_clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  // read pointer
  assign read      = rd_enable && (read_gray != write_gray_sync) && (!ram_valid || rd_ready);
  assign read_next = read_pointer + 8'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  // word held at the macro output
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      ram_valid <= 1'b0;
    end else if (read) begin
      ram_valid <= 1'b1;
    end else if (rd_ready) begin
      ram_valid <= 1'b0;
    end
  end

  assign rd_valid = ram_valid;

endmodule
