module wps_snapshot_store
  import wps_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // access from the fabric, registered there
  input  logic             access_valid,
  input  logic [1:0]       access_kind,
  input  logic [10:0]      access_linear,
  input  logic [2:0]       access_slot,
  input  logic [15:0]      access_tag,
  input  logic             access_last,
  input  logic [63:0]      access_data,
  input  logic [2:0]       access_port,

  // rows dealt, for the tag lapse
  input  logic             deal_valid,
  input  logic [15:0]      deal_seq,

  // slot state
  output logic [7:0]       slot_valid,
  output logic [7:0][15:0] slot_tag,

  // read words at the centre register
  output logic             read_valid,
  output logic [2:0]       read_port,
  output logic [63:0]      read_data,
  output logic             idle
);

  logic [4:0]       bank_enable;
  logic             bank_write;
  logic [4:0][63:0] bank_read_data;
  logic [4:0][63:0] bank_hold_data;

  logic             read_stage1_valid;
  logic [4:0]       read_stage1_bank;
  logic [2:0]       read_stage1_port;
  logic             read_stage2_valid;
  logic [4:0]       read_stage2_bank;
  logic [2:0]       read_stage2_port;
  logic             centre_clock;
  logic [63:0]      centre_data;

  // bank select
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      bank_enable[b] = access_valid && (access_kind != REQ_COMMIT) && (access_linear[10:8] == 3'(b));
    end
    bank_write = access_kind == REQ_WRITE;
  end

  // banks
  wps_sram_256x64 u_bank0 (
    .clk  (clk),
    .ce   (bank_enable[0]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[0])
  );

  wps_sram_256x64 u_bank1 (
    .clk  (clk),
    .ce   (bank_enable[1]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[1])
  );

  wps_sram_256x64 u_bank2 (
    .clk  (clk),
    .ce   (bank_enable[2]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[2])
  );

  wps_sram_256x64 u_bank3 (
    .clk  (clk),
    .ce   (bank_enable[3]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[3])
  );

  wps_sram_256x64 u_bank4 (
    .clk  (clk),
    .ce   (bank_enable[4]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[4])
  );

  // a tag lapses when a row 256 or more rows after it is dealt to the same
  // slot. by then the row that could load it has loaded, since fewer rows
  // than that can be dealt ahead of a load that waits, and a tag never
  // lives for a whole wrap of the 16-bit seq, so no later row can match it
  logic [2:0]  lapse_slot;
  logic [15:0] lapse_age;
  logic        lapse;

  assign lapse_slot = deal_seq[2:0];
  assign lapse_age = deal_seq - slot_tag[lapse_slot];
  assign lapse = deal_valid && (lapse_age[15:8] != 8'd0);

  // slot valid and tag, set by the last word of a capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_tag <= '0;
    end else begin
      if (lapse) begin
        slot_valid[lapse_slot] <= 1'b0;
      end
      if (access_valid && (access_kind == REQ_WRITE) && access_last) begin
        slot_valid[access_slot] <= 1'b1;
        slot_tag[access_slot] <= access_tag;
      end
    end
  end

  // read tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1_valid <= 1'b0;
      read_stage2_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_stage1_valid <= access_valid && (access_kind == REQ_READ);
      read_stage2_valid <= read_stage1_valid;
      read_valid <= read_stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage1_bank <= bank_enable;
    read_stage1_port <= access_port;
    read_stage2_bank <= read_stage1_bank;
    read_stage2_port <= read_stage1_port;
    read_port <= read_stage2_port;
  end

  // bank output registers
  for (genvar b = 0; b < 5; b++) begin : gen_bank_hold
    logic        hold_clock;
    logic [63:0] hold_data;

    wps_clock_gate u_clock_gate (
      .clk    (clk),
      .enable (read_stage1_valid && read_stage1_bank[b]),
      .scan_en(scan_en),
      .gclk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_data <= bank_read_data[b];
    end

    assign bank_hold_data[b] = hold_data;
  end

  // centre register
  always_comb begin
    centre_data = '0;
    for (int b = 0; b < 5; b++) begin
      centre_data = centre_data | ({64{read_stage2_bank[b]}} & bank_hold_data[b]);
    end
  end

  wps_clock_gate u_clock_gate_centre (
    .clk    (clk),
    .enable (read_stage2_valid),
    .scan_en(scan_en),
    .gclk   (centre_clock)
  );

  always_ff @(posedge centre_clock) begin
    read_data <= centre_data;
  end

  assign idle = !read_stage1_valid && !read_stage2_valid && !read_valid;

endmodule
