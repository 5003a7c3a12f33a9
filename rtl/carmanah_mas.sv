// Motion-adaptive interlaced source sampler: one component stream of a DVE channel.
module carmanah_mas #(
  parameter int HTAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [127:0] fill_tdata,
  input  logic         fill_tlast,

  output logic         crd_valid,
  output logic [7:0]   crd_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic fclk_int;
  logic comp_rst_c_n;
  logic comp_rst_f_async_n;
  logic comp_rst_f_n;
  logic comp_rst_back_c_n;
  logic fab_rst_f_n;
  logic fab_rst_c_async_n;
  logic fab_rst_c_n;
  logic fab_rst_back_f_n;
  logic comp_rst_c;
  logic comp_rst_f;
  logic comp_rst_back_c;
  logic fab_rst_f;
  logic fab_rst_c;
  logic fab_rst_back_f;

  cm_clock_mux u_fclk_mux (
    .clk_func    (fclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (fclk_int)
  );

  cm_reset_sync u_comp_rst_c (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (comp_rst_c_n)
  );

  cm_reset_sync u_comp_rst_f (
    .clk       (fclk_int),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (comp_rst_f_async_n)
  );

  cm_reset_sync u_fab_rst_f (
    .clk       (fclk_int),
    .rst_in_n  (frst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_f_n)
  );

  cm_reset_sync u_fab_rst_c (
    .clk       (clk),
    .rst_in_n  (frst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_c_async_n)
  );

  // A reset reaches the other clock domain through two plain flops, so that
  // it asserts there on a clock edge and never inside a cycle of logic that
  // keeps running.
  cm_sync u_comp_rst_f_sync (
    .clk      (fclk_int),
    .async_in (comp_rst_f_async_n),
    .sync_out (comp_rst_f_n)
  );

  cm_sync u_fab_rst_c_sync (
    .clk      (clk),
    .async_in (fab_rst_c_async_n),
    .sync_out (fab_rst_c_n)
  );

  // Each domain also sees its own reset come back from the other one. A FIFO
  // clears its write pointer on that returned reset, when the reading side
  // is already in reset and cannot take the cleared pointer for new words.
  cm_sync u_comp_rst_back (
    .clk      (clk),
    .async_in (comp_rst_f_n),
    .sync_out (comp_rst_back_c_n)
  );

  cm_sync u_fab_rst_back (
    .clk      (fclk_int),
    .async_in (fab_rst_c_n),
    .sync_out (fab_rst_back_f_n)
  );

  assign comp_rst_c = ~comp_rst_c_n;
  assign comp_rst_f = ~comp_rst_f_n;
  assign comp_rst_back_c = ~comp_rst_back_c_n;
  assign fab_rst_f = ~fab_rst_f_n;
  assign fab_rst_c = ~fab_rst_c_n;
  assign fab_rst_back_f = ~fab_rst_back_f_n;

  // FRONT END
  logic        cmd_ready_q;
  logic        cd_render_valid;
  logic [4:0]  cd_render_wm1;
  logic [4:0]  cd_render_hm1;
  logic        ag_take;
  logic        ag_busy;
  logic        ag_drained;
  logic [31:0] cfg_origin_x;
  logic [31:0] cfg_origin_y;
  logic [31:0] cfg_step_x_pixel;
  logic [31:0] cfg_step_y_pixel;
  logic [31:0] cfg_step_x_line;
  logic [31:0] cfg_step_y_line;
  logic [10:0] cfg_width_m1;
  logic [10:0] cfg_height_m1;
  logic        cfg_field;
  logic [12:0] cfg_threshold;
  logic [3:0]  cfg_shift;
  logic        coef_write;
  logic        coef_axis;
  logic [4:0]  coef_phase;
  logic [39:0] coef_taps;
  logic        oq_push;
  logic        oq_pop;
  logic        tc_stall;
  logic        ag_valid;
  logic [31:0] ag_x;
  logic [31:0] ag_y;
  logic        ag_row_start;
  logic        ag_last;

  logic                ad_valid;
  logic                ad_row_start;
  logic                ad_last;
  logic                ad_outside;
  logic [4:0]          ad_px;
  logic [4:0]          ad_py;
  logic [7*HTAPS-1:0]  ad_col_tx;
  logic [2*HTAPS-1:0]  ad_col_word;
  logic [3*HTAPS-1:0]  ad_col_offset;
  logic [20:0]         ad_nline_ty;
  logic [8:0]          ad_nline_l;
  logic [13:0]         ad_mline_ty;
  logic [5:0]          ad_mline_l;
  logic [3:0]          ad_row_present;
  logic [7:0]          ad_row_na;
  logic [7:0]          ad_row_nb;
  logic [3:0]          ad_row_t;

  cm_cmd u_cmd (
    .clk              (clk),
    .rst              (comp_rst_c),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready_q),
    .cmd_data         (cmd_data),
    .cd_render_valid  (cd_render_valid),
    .cd_render_wm1    (cd_render_wm1),
    .cd_render_hm1    (cd_render_hm1),
    .ag_take          (ag_take),
    .ag_busy          (ag_busy),
    .ag_drained       (ag_drained),
    .cfg_origin_x     (cfg_origin_x),
    .cfg_origin_y     (cfg_origin_y),
    .cfg_step_x_pixel (cfg_step_x_pixel),
    .cfg_step_y_pixel (cfg_step_y_pixel),
    .cfg_step_x_line  (cfg_step_x_line),
    .cfg_step_y_line  (cfg_step_y_line),
    .cfg_width_m1     (cfg_width_m1),
    .cfg_height_m1    (cfg_height_m1),
    .cfg_field        (cfg_field),
    .cfg_threshold    (cfg_threshold),
    .cfg_shift        (cfg_shift),
    .coef_write       (coef_write),
    .coef_axis        (coef_axis),
    .coef_phase       (coef_phase),
    .coef_taps        (coef_taps)
  );

  cm_agen u_agen (
    .clk              (clk),
    .rst              (comp_rst_c),
    .tc_stall         (tc_stall),
    .oq_push          (oq_push),
    .oq_pop           (oq_pop),
    .cd_render_valid  (cd_render_valid),
    .cd_render_wm1    (cd_render_wm1),
    .cd_render_hm1    (cd_render_hm1),
    .ag_take          (ag_take),
    .ag_busy          (ag_busy),
    .ag_drained       (ag_drained),
    .cfg_origin_x     (cfg_origin_x),
    .cfg_origin_y     (cfg_origin_y),
    .cfg_step_x_pixel (cfg_step_x_pixel),
    .cfg_step_y_pixel (cfg_step_y_pixel),
    .cfg_step_x_line  (cfg_step_x_line),
    .cfg_step_y_line  (cfg_step_y_line),
    .ag_valid         (ag_valid),
    .ag_x             (ag_x),
    .ag_y             (ag_y),
    .ag_row_start     (ag_row_start),
    .ag_last          (ag_last)
  );

  cm_coord #(
    .HTAPS (HTAPS)
  ) u_coord (
    .clk            (clk),
    .rst            (comp_rst_c),
    .tc_stall       (tc_stall),
    .ag_valid       (ag_valid),
    .ag_x           (ag_x),
    .ag_y           (ag_y),
    .ag_row_start   (ag_row_start),
    .ag_last        (ag_last),
    .cfg_width_m1   (cfg_width_m1),
    .cfg_height_m1  (cfg_height_m1),
    .cfg_field      (cfg_field),
    .ad_valid       (ad_valid),
    .ad_row_start   (ad_row_start),
    .ad_last        (ad_last),
    .ad_outside     (ad_outside),
    .ad_px          (ad_px),
    .ad_py          (ad_py),
    .ad_col_tx      (ad_col_tx),
    .ad_col_word    (ad_col_word),
    .ad_col_offset  (ad_col_offset),
    .ad_nline_ty    (ad_nline_ty),
    .ad_nline_l     (ad_nline_l),
    .ad_mline_ty    (ad_mline_ty),
    .ad_mline_l     (ad_mline_l),
    .ad_row_present (ad_row_present),
    .ad_row_na      (ad_row_na),
    .ad_row_nb      (ad_row_nb),
    .ad_row_t       (ad_row_t)
  );

  // TILE SYSTEM
  logic [13:0]         tc_tile_tx;
  logic [13:0]         tc_tile_ty;
  logic [63:0]         tile_hit;
  logic                retire;
  logic [15:0]         slot_valid;
  logic                fill_done;
  logic [3:0]          fill_done_slot;
  logic [6:0]          fill_done_tx;
  logic [6:0]          fill_done_ty;
  logic [7:0]          fill_done_retire;
  logic                fill_abort;
  logic [3:0]          fill_abort_slot;
  logic                credit_valid;
  logic [3:0]          credit_slot;
  logic                credit_ready;
  logic                epoch;
  logic                restart_credit;
  logic                restart_allowed;
  logic                fill_valid;
  logic [2:0]          fill_bank;
  logic [7:0]          fill_address;
  logic [63:0]         fill_data;
  logic                fill_urgent;
  logic                fill_grant;
  logic                fill_tready_q;
  logic                crd_valid_q;
  logic [479:0]        br_read_data;
  logic [7:0]          br_window_write;
  logic [7:0]          br_window_entry;
  logic                br_valid;
  logic [6*HTAPS-1:0]  br_tap_entry;
  logic [6*HTAPS-1:0]  br_tap_bypass;
  logic [6*HTAPS-1:0]  br_tap_pick;
  logic [5:0]          br_nline_bank;
  logic [1:0]          br_mline_bank;
  logic [3:0]          br_row_present;
  logic [7:0]          br_row_na;
  logic [7:0]          br_row_nb;
  logic [3:0]          br_row_t;
  logic [4:0]          br_px;
  logic [4:0]          br_py;
  logic                br_last;
  logic                br_outside;
  logic                os_valid;
  logic [30*HTAPS-1:0] os_nline;
  logic [20*HTAPS-1:0] os_mline;
  logic [20*HTAPS-1:0] os_qline;
  logic [3:0]          os_row_present;
  logic [7:0]          os_row_na;
  logic [7:0]          os_row_nb;
  logic [3:0]          os_row_t;
  logic [4:0]          os_px;
  logic [4:0]          os_py;
  logic                os_last;
  logic                os_outside;

  cm_tiledir u_tiledir (
    .clk              (clk),
    .comp_rst_c       (comp_rst_c),
    .fab_rst_c        (fab_rst_c),
    .tc_tile_tx       (tc_tile_tx),
    .tc_tile_ty       (tc_tile_ty),
    .tile_hit         (tile_hit),
    .retire           (retire),
    .fill_done        (fill_done),
    .fill_done_slot   (fill_done_slot),
    .fill_done_tx     (fill_done_tx),
    .fill_done_ty     (fill_done_ty),
    .fill_done_retire (fill_done_retire),
    .fill_abort       (fill_abort),
    .fill_abort_slot  (fill_abort_slot),
    .slot_valid       (slot_valid),
    .credit_valid     (credit_valid),
    .credit_slot      (credit_slot),
    .credit_ready     (credit_ready)
  );

  cm_banksched #(
    .HTAPS (HTAPS)
  ) u_banksched (
    .clk             (clk),
    .test_mode       (test_mode),
    .comp_rst_c      (comp_rst_c),
    .fab_rst_c       (fab_rst_c),
    .ad_valid        (ad_valid),
    .ad_row_start    (ad_row_start),
    .ad_last         (ad_last),
    .ad_outside      (ad_outside),
    .ad_px           (ad_px),
    .ad_py           (ad_py),
    .ad_col_tx       (ad_col_tx),
    .ad_col_word     (ad_col_word),
    .ad_col_offset   (ad_col_offset),
    .ad_nline_ty     (ad_nline_ty),
    .ad_nline_l      (ad_nline_l),
    .ad_mline_ty     (ad_mline_ty),
    .ad_mline_l      (ad_mline_l),
    .ad_row_present  (ad_row_present),
    .ad_row_na       (ad_row_na),
    .ad_row_nb       (ad_row_nb),
    .ad_row_t        (ad_row_t),
    .tc_stall        (tc_stall),
    .tc_tile_tx      (tc_tile_tx),
    .tc_tile_ty      (tc_tile_ty),
    .tile_hit        (tile_hit),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_address    (fill_address),
    .fill_data       (fill_data),
    .fill_urgent     (fill_urgent),
    .fill_grant      (fill_grant),
    .retire          (retire),
    .br_read_data    (br_read_data),
    .br_window_write (br_window_write),
    .br_window_entry (br_window_entry),
    .br_valid        (br_valid),
    .br_tap_entry    (br_tap_entry),
    .br_tap_bypass   (br_tap_bypass),
    .br_tap_pick     (br_tap_pick),
    .br_nline_bank   (br_nline_bank),
    .br_mline_bank   (br_mline_bank),
    .br_row_present  (br_row_present),
    .br_row_na       (br_row_na),
    .br_row_nb       (br_row_nb),
    .br_row_t        (br_row_t),
    .br_px           (br_px),
    .br_py           (br_py),
    .br_last         (br_last),
    .br_outside      (br_outside)
  );

  cm_operand #(
    .HTAPS (HTAPS)
  ) u_operand (
    .clk             (clk),
    .comp_rst_c      (comp_rst_c),
    .br_read_data    (br_read_data),
    .br_window_write (br_window_write),
    .br_window_entry (br_window_entry),
    .br_valid        (br_valid),
    .br_tap_entry    (br_tap_entry),
    .br_tap_bypass   (br_tap_bypass),
    .br_tap_pick     (br_tap_pick),
    .br_nline_bank   (br_nline_bank),
    .br_mline_bank   (br_mline_bank),
    .br_row_present  (br_row_present),
    .br_row_na       (br_row_na),
    .br_row_nb       (br_row_nb),
    .br_row_t        (br_row_t),
    .br_px           (br_px),
    .br_py           (br_py),
    .br_last         (br_last),
    .br_outside      (br_outside),
    .os_valid        (os_valid),
    .os_nline        (os_nline),
    .os_mline        (os_mline),
    .os_qline        (os_qline),
    .os_row_present  (os_row_present),
    .os_row_na       (os_row_na),
    .os_row_nb       (os_row_nb),
    .os_row_t        (os_row_t),
    .os_px           (os_px),
    .os_py           (os_py),
    .os_last         (os_last),
    .os_outside      (os_outside)
  );

  cm_fill u_fill (
    .clk              (clk),
    .fclk_int         (fclk_int),
    .comp_rst_c       (comp_rst_c),
    .fab_rst_c        (fab_rst_c),
    .comp_rst_f       (comp_rst_f),
    .fab_rst_f        (fab_rst_f),
    .fab_rst_back_f   (fab_rst_back_f),
    .fill_tvalid      (fill_tvalid),
    .fill_tready      (fill_tready_q),
    .fill_tdata       (fill_tdata),
    .fill_tlast       (fill_tlast),
    .epoch            (epoch),
    .restart_credit   (restart_credit),
    .restart_allowed  (restart_allowed),
    .slot_valid       (slot_valid),
    .fill_done        (fill_done),
    .fill_done_slot   (fill_done_slot),
    .fill_done_tx     (fill_done_tx),
    .fill_done_ty     (fill_done_ty),
    .fill_done_retire (fill_done_retire),
    .fill_abort       (fill_abort),
    .fill_abort_slot  (fill_abort_slot),
    .fill_valid       (fill_valid),
    .fill_bank        (fill_bank),
    .fill_address     (fill_address),
    .fill_data        (fill_data),
    .fill_urgent      (fill_urgent),
    .fill_grant       (fill_grant)
  );

  cm_credit u_credit (
    .clk             (clk),
    .fclk_int        (fclk_int),
    .fab_rst_c       (fab_rst_c),
    .comp_rst_f      (comp_rst_f),
    .fab_rst_f       (fab_rst_f),
    .comp_rst_back_c (comp_rst_back_c),
    .fab_rst_back_f  (fab_rst_back_f),
    .credit_valid    (credit_valid),
    .credit_slot     (credit_slot),
    .credit_ready    (credit_ready),
    .restart_allowed (restart_allowed),
    .epoch           (epoch),
    .restart_credit  (restart_credit),
    .crd_valid       (crd_valid_q),
    .crd_data        (crd_data)
  );

  // FILTER DATAPATH
  logic [4:0]          md2_k;
  logic                md2_valid;
  logic [4:0]          md2_py;
  logic                mb_valid;
  logic [40*HTAPS-1:0] mb_rows;
  logic [4:0]          mb_px;
  logic                mb_last;
  logic                mb_outside;
  logic [3:0]          mb_k;
  logic [59:0]         mb_vert_digits;
  logic                v1_valid;
  logic [4:0]          v1_px;
  logic                v2_valid;
  logic [10*HTAPS-1:0] v2_cols;
  logic [15*HTAPS-1:0] v2_horz_digits;
  logic                v2_last;
  logic                v2_outside;
  logic [3:0]          v2_k;
  logic                h2_valid;
  logic [15:0]         h2_data;
  logic                out_valid_q;

  cm_motion #(
    .HTAPS (HTAPS)
  ) u_motion (
    .clk           (clk),
    .rst           (comp_rst_c),
    .os_valid      (os_valid),
    .os_mline      (os_mline),
    .os_qline      (os_qline),
    .cfg_threshold (cfg_threshold),
    .cfg_shift     (cfg_shift),
    .md2_k         (md2_k)
  );

  cm_vtblend #(
    .HTAPS (HTAPS)
  ) u_vtblend (
    .clk            (clk),
    .rst            (comp_rst_c),
    .os_valid       (os_valid),
    .os_nline       (os_nline),
    .os_mline       (os_mline),
    .os_qline       (os_qline),
    .os_row_present (os_row_present),
    .os_row_na      (os_row_na),
    .os_row_nb      (os_row_nb),
    .os_row_t       (os_row_t),
    .os_px          (os_px),
    .os_py          (os_py),
    .os_last        (os_last),
    .os_outside     (os_outside),
    .md2_k          (md2_k),
    .md2_valid      (md2_valid),
    .md2_py         (md2_py),
    .mb_valid       (mb_valid),
    .mb_rows        (mb_rows),
    .mb_px          (mb_px),
    .mb_last        (mb_last),
    .mb_outside     (mb_outside),
    .mb_k           (mb_k)
  );

  cm_coeff #(
    .HTAPS (HTAPS)
  ) u_coeff (
    .clk            (clk),
    .rst            (comp_rst_c),
    .coef_write     (coef_write),
    .coef_axis      (coef_axis),
    .coef_phase     (coef_phase),
    .coef_taps      (coef_taps),
    .vert_lookup    (md2_valid),
    .vert_phase     (md2_py),
    .mb_vert_digits (mb_vert_digits),
    .horz_lookup    (v1_valid),
    .horz_phase     (v1_px),
    .v2_horz_digits (v2_horz_digits)
  );

  cm_vfilter #(
    .HTAPS (HTAPS)
  ) u_vfilter (
    .clk            (clk),
    .rst            (comp_rst_c),
    .mb_valid       (mb_valid),
    .mb_rows        (mb_rows),
    .mb_vert_digits (mb_vert_digits),
    .mb_px          (mb_px),
    .mb_last        (mb_last),
    .mb_outside     (mb_outside),
    .mb_k           (mb_k),
    .v1_valid       (v1_valid),
    .v1_px          (v1_px),
    .v2_valid       (v2_valid),
    .v2_cols        (v2_cols),
    .v2_last        (v2_last),
    .v2_outside     (v2_outside),
    .v2_k           (v2_k)
  );

  cm_hfilter #(
    .HTAPS (HTAPS)
  ) u_hfilter (
    .clk            (clk),
    .rst            (comp_rst_c),
    .v2_valid       (v2_valid),
    .v2_cols        (v2_cols),
    .v2_horz_digits (v2_horz_digits),
    .v2_last        (v2_last),
    .v2_outside     (v2_outside),
    .v2_k           (v2_k),
    .h2_valid       (h2_valid),
    .h2_data        (h2_data)
  );

  cm_outq u_outq (
    .clk       (clk),
    .rst       (comp_rst_c),
    .h2_valid  (h2_valid),
    .h2_data   (h2_data),
    .out_valid (out_valid_q),
    .out_ready (out_ready),
    .out_data  (out_data),
    .oq_push   (oq_push),
    .oq_pop    (oq_pop)
  );

  // PORT QUALIFICATION
  // No port accepts or offers a transfer while the logic behind it is in reset.
  assign cmd_ready = cmd_ready_q & comp_rst_c_n;
  assign out_valid = out_valid_q & comp_rst_c_n;
  assign fill_tready = fill_tready_q & fab_rst_f_n & comp_rst_f_n;
  assign crd_valid = crd_valid_q & fab_rst_f_n & comp_rst_f_n;

  // Chains are stitched in the layout.
  assign scan_out = '0;

endmodule
