module wps_port_request (
  input  logic        clk,
  input  logic        rst_n,

  // upstream writes
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [1:0]  write_kind,
  input  logic        write_store,
  input  logic [6:0]  write_addr,
  input  logic [7:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic [15:0] write_tag,
  input  logic        write_hold,
  input  logic [2:0]  write_hold_port,
  input  logic [9:0]  write_hold_need,

  // downstream reads
  input  logic        read_valid,
  output logic        read_accept,
  input  logic        read_store,
  input  logic [6:0]  read_addr,
  input  logic [7:0]  read_words,
  input  logic [15:0] read_tag,
  input  logic        read_hold,
  input  logic [2:0]  read_hold_port,
  input  logic [9:0]  read_hold_need,

  // store write and commit requests
  output logic        req_valid,
  input  logic        req_ready,
  output logic [1:0]  req_kind,
  output logic        req_store,
  output logic [6:0]  req_addr,
  output logic [7:0]  req_word,
  output logic [63:0] req_data,
  output logic        req_last,
  output logic [15:0] req_tag,
  output logic        req_hold,
  output logic [2:0]  req_hold_port,
  output logic [9:0]  req_hold_need,

  // store read requests, taken by the fabric in the cycle they are valid
  output logic        req_read_valid,
  output logic        req_read_store,
  output logic [6:0]  req_read_addr,
  output logic [7:0]  req_read_words,
  output logic [15:0] req_read_tag,
  output logic        req_read_hold,
  output logic [2:0]  req_read_hold_port,
  output logic [9:0]  req_read_hold_need
);

  // control fields: kind, store, addr, word, last, tag, hold, port, need
  localparam int FIELD_W = 2 + 1 + 7 + 8 + 1 + 16 + 1 + 3 + 10;

  logic [FIELD_W-1:0] in_fields;
  logic [63:0]        in_data;
  logic               in_valid;
  logic [FIELD_W-1:0] out_fields;
  logic [FIELD_W-1:0] skid_fields;
  logic [63:0]        skid_data;
  logic               skid_valid;
  logic               in_ready;
  logic               out_free;

  // a read leaves on its own channel, so that it never waits behind the
  // port's queued writes or the one that the fabric holds for the line store
  assign read_accept = read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_read_valid <= 1'b0;
    end else begin
      req_read_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      req_read_store     <= read_store;
      req_read_addr      <= read_addr;
      req_read_words     <= read_words;
      req_read_tag       <= read_tag;
      req_read_hold      <= read_hold;
      req_read_hold_port <= read_hold_port;
      req_read_hold_need <= read_hold_need;
    end
  end

  // write fields
  assign write_ready = in_ready;
  assign in_valid    = write_valid && in_ready;
  assign in_data     = write_data;
  assign in_fields   = {write_kind, write_store, write_addr, write_word, write_last,
                        write_tag, write_hold, write_hold_port, write_hold_need};

  // output register with a skid entry, so that req_ready reaches only this stage
  assign in_ready = !skid_valid;
  assign out_free = !req_valid || req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      skid_valid <= 1'b0;
      out_fields <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        req_valid  <= 1'b1;
        skid_valid <= 1'b0;
        out_fields <= skid_fields;
      end else begin
        req_valid <= in_valid;
        if (in_valid) begin
          out_fields <= in_fields;
        end
      end
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      req_data <= skid_data;
    end else if (out_free && in_valid) begin
      req_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_valid) begin
      skid_fields <= in_fields;
      skid_data   <= in_data;
    end
  end

  assign {req_kind, req_store, req_addr, req_word, req_last,
          req_tag, req_hold, req_hold_port, req_hold_need} = out_fields;

endmodule
