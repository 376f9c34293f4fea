module wps_port_fabric
  import wps_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // port write and commit requests
  input  logic [7:0]       req_valid,
  output logic [7:0]       req_ready,
  input  logic [7:0][1:0]  req_kind,
  input  logic [7:0]       req_store,
  input  logic [7:0][6:0]  req_addr,
  input  logic [7:0][7:0]  req_word,
  input  logic [7:0][63:0] req_data,
  input  logic [7:0]       req_last,
  input  logic [7:0][15:0] req_tag,
  input  logic [7:0]       req_hold,
  input  logic [7:0][2:0]  req_hold_port,
  input  logic [7:0][9:0]  req_hold_need,

  // port read requests
  input  logic [7:0]       req_read_valid,
  input  logic [7:0]       req_read_store,
  input  logic [7:0][6:0]  req_read_addr,
  input  logic [7:0][7:0]  req_read_words,
  input  logic [7:0][15:0] req_read_tag,
  input  logic [7:0]       req_read_hold,
  input  logic [7:0][2:0]  req_read_hold_port,
  input  logic [7:0][9:0]  req_read_hold_need,
  input  logic [7:0]       port_aborted,

  // port responses
  output logic [7:0]       rsp_valid,
  output logic [7:0][63:0] rsp_data,

  // snapshot store
  output logic             snapshot_access_valid,
  output logic [1:0]       snapshot_access_kind,
  output logic [10:0]      snapshot_access_linear,
  output logic [2:0]       snapshot_access_slot,
  output logic [15:0]      snapshot_access_tag,
  output logic             snapshot_access_last,
  output logic [63:0]      snapshot_access_data,
  output logic [2:0]       snapshot_access_port,
  input  logic [7:0]       slot_valid,
  input  logic [7:0][15:0] slot_tag,
  input  logic             snapshot_read_valid,
  input  logic [2:0]       snapshot_read_port,
  input  logic [63:0]      snapshot_read_data,
  input  logic             snapshot_idle,

  // line store
  output logic             line_access_valid,
  output logic [1:0]       line_access_kind,
  output logic [11:0]      line_access_linear,
  output logic             line_access_last,
  output logic [63:0]      line_access_data,
  output logic [2:0]       line_access_port,
  input  logic [7:0][9:0]  commit_count,
  input  logic             line_read_valid,
  input  logic [2:0]       line_read_port,
  input  logic [63:0]      line_read_data,
  input  logic             line_idle,

  output logic             idle
);

  // accepted requests
  logic [7:0]        accept;
  logic [7:0]        load_write;
  logic [7:0]        load_read;
  logic [7:0][11:0]  write_linear;
  logic [7:0][10:0]  slot_start;
  logic [7:0][11:0]  column_start;
  logic [7:0][10:0]  read_slot_start;
  logic [7:0][11:0]  read_column_start;

  // held write or commit, one per port
  logic [7:0]        request_pending;
  logic [7:0]        request_store;
  logic [7:0]        request_commit;
  logic [7:0]        request_hold;
  logic [7:0][2:0]   request_hold_port;
  logic [7:0][9:0]   request_hold_need;
  logic [7:0]        request_eligible;
  logic [7:0][11:0]  request_linear;
  logic [7:0][10:0]  request_snapshot_linear;
  logic [7:0][2:0]   request_slot;
  logic [7:0][15:0]  request_tag;
  logic [7:0]        request_last;
  logic [7:0][63:0]  request_data;
  logic [7:0]        consumed;

  // read bursts, one per port and store
  logic [7:0]        snapshot_burst_active;
  logic [7:0]        snapshot_burst_eligible;
  logic [7:0][10:0]  snapshot_burst_cursor;
  logic [7:0][7:0]   snapshot_burst_remaining;
  logic [7:0][2:0]   snapshot_burst_slot;
  logic [7:0][15:0]  snapshot_burst_tag;
  logic [7:0]        line_burst_active;
  logic [7:0]        line_burst_eligible;
  logic [7:0][11:0]  line_burst_cursor;
  logic [7:0][7:0]   line_burst_remaining;
  logic [7:0]        line_burst_hold;
  logic [7:0][2:0]   line_burst_hold_port;
  logic [7:0][9:0]   line_burst_hold_need;

  // arbitration
  logic [7:0]        snapshot_burst_request;
  logic [7:0]        snapshot_write_request;
  logic [7:0]        snapshot_burst_grant;
  logic [7:0]        snapshot_write_grant;
  logic [7:0]        snapshot_write_choice;
  logic              snapshot_burst_any;
  logic [7:0]        line_burst_request;
  logic [7:0]        line_write_request;
  logic [15:0]       line_grant;
  logic [7:0]        snapshot_winner_burst;
  logic [7:0]        snapshot_winner_write;
  logic [7:0]        line_winner_burst;
  logic [7:0]        line_winner_write;

  // access stage
  logic              snapshot_access_clock;
  logic              line_access_clock;
  logic [1:0]        snapshot_next_kind;
  logic [10:0]       snapshot_next_linear;
  logic [2:0]        snapshot_next_slot;
  logic [15:0]       snapshot_next_tag;
  logic              snapshot_next_last;
  logic [63:0]       snapshot_next_data;
  logic [2:0]        snapshot_next_port;
  logic [1:0]        line_next_kind;
  logic [11:0]       line_next_linear;
  logic              line_next_last;
  logic [63:0]       line_next_data;
  logic [2:0]        line_next_port;

  // response stage
  logic [1:0][63:0]  snapshot_half_data;
  logic [1:0][63:0]  line_half_data;
  logic [7:0]        snapshot_response_valid;
  logic [7:0]        line_response_valid;

  // a count has reached need when count - need lies in 0 to 511
  function automatic logic reached(input logic [9:0] count, input logic [9:0] need);
    return (count - need) < 10'd512;
  endfunction

  // request acceptance
  // a read arrives on its own channel and goes straight to its burst
  // register, so it never waits for the held write, and a read that waits
  // on a count never blocks the port's later writes, which may carry that
  // commit. a port has one read outstanding at a time.
  always_comb begin
    consumed = snapshot_winner_write | line_winner_write;
    req_ready = ~request_pending | consumed;
    accept = req_valid & req_ready & ~port_aborted;
    load_write = accept;
    load_read = req_read_valid & ~port_aborted;
  end

  // linear word address: slot * 160 + word, column * 24 + word
  for (genvar p = 0; p < 8; p++) begin : gen_linear
    logic [2:0] slot;

    assign slot = req_addr[p][2:0];
    assign slot_start[p] = {1'b0, slot, 7'd0} + {3'b000, slot, 5'd0};
    assign column_start[p] = {1'b0, req_addr[p], 4'd0} + {2'b00, req_addr[p], 3'd0};
    assign write_linear[p] = (req_store[p] == STORE_LINE)
                           ? column_start[p] + {4'd0, req_word[p]}
                           : {1'b0, slot_start[p]} + {4'd0, req_word[p]};
  end

  for (genvar p = 0; p < 8; p++) begin : gen_read_linear
    logic [2:0] slot;

    assign slot = req_read_addr[p][2:0];
    assign read_slot_start[p] = {1'b0, slot, 7'd0} + {3'b000, slot, 5'd0};
    assign read_column_start[p] = {1'b0, req_read_addr[p], 4'd0} + {2'b00, req_read_addr[p], 3'd0};
  end

  // held request valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (port_aborted[p]) begin
          request_pending[p] <= 1'b0;
        end else if (load_write[p]) begin
          request_pending[p] <= 1'b1;
        end else if (consumed[p]) begin
          request_pending[p] <= 1'b0;
        end
      end
    end
  end

  // write eligibility, one cycle behind the commit counts
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (load_write[p]) begin
        request_eligible[p] <= !(req_hold[p] && (req_store[p] == STORE_LINE));
      end else begin
        request_eligible[p] <= !request_hold[p] || reached(commit_count[request_hold_port[p]], request_hold_need[p]);
      end
    end
  end

  // held request, control fields at the centre and data above each port
  for (genvar p = 0; p < 8; p++) begin : gen_request
    logic        control_clock;
    logic        data_clock;
    logic        store;
    logic        commit;
    logic        hold;
    logic [2:0]  hold_port;
    logic [9:0]  hold_need;
    logic [11:0] linear;
    logic [2:0]  slot;
    logic [15:0] tag;
    logic        last;
    logic [63:0] data;

    wps_clock_gate u_clock_gate_control (
      .clk    (clk),
      .enable (load_write[p]),
      .scan_en(scan_en),
      .gclk   (control_clock)
    );

    // the hold applies to the line store only
    always_ff @(posedge control_clock) begin
      store <= req_store[p];
      commit <= req_kind[p] == REQ_COMMIT;
      hold <= req_hold[p] && (req_store[p] == STORE_LINE);
      hold_port <= req_hold_port[p];
      hold_need <= req_hold_need[p];
    end

    wps_clock_gate u_clock_gate_data (
      .clk    (clk),
      .enable (load_write[p]),
      .scan_en(scan_en),
      .gclk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      linear <= write_linear[p];
      slot <= req_addr[p][2:0];
      tag <= req_tag[p];
      last <= req_last[p];
      data <= req_data[p];
    end

    assign request_store[p] = store;
    assign request_commit[p] = commit;
    assign request_hold[p] = hold;
    assign request_hold_port[p] = hold_port;
    assign request_hold_need[p] = hold_need;
    assign request_linear[p] = linear;
    assign request_snapshot_linear[p] = linear[10:0];
    assign request_slot[p] = slot;
    assign request_tag[p] = tag;
    assign request_last[p] = last;
    assign request_data[p] = data;
  end

  // snapshot read bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_burst_active <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (port_aborted[p]) begin
          snapshot_burst_active[p] <= 1'b0;
        end else if (load_read[p] && (req_read_store[p] == STORE_SNAP)) begin
          snapshot_burst_active[p] <= req_read_words[p] != 8'd0;
        end else if (snapshot_burst_grant[p] && (snapshot_burst_remaining[p] == 8'd1)) begin
          snapshot_burst_active[p] <= 1'b0;
        end
      end
    end
  end

  // the count steps at each grant and the cursor one cycle later, once the
  // access stage has taken it, so back-to-back grants leave no gap
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (load_read[p] && (req_read_store[p] == STORE_SNAP)) begin
        snapshot_burst_cursor[p] <= read_slot_start[p];
        snapshot_burst_remaining[p] <= req_read_words[p];
        snapshot_burst_eligible[p] <= 1'b0;
      end else begin
        if (snapshot_winner_burst[p]) begin
          snapshot_burst_cursor[p] <= snapshot_burst_cursor[p] + 11'd1;
        end
        if (snapshot_burst_grant[p]) begin
          snapshot_burst_remaining[p] <= snapshot_burst_remaining[p] - 8'd1;
        end
        snapshot_burst_eligible[p] <= slot_valid[snapshot_burst_slot[p]] && (slot_tag[snapshot_burst_slot[p]] == snapshot_burst_tag[p]);
      end
    end
  end

  // line read bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_burst_active <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (port_aborted[p]) begin
          line_burst_active[p] <= 1'b0;
        end else if (load_read[p] && (req_read_store[p] == STORE_LINE)) begin
          line_burst_active[p] <= req_read_words[p] != 8'd0;
        end else if (line_grant[8 + p] && (line_burst_remaining[p] == 8'd1)) begin
          line_burst_active[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (load_read[p] && (req_read_store[p] == STORE_LINE)) begin
        line_burst_cursor[p] <= read_column_start[p];
        line_burst_remaining[p] <= req_read_words[p];
        line_burst_eligible[p] <= !req_read_hold[p];
      end else begin
        if (line_winner_burst[p]) begin
          line_burst_cursor[p] <= line_burst_cursor[p] + 12'd1;
        end
        if (line_grant[8 + p]) begin
          line_burst_remaining[p] <= line_burst_remaining[p] - 8'd1;
        end
        line_burst_eligible[p] <= !line_burst_hold[p] || reached(commit_count[line_burst_hold_port[p]], line_burst_hold_need[p]);
      end
    end
  end

  // burst fields that change only when a read is accepted
  for (genvar p = 0; p < 8; p++) begin : gen_burst
    logic        snapshot_clock;
    logic        line_clock;
    logic [2:0]  slot;
    logic [15:0] tag;
    logic        hold;
    logic [2:0]  hold_port;
    logic [9:0]  hold_need;

    wps_clock_gate u_clock_gate_snapshot (
      .clk    (clk),
      .enable (load_read[p] && (req_read_store[p] == STORE_SNAP)),
      .scan_en(scan_en),
      .gclk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
      slot <= req_read_addr[p][2:0];
      tag <= req_read_tag[p];
    end

    wps_clock_gate u_clock_gate_line (
      .clk    (clk),
      .enable (load_read[p] && (req_read_store[p] == STORE_LINE)),
      .scan_en(scan_en),
      .gclk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
      hold <= req_read_hold[p];
      hold_port <= req_read_hold_port[p];
      hold_need <= req_read_hold_need[p];
    end

    assign snapshot_burst_slot[p] = slot;
    assign snapshot_burst_tag[p] = tag;
    assign line_burst_hold[p] = hold;
    assign line_burst_hold_port[p] = hold_port;
    assign line_burst_hold_need[p] = hold_need;
  end

  // snapshot arbiter: read bursts ahead of writes
  // this keeps a load within its cycle bound under any write traffic, and two
  // loads never meet because each waits for the capture of the row before
  always_comb begin
    snapshot_burst_request = snapshot_burst_active & snapshot_burst_eligible;
    snapshot_write_request = request_pending & ~request_store & ~consumed;
    snapshot_burst_any = snapshot_burst_request != '0;
    snapshot_write_grant = snapshot_burst_any ? 8'd0 : snapshot_write_choice;
  end

  wps_round_robin #(
    .WIDTH(8)
  ) u_snapshot_burst_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(snapshot_burst_request),
    .advance(1'b1),
    .grant  (snapshot_burst_grant)
  );

  wps_round_robin #(
    .WIDTH(8)
  ) u_snapshot_write_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(snapshot_write_request),
    .advance(!snapshot_burst_any),
    .grant  (snapshot_write_choice)
  );

  // line arbiter: writes and read bursts alike
  always_comb begin
    line_burst_request = line_burst_active & line_burst_eligible;
    line_write_request = request_pending & request_store & request_eligible & ~consumed;
  end

  wps_round_robin #(
    .WIDTH(16)
  ) u_line_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request({line_burst_request, line_write_request}),
    .advance(1'b1),
    .grant  (line_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_winner_burst <= '0;
      snapshot_winner_write <= '0;
      line_winner_burst <= '0;
      line_winner_write <= '0;
    end else begin
      snapshot_winner_burst <= snapshot_burst_grant;
      snapshot_winner_write <= snapshot_write_grant;
      line_winner_burst <= line_grant[15:8];
      line_winner_write <= line_grant[7:0];
    end
  end

  // access select
  always_comb begin
    snapshot_next_kind = REQ_READ;
    snapshot_next_linear = '0;
    snapshot_next_slot = '0;
    snapshot_next_tag = '0;
    snapshot_next_last = 1'b0;
    snapshot_next_data = '0;
    snapshot_next_port = '0;
    line_next_kind = REQ_READ;
    line_next_linear = '0;
    line_next_last = 1'b0;
    line_next_data = '0;
    line_next_port = '0;
    for (int p = 0; p < 8; p++) begin
      if (snapshot_winner_write[p]) begin
        snapshot_next_kind = snapshot_next_kind | (request_commit[p] ? REQ_COMMIT : REQ_WRITE);
      end
      snapshot_next_linear = snapshot_next_linear | ({11{snapshot_winner_write[p]}} & request_snapshot_linear[p]);
      snapshot_next_linear = snapshot_next_linear | ({11{snapshot_winner_burst[p]}} & snapshot_burst_cursor[p]);
      snapshot_next_slot = snapshot_next_slot | ({3{snapshot_winner_write[p]}} & request_slot[p]);
      snapshot_next_tag = snapshot_next_tag | ({16{snapshot_winner_write[p]}} & request_tag[p]);
      snapshot_next_last = snapshot_next_last | (snapshot_winner_write[p] & request_last[p]);
      snapshot_next_data = snapshot_next_data | ({64{snapshot_winner_write[p]}} & request_data[p]);
      snapshot_next_port = snapshot_next_port | ({3{snapshot_winner_write[p] | snapshot_winner_burst[p]}} & 3'(p));
      if (line_winner_write[p]) begin
        line_next_kind = line_next_kind | (request_commit[p] ? REQ_COMMIT : REQ_WRITE);
      end
      line_next_linear = line_next_linear | ({12{line_winner_write[p]}} & request_linear[p]);
      line_next_linear = line_next_linear | ({12{line_winner_burst[p]}} & line_burst_cursor[p]);
      line_next_last = line_next_last | (line_winner_write[p] & request_last[p]);
      line_next_data = line_next_data | ({64{line_winner_write[p]}} & request_data[p]);
      line_next_port = line_next_port | ({3{line_winner_write[p] | line_winner_burst[p]}} & 3'(p));
    end
  end

  // access registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_access_valid <= 1'b0;
      line_access_valid <= 1'b0;
    end else begin
      snapshot_access_valid <= (snapshot_winner_burst != '0) || (snapshot_winner_write != '0);
      line_access_valid <= (line_winner_burst != '0) || (line_winner_write != '0);
    end
  end

  always_ff @(posedge clk) begin
    snapshot_access_kind <= snapshot_next_kind;
    snapshot_access_linear <= snapshot_next_linear;
    snapshot_access_port <= snapshot_next_port;
    line_access_kind <= line_next_kind;
    line_access_linear <= line_next_linear;
    line_access_port <= line_next_port;
  end

  wps_clock_gate u_clock_gate_snapshot_access (
    .clk    (clk),
    .enable (snapshot_winner_write != '0),
    .scan_en(scan_en),
    .gclk   (snapshot_access_clock)
  );

  always_ff @(posedge snapshot_access_clock) begin
    snapshot_access_slot <= snapshot_next_slot;
    snapshot_access_tag <= snapshot_next_tag;
    snapshot_access_last <= snapshot_next_last;
    snapshot_access_data <= snapshot_next_data;
  end

  wps_clock_gate u_clock_gate_line_access (
    .clk    (clk),
    .enable (line_winner_write != '0),
    .scan_en(scan_en),
    .gclk   (line_access_clock)
  );

  always_ff @(posedge line_access_clock) begin
    line_access_last <= line_next_last;
    line_access_data <= line_next_data;
  end

  // response valid per port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_response_valid <= '0;
      line_response_valid <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        snapshot_response_valid[p] <= snapshot_read_valid && (snapshot_read_port == 3'(p));
        line_response_valid[p] <= line_read_valid && (line_read_port == 3'(p));
      end
    end
  end

  // response data, one register per half (ports 0-3 west, 4-7 east)
  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic        snapshot_half_clock;
    logic        line_half_clock;
    logic [63:0] snapshot_data;
    logic [63:0] line_data;

    wps_clock_gate u_clock_gate_snapshot (
      .clk    (clk),
      .enable (snapshot_read_valid && (snapshot_read_port[2] == 1'(h))),
      .scan_en(scan_en),
      .gclk   (snapshot_half_clock)
    );

    always_ff @(posedge snapshot_half_clock) begin
      snapshot_data <= snapshot_read_data;
    end

    assign snapshot_half_data[h] = snapshot_data;

    wps_clock_gate u_clock_gate_line (
      .clk    (clk),
      .enable (line_read_valid && (line_read_port[2] == 1'(h))),
      .scan_en(scan_en),
      .gclk   (line_half_clock)
    );

    always_ff @(posedge line_half_clock) begin
      line_data <= line_read_data;
    end

    assign line_half_data[h] = line_data;
  end

  // store select at the port pin
  always_comb begin
    rsp_valid = snapshot_response_valid | line_response_valid;
    for (int p = 0; p < 8; p++) begin
      rsp_data[p] = line_response_valid[p] ? line_half_data[p / 4] : snapshot_half_data[p / 4];
    end
  end

  assign idle = (request_pending == '0)
             && (snapshot_burst_active == '0)
             && (line_burst_active == '0)
             && (snapshot_winner_burst == '0)
             && (snapshot_winner_write == '0)
             && (line_winner_burst == '0)
             && (line_winner_write == '0)
             && !snapshot_access_valid
             && !line_access_valid
             && snapshot_idle
             && line_idle
             && (snapshot_response_valid == '0)
             && (line_response_valid == '0);

endmodule
