module wps_scoreboard (
  input  logic            clk,
  input  logic            rst_n,

  // progress and the row being granted, one entry per port
  input  logic [7:0][9:0] prog_count,
  input  logic [7:0]      prog_row_valid,
  input  logic [7:0][9:0] prog_row_base,
  input  logic [7:0][7:0] prog_row_width,
  input  logic [7:0]      prog_row_upper,
  input  logic [7:0][2:0] prog_row_upper_port,
  input  logic [7:0][9:0] prog_row_upper_base,
  input  logic [7:0][7:0] prog_row_upper_width,
  input  logic [7:0]      port_aborted,

  output logic [7:0][9:0] grant_count
);

  // registered row constants
  logic [7:0]      row_active;
  logic [7:0]      row_upper;
  logic [7:0][2:0] row_upper_port;
  logic [7:0][9:0] row_upper_base_inverted;
  logic [7:0][9:0] row_full_limit;
  logic [7:0][9:0] row_offset;
  logic [7:0][9:0] row_base;
  logic [7:0][9:0] row_end;

  // precompute from the static row fields
  for (genvar p = 0; p < 8; p++) begin : gen_row
    logic       upper_narrower;
    logic [9:0] upper_base_inverted;
    logic [9:0] limit_upper_width;
    logic [9:0] limit_width;

    // the row is granted in full once done reaches min(upper_width, width + 1),
    // and the limit holds minus (upper_base + that threshold)
    always_comb begin
      upper_narrower = prog_row_upper_width[p] <= prog_row_width[p];
      upper_base_inverted = ~prog_row_upper_base[p];
      limit_upper_width = upper_base_inverted + {2'b11, ~prog_row_upper_width[p]} + 10'd2;
      limit_width = upper_base_inverted + {2'b11, ~prog_row_width[p]} + 10'd1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_active[p] <= 1'b0;
      end else begin
        row_active[p] <= prog_row_valid[p] && !port_aborted[p];
      end
    end

    always_ff @(posedge clk) begin
      row_upper[p] <= prog_row_upper[p];
      row_upper_port[p] <= prog_row_upper_port[p];
      row_upper_base_inverted[p] <= upper_base_inverted;
      row_full_limit[p] <= upper_narrower ? limit_upper_width : limit_width;
      // base - upper_base - 1
      row_offset[p] <= prog_row_base[p] + upper_base_inverted;
      row_base[p] <= prog_row_base[p];
      row_end[p] <= prog_row_base[p] + {2'b00, prog_row_width[p]};
    end
  end

  // grant target, one cycle from progress
  for (genvar p = 0; p < 8; p++) begin : gen_grant
    logic [9:0] upper_count;
    logic       done_negative;
    logic       below_limit;
    logic [9:0] partial;
    logic       none_done;
    logic       all_done;

    // three adders side by side, all on the selected count
    always_comb begin
      upper_count = prog_count[row_upper_port[p]];
      done_negative = (upper_count + row_upper_base_inverted[p] + 10'd1) >= 10'd512;
      below_limit = (upper_count + row_full_limit[p]) >= 10'd512;
      partial = upper_count + row_offset[p];
      none_done = done_negative || ((upper_count ^ row_upper_base_inverted[p]) == 10'h3ff);
      all_done = !row_upper[p] || (!none_done && !below_limit);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_count[p] <= 10'd0;
      end else if (row_active[p]) begin
        if (all_done) begin
          grant_count[p] <= row_end[p];
        end else if (none_done) begin
          grant_count[p] <= row_base[p];
        end else begin
          grant_count[p] <= partial;
        end
      end
    end
  end

endmodule
