module wps_line_store
  import wps_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // access from the fabric, registered there
  input  logic              access_valid,
  input  logic [1:0]        access_kind,
  input  logic [11:0]       access_linear,
  input  logic              access_last,
  input  logic [63:0]       access_data,
  input  logic [2:0]        access_port,

  // commit count of each port
  output logic [7:0][9:0]   commit_count,

  // read words at the centre register
  output logic              read_valid,
  output logic [2:0]        read_port,
  output logic [63:0]       read_data,
  output logic              idle
);

  logic [11:0]       bank_enable;
  logic              bank_write;
  logic [11:0][63:0] bank_read_data;
  logic [11:0][63:0] bank_hold_data;
  logic              commit;

  logic              read_stage1_valid;
  logic [11:0]       read_stage1_bank;
  logic [2:0]        read_stage1_port;
  logic              read_stage2_valid;
  logic [11:0]       read_stage2_bank;
  logic [2:0]        read_stage2_port;
  logic              centre_clock;
  logic [63:0]       centre_data;

  // bank select
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      bank_enable[b] = access_valid && (access_kind != REQ_COMMIT) && (access_linear[11:8] == 4'(b));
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

  wps_sram_256x64 u_bank5 (
    .clk  (clk),
    .ce   (bank_enable[5]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[5])
  );

  wps_sram_256x64 u_bank6 (
    .clk  (clk),
    .ce   (bank_enable[6]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[6])
  );

  wps_sram_256x64 u_bank7 (
    .clk  (clk),
    .ce   (bank_enable[7]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[7])
  );

  wps_sram_256x64 u_bank8 (
    .clk  (clk),
    .ce   (bank_enable[8]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[8])
  );

  wps_sram_256x64 u_bank9 (
    .clk  (clk),
    .ce   (bank_enable[9]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[9])
  );

  wps_sram_256x64 u_bank10 (
    .clk  (clk),
    .ce   (bank_enable[10]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[10])
  );

  wps_sram_256x64 u_bank11 (
    .clk  (clk),
    .ce   (bank_enable[11]),
    .we   (bank_write),
    .addr (access_linear[7:0]),
    .wdata(access_data),
    .rdata(bank_read_data[11])
  );

  // commit counts
  assign commit = access_valid && (((access_kind == REQ_WRITE) && access_last) || (access_kind == REQ_COMMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_count <= '0;
    end else if (commit) begin
      commit_count[access_port] <= commit_count[access_port] + 10'd1;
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

  // bank output registers, beside each bank
  for (genvar b = 0; b < 12; b++) begin : gen_bank_hold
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
    for (int b = 0; b < 12; b++) begin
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
