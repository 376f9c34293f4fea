module wps_port_buffer #(
  parameter int WORDS = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  // words from the sequencer
  input  logic        write,
  input  logic [63:0] write_data,

  // words to the downstream fifo
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_take
);

  localparam int INDEX_W = $clog2(WORDS);
  localparam int COUNT_W = $clog2(WORDS + 1);

  logic [63:0]        entry [WORDS];
  logic [63:0]        held_data;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] count;
  logic               held;
  logic               direct;
  logic               load;
  logic               load_entry;
  logic               bypass;
  logic               to_entry;
  logic               out_clk;

  // entries, one clock gate each
  for (genvar i = 0; i < WORDS; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    wps_clock_gate u_gate (
      .clk    (clk),
      .enable (to_entry && (write_index == INDEX_W'(i))),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // a word that meets an empty buffer is offered to the fifo at once, and
  // goes into the output register only if the fifo does not take it
  assign direct     = write && (count == '0) && !held;
  assign out_valid  = held || direct;
  assign out_data   = held ? held_data : write_data;
  assign bypass     = write && (count == '0) && (held ? out_take : !out_take);
  assign to_entry   = write && ((count != '0) || (held && !out_take));
  assign load_entry = (count != '0) && (!held || out_take);
  assign load       = bypass || load_entry;

  wps_clock_gate u_out_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    held_data <= bypass ? write_data : entry[read_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held <= 1'b0;
    end else if (load) begin
      held <= 1'b1;
    end else if (out_take) begin
      held <= 1'b0;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (to_entry) begin
        write_index <= (write_index == INDEX_W'(WORDS - 1)) ? '0 : write_index + 1'b1;
      end

      if (load_entry) begin
        read_index <= (read_index == INDEX_W'(WORDS - 1)) ? '0 : read_index + 1'b1;
      end

      if (to_entry && !load_entry) begin
        count <= count + 1'b1;
      end else if (load_entry && !to_entry) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
