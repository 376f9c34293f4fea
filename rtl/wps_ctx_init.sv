module wps_ctx_init (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        vvc,
  input  logic [1:0]  init_type,
  input  logic [5:0]  slice_qp,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        done
);

  logic       busy;
  logic       preparing;
  logic       active;
  logic [5:0] word;
  logic       last_word;
  logic       codec_vvc;
  logic [1:0] table_type;
  logic [5:0] qp;

  logic signed [12:0] step_one;
  logic signed [12:0] step_three;
  logic signed [12:0] low_sum [4];

  logic [63:0] hevc_values;
  logic [7:0]  hevc_present;
  logic [63:0] vvc_values;
  logic [7:0]  vvc_present;

  logic        table_valid;
  logic        table_last;
  logic [63:0] table_values;
  logic [7:0]  table_present;

  logic               sum_valid;
  logic               sum_last;
  logic signed [12:0] lane_sum [8];
  logic signed [12:0] sum [8];
  logic [7:0]         sum_present;

  logic [7:0] state [8];

  // payload settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      preparing <= 1'b0;
      codec_vvc <= 1'b0;
      table_type <= 2'd0;
    end else begin
      preparing <= start && !busy;
      if (start && !busy) begin
        busy <= 1'b1;
        codec_vvc <= vvc;
        table_type <= init_type;
      end else if (sum_last) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      if (!vvc && slice_qp > 6'd51)
        qp <= 6'd51;
      else
        qp <= slice_qp;
    end
  end

  // step and low sums
  // preCtxState is (s * step + 128 * o - bias) >> 4 in HEVC (step = 5 * qp, bias = 45 * qp + 256) and
  // (s * step + 36 * o - bias) >> 1 in VVC (step = qp - 16, bias = 4 * step - 2). Each lane adds a multiple
  // of step for the high bits of slopeIdx s to the low sum for its low bits, so no lane has a multiplier.
  // The low sums are ready two cycles after start, which is why the table read waits one cycle.
  always_ff @(posedge clk) begin
    if (codec_vvc) begin
      step_one <= 13'($signed({1'b0, qp}) - 13'sd16);
      step_three <= 13'($signed({1'b0, qp}) * 13'sd3 - 13'sd48);
      low_sum[0] <= 13'(13'sd66 - $signed({1'b0, qp}) * 13'sd4);
    end else begin
      step_one <= 13'($signed({1'b0, qp}) * 13'sd5);
      step_three <= 13'($signed({1'b0, qp}) * 13'sd15);
      low_sum[0] <= 13'(-13'sd256 - $signed({1'b0, qp}) * 13'sd45);
    end

    low_sum[1] <= low_sum[0] + step_one;
    low_sum[2] <= low_sum[0] + (step_one <<< 1);
    low_sum[3] <= low_sum[0] + step_three;
  end

  // word counter
  assign last_word = codec_vvc ? (word == 6'd63) : (word == 6'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= 6'd0;
    end else if (preparing) begin
      active <= 1'b1;
      word <= 6'd0;
    end else if (active) begin
      active <= !last_word;
      word <= word + 6'd1;
    end
  end

  // table read
  wps_ctx_table_hevc u_table_hevc (
    .init_type   (table_type),
    .word        (word[4:0]),
    .init_values (hevc_values),
    .present     (hevc_present)
  );

  wps_ctx_table_vvc u_table_vvc (
    .init_type   (table_type),
    .word        (word),
    .init_values (vvc_values),
    .present     (vvc_present)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_last <= 1'b0;
    end else begin
      table_valid <= active;
      table_last <= active && last_word;
    end
  end

  // VVC slopeIdx and offsetIdx move to the HEVC bit positions
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (codec_vvc)
        table_values[8*lane +: 8] <= {1'b0, vvc_values[8*lane+3 +: 3], 1'b0, vvc_values[8*lane +: 3]};
      else
        table_values[8*lane +: 8] <= hevc_values[8*lane +: 8];
    end
    table_present <= codec_vvc ? vvc_present : hevc_present;
  end

  // lane sums
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [1:0]         slope_high;
      logic [1:0]         slope_low;
      logic [3:0]         offset_index;
      logic signed [12:0] high;
      logic signed [12:0] offset;

      slope_high = table_values[8*lane+6 +: 2];
      slope_low = table_values[8*lane+4 +: 2];
      offset_index = table_values[8*lane +: 4];

      case (slope_high)
        2'd0: high = 13'sd0;
        2'd1: high = step_one <<< 2;
        2'd2: high = step_one <<< 3;
        default: high = step_three <<< 2;
      endcase

      if (codec_vvc)
        offset = 13'({offset_index[2:0], offset_index[2:0], 2'b00});
      else
        offset = 13'({offset_index, 7'b0000000});

      lane_sum[lane] = high + low_sum[slope_low] + offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= table_valid;
      sum_last <= table_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      sum[lane] <= lane_sum[lane];
    sum_present <= table_present;
  end

  // shift, clip and map
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic signed [11:0] shifted;
      logic [6:0]         upper;
      logic [6:0]         clipped;

      shifted = codec_vvc ? 12'(sum[lane] >>> 1) : 12'(sum[lane] >>> 4);
      upper = codec_vvc ? 7'd127 : 7'd126;
      if (shifted < 12'sd1)
        clipped = 7'd1;
      else if (shifted > $signed({5'b00000, upper}))
        clipped = upper;
      else
        clipped = shifted[6:0];

      // HEVC byte is valMps and pStateIdx, and 63 - preCtxState is the complement of its low six bits
      if (!sum_present[lane])
        state[lane] = 8'd0;
      else if (codec_vvc)
        state[lane] = {1'b0, clipped};
      else
        state[lane] = {1'b0, clipped[6], clipped[6] ? clipped[5:0] : ~clipped[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      word_valid <= sum_valid;
      done <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      word_data[8*lane +: 8] <= state[lane];
  end

endmodule
