module wps_ctx_table_hevc (
  input  logic [1:0]  init_type,
  input  logic [4:0]  word,
  output logic [63:0] init_values,
  output logic [7:0]  present
);

  localparam int CONTEXTS = 173;

  // initValue 0 never occurs in the standard, so it marks a context that the initType leaves out
  localparam logic [7:0] NONE = 8'd0;

  // initValue per initType, ITU-T H.265 clause 9.3.2.2
  localparam logic [8*CONTEXTS-1:0] TYPE0 = {
    // sao_merge_left_flag, sao_merge_up_flag
    8'd153,
    // sao_type_idx_luma, sao_type_idx_chroma
    8'd200,
    // split_cu_flag
    8'd139, 8'd141, 8'd157,
    // cu_transquant_bypass_flag
    8'd154,
    // cu_skip_flag
    NONE, NONE, NONE,
    // pred_mode_flag
    NONE,
    // part_mode
    8'd184, NONE, NONE, NONE,
    // prev_intra_luma_pred_flag
    8'd184,
    // intra_chroma_pred_mode
    8'd63,
    // rqt_root_cbf
    NONE,
    // merge_flag
    NONE,
    // merge_idx
    NONE,
    // inter_pred_idc
    NONE, NONE, NONE, NONE, NONE,
    // ref_idx_l0, ref_idx_l1
    NONE, NONE,
    // mvp_l0_flag, mvp_l1_flag
    NONE,
    // split_transform_flag
    8'd153, 8'd138, 8'd138,
    // cbf_luma
    8'd111, 8'd141,
    // cbf_cb, cbf_cr
    8'd94, 8'd138, 8'd182, 8'd154, 8'd154,
    // abs_mvd_greater0_flag
    NONE,
    // abs_mvd_greater1_flag
    NONE,
    // cu_qp_delta_abs
    8'd154, 8'd154,
    // cu_chroma_qp_offset_flag
    8'd154,
    // cu_chroma_qp_offset_idx
    8'd154,
    // log2_res_scale_abs_plus1
    8'd154, 8'd154, 8'd154, 8'd154, 8'd154, 8'd154, 8'd154, 8'd154,
    // res_scale_sign_flag
    8'd154, 8'd154,
    // transform_skip_flag
    8'd139, 8'd139,
    // explicit_rdpcm_flag
    NONE, NONE,
    // explicit_rdpcm_dir_flag
    NONE, NONE,
    // last_sig_coeff_x_prefix
    8'd110, 8'd110, 8'd124, 8'd125, 8'd140, 8'd153, 8'd125, 8'd127, 8'd140,
    8'd109, 8'd111, 8'd143, 8'd127, 8'd111, 8'd79, 8'd108, 8'd123, 8'd63,
    // last_sig_coeff_y_prefix
    8'd110, 8'd110, 8'd124, 8'd125, 8'd140, 8'd153, 8'd125, 8'd127, 8'd140,
    8'd109, 8'd111, 8'd143, 8'd127, 8'd111, 8'd79, 8'd108, 8'd123, 8'd63,
    // coded_sub_block_flag
    8'd91, 8'd171, 8'd134, 8'd141,
    // sig_coeff_flag
    8'd111, 8'd111, 8'd125, 8'd110, 8'd110, 8'd94, 8'd124, 8'd108,
    8'd124, 8'd107, 8'd125, 8'd141, 8'd179, 8'd153, 8'd125, 8'd107,
    8'd125, 8'd141, 8'd179, 8'd153, 8'd125, 8'd107, 8'd125, 8'd141,
    8'd179, 8'd153, 8'd125, 8'd140, 8'd139, 8'd182, 8'd182, 8'd152,
    8'd136, 8'd152, 8'd136, 8'd153, 8'd136, 8'd139, 8'd111, 8'd136, 8'd139, 8'd111, 8'd141, 8'd111,
    // coeff_abs_level_greater1_flag
    8'd140, 8'd92, 8'd137, 8'd138, 8'd140, 8'd152, 8'd138, 8'd139,
    8'd153, 8'd74, 8'd149, 8'd92, 8'd139, 8'd107, 8'd122, 8'd152,
    8'd140, 8'd179, 8'd166, 8'd182, 8'd140, 8'd227, 8'd122, 8'd197,
    // coeff_abs_level_greater2_flag
    8'd138, 8'd153, 8'd136, 8'd167, 8'd152, 8'd152
  };

  localparam logic [8*CONTEXTS-1:0] TYPE1 = {
    // sao_merge_left_flag, sao_merge_up_flag
    8'd153,
    // sao_type_idx_luma, sao_type_idx_chroma
    8'd185,
    // split_cu_flag
    8'd107, 8'd139, 8'd126,
    // cu_transquant_bypass_flag
    8'd154,
    // cu_skip_flag
    8'd197, 8'd185, 8'd201,
    // pred_mode_flag
    8'd149,
    // part_mode
    8'd154, 8'd139, 8'd154, 8'd154,
    // prev_intra_luma_pred_flag
    8'd154,
    // intra_chroma_pred_mode
    8'd152,
    // rqt_root_cbf
    8'd79,
    // merge_flag
    8'd110,
    // merge_idx
    8'd122,
    // inter_pred_idc
    8'd95, 8'd79, 8'd63, 8'd31, 8'd31,
    // ref_idx_l0, ref_idx_l1
    8'd153, 8'd153,
    // mvp_l0_flag, mvp_l1_flag
    8'd168,
    // split_transform_flag
    8'd124, 8'd138, 8'd94,
    // cbf_luma
    8'd153, 8'd111,
    // cbf_cb, cbf_cr
    8'd149, 8'd107, 8'd167, 8'd154, 8'd154,
    // abs_mvd_greater0_flag
    8'd140,
    // abs_mvd_greater1_flag
    8'd198,
    // cu_qp_delta_abs
    8'd154, 8'd154,
    // cu_chroma_qp_offset_flag
    8'd154,
    // cu_chroma_qp_offset_idx
    8'd154,
    // log2_res_scale_abs_plus1
    8'd154, 8'd154, 8'd154, 8'd154, 8'd154, 8'd154, 8'd154, 8'd154,
    // res_scale_sign_flag
    8'd154, 8'd154,
    // transform_skip_flag
    8'd139, 8'd139,
    // explicit_rdpcm_flag
    8'd139, 8'd139,
    // explicit_rdpcm_dir_flag
    8'd139, 8'd139,
    // last_sig_coeff_x_prefix
    8'd125, 8'd110, 8'd94, 8'd110, 8'd95, 8'd79, 8'd125, 8'd111, 8'd110,
    8'd78, 8'd110, 8'd111, 8'd111, 8'd95, 8'd94, 8'd108, 8'd123, 8'd108,
    // last_sig_coeff_y_prefix
    8'd125, 8'd110, 8'd94, 8'd110, 8'd95, 8'd79, 8'd125, 8'd111, 8'd110,
    8'd78, 8'd110, 8'd111, 8'd111, 8'd95, 8'd94, 8'd108, 8'd123, 8'd108,
    // coded_sub_block_flag
    8'd121, 8'd140, 8'd61, 8'd154,
    // sig_coeff_flag
    8'd155, 8'd154, 8'd139, 8'd153, 8'd139, 8'd123, 8'd123, 8'd63,
    8'd153, 8'd166, 8'd183, 8'd140, 8'd136, 8'd153, 8'd154, 8'd166,
    8'd183, 8'd140, 8'd136, 8'd153, 8'd154, 8'd166, 8'd183, 8'd140,
    8'd136, 8'd153, 8'd154, 8'd170, 8'd153, 8'd123, 8'd123, 8'd107,
    8'd121, 8'd107, 8'd121, 8'd167, 8'd151, 8'd183, 8'd140, 8'd151, 8'd183, 8'd140, 8'd140, 8'd140,
    // coeff_abs_level_greater1_flag
    8'd154, 8'd196, 8'd196, 8'd167, 8'd154, 8'd152, 8'd167, 8'd182,
    8'd182, 8'd134, 8'd149, 8'd136, 8'd153, 8'd121, 8'd136, 8'd137,
    8'd169, 8'd194, 8'd166, 8'd167, 8'd154, 8'd167, 8'd137, 8'd182,
    // coeff_abs_level_greater2_flag
    8'd107, 8'd167, 8'd91, 8'd122, 8'd107, 8'd167
  };

  localparam logic [8*CONTEXTS-1:0] TYPE2 = {
    // sao_merge_left_flag, sao_merge_up_flag
    8'd153,
    // sao_type_idx_luma, sao_type_idx_chroma
    8'd160,
    // split_cu_flag
    8'd107, 8'd139, 8'd126,
    // cu_transquant_bypass_flag
    8'd154,
    // cu_skip_flag
    8'd197, 8'd185, 8'd201,
    // pred_mode_flag
    8'd134,
    // part_mode
    8'd154, 8'd139, 8'd154, 8'd154,
    // prev_intra_luma_pred_flag
    8'd183,
    // intra_chroma_pred_mode
    8'd152,
    // rqt_root_cbf
    8'd79,
    // merge_flag
    8'd154,
    // merge_idx
    8'd137,
    // inter_pred_idc
    8'd95, 8'd79, 8'd63, 8'd31, 8'd31,
    // ref_idx_l0, ref_idx_l1
    8'd153, 8'd153,
    // mvp_l0_flag, mvp_l1_flag
    8'd168,
    // split_transform_flag
    8'd224, 8'd167, 8'd122,
    // cbf_luma
    8'd153, 8'd111,
    // cbf_cb, cbf_cr
    8'd149, 8'd92, 8'd167, 8'd154, 8'd154,
    // abs_mvd_greater0_flag
    8'd169,
    // abs_mvd_greater1_flag
    8'd198,
    // cu_qp_delta_abs
    8'd154, 8'd154,
    // cu_chroma_qp_offset_flag
    8'd154,
    // cu_chroma_qp_offset_idx
    8'd154,
    // log2_res_scale_abs_plus1
    8'd154, 8'd154, 8'd154, 8'd154, 8'd154, 8'd154, 8'd154, 8'd154,
    // res_scale_sign_flag
    8'd154, 8'd154,
    // transform_skip_flag
    8'd139, 8'd139,
    // explicit_rdpcm_flag
    8'd139, 8'd139,
    // explicit_rdpcm_dir_flag
    8'd139, 8'd139,
    // last_sig_coeff_x_prefix
    8'd125, 8'd110, 8'd124, 8'd110, 8'd95, 8'd94, 8'd125, 8'd111, 8'd111,
    8'd79, 8'd125, 8'd126, 8'd111, 8'd111, 8'd79, 8'd108, 8'd123, 8'd93,
    // last_sig_coeff_y_prefix
    8'd125, 8'd110, 8'd124, 8'd110, 8'd95, 8'd94, 8'd125, 8'd111, 8'd111,
    8'd79, 8'd125, 8'd126, 8'd111, 8'd111, 8'd79, 8'd108, 8'd123, 8'd93,
    // coded_sub_block_flag
    8'd121, 8'd140, 8'd61, 8'd154,
    // sig_coeff_flag
    8'd170, 8'd154, 8'd139, 8'd153, 8'd139, 8'd123, 8'd123, 8'd63,
    8'd124, 8'd166, 8'd183, 8'd140, 8'd136, 8'd153, 8'd154, 8'd166,
    8'd183, 8'd140, 8'd136, 8'd153, 8'd154, 8'd166, 8'd183, 8'd140,
    8'd136, 8'd153, 8'd154, 8'd170, 8'd153, 8'd138, 8'd138, 8'd122,
    8'd121, 8'd122, 8'd121, 8'd167, 8'd151, 8'd183, 8'd140, 8'd151, 8'd183, 8'd140, 8'd140, 8'd140,
    // coeff_abs_level_greater1_flag
    8'd154, 8'd196, 8'd167, 8'd167, 8'd154, 8'd152, 8'd167, 8'd182,
    8'd182, 8'd134, 8'd149, 8'd136, 8'd153, 8'd121, 8'd136, 8'd122,
    8'd169, 8'd208, 8'd166, 8'd167, 8'd154, 8'd152, 8'd167, 8'd182,
    // coeff_abs_level_greater2_flag
    8'd107, 8'd167, 8'd91, 8'd107, 8'd107, 8'd167
  };

  // one word of the initType's column
  logic [8*CONTEXTS-1:0] column;
  logic [2047:0]         padded;
  logic [63:0]           row;

  always_comb begin
    case (init_type)
      2'd0: column = TYPE0;
      2'd1: column = TYPE1;
      default: column = TYPE2;
    endcase

    // the first context is the most significant byte
    padded = {column, {(256 - CONTEXTS){NONE}}};
    row = padded[64 * (31 - int'(word)) +: 64];

    for (int lane = 0; lane < 8; lane++) begin
      init_values[8*lane +: 8] = row[8 * (7 - lane) +: 8];
      present[lane] = row[8 * (7 - lane) +: 8] != NONE;
    end
  end

endmodule
