// Madrid-SBF top level
module madrid_sbf #(
  parameter int LAG_COUNT = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_sof,
  input  logic        in_sob,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_sof,
  output logic        out_eof,
  input  logic        reg_clk,
  // reg_rst_n is also data, into the core-side two-flop copy of the register port reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  // The scan chains are stitched in the layout, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic reg_reset_n;
  logic core_in_reset_n;

  // writer to store
  logic        wr_en;
  logic [2:0]  wr_macro;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        pr_en;
  logic [2:0]  pr_macro;
  logic [8:0]  pr_addr;

  // writer to estimator, solver and register file
  logic        est_valid;
  logic [1:0]  est_pair;
  logic [5:0]  est_index;
  logic        est_upper;
  logic        est_bank;
  logic [1:0]  est_tag;
  logic [15:0] est_threshold;
  logic [31:0] est_data;
  logic        drop_valid;
  logic        drop_bank;
  logic [1:0]  drop_tag;
  logic        frame_start;
  logic        frame_start_bank;
  logic [1:0]  frame_start_tag;
  logic        frame_done;
  logic        frame_done_bank;
  logic [1:0]  frame_done_tag;
  logic        marks_error;

  // store to estimator and output
  logic [31:0] partner_data;
  logic [31:0] drain_data;

  // output sequencer
  logic [1:0]  bank_busy;
  logic        dr_en;
  logic [2:0]  dr_macro;
  logic [8:0]  dr_addr;
  logic        flag_out_sat;

  // estimator snapshots
  logic        [2:0]       snap_valid;
  logic        [1:0]       snap_select;
  logic        [2:0]       snap_take;
  logic                    snap_bank;
  logic        [1:0]       snap_tag;
  logic signed [39:0]      snap_x_re;
  logic signed [39:0]      snap_x_im;
  logic        [6:0]       snap_nx;
  logic        [39:0]      snap_w;
  logic        [47:0]      snap_wj;
  logic        [23:0]      snap_ma;
  logic        [23:0]      snap_mb;
  logic        [2:0][39:0] snap_lag_re;
  logic        [2:0][39:0] snap_lag_im;
  logic        [2:0][6:0]  snap_lag_n;

  // solver corrections, readback and flags
  logic [1:0][3:0][15:0] corr_phase;
  logic [1:0][3:0][23:0] corr_slope;
  logic [1:0][3:0][15:0] corr_gain;
  logic [1:0][3:0]       corr_final;
  logic                  rb_copy;
  logic [2:0][15:0]      rb_phase;
  logic [2:0][15:0]      rb_slope;
  logic [2:0][15:0]      rb_gain;
  logic                  flag_empty_cross;
  logic                  flag_empty_lag;
  logic                  flag_gain_guard;
  logic                  flag_gain_sat;

  // corrections as the output sequencer takes them
  logic [15:0] drain_phase [2][4];
  logic [23:0] drain_slope [2][4];
  logic [15:0] drain_gain [2][4];
  logic        drain_final [2][4];

  // register port crossing
  logic        req_level;
  logic        resp_level;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic [15:0] core_rdata;
  logic [7:0]  hop_order;
  logic [15:0] threshold;

  // synchronize both resets, with a reg_clk copy of the core reset
  sbf_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  sbf_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (reg_reset_n)
  );

  sbf_reset_sync u_core_reset_copy (
    .clk         (reg_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_in_reset_n)
  );

  // check the marks and write the banks
  sbf_writer u_writer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_i             (in_i),
    .in_q             (in_q),
    .in_sof           (in_sof),
    .in_sob           (in_sob),
    .hop_order        (hop_order),
    .threshold        (threshold),
    .bank_busy        (bank_busy),
    .in_ready         (in_ready),
    .wr_en            (wr_en),
    .wr_macro         (wr_macro),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .pr_en            (pr_en),
    .pr_macro         (pr_macro),
    .pr_addr          (pr_addr),
    .est_valid        (est_valid),
    .est_pair         (est_pair),
    .est_index        (est_index),
    .est_upper        (est_upper),
    .est_bank         (est_bank),
    .est_tag          (est_tag),
    .est_threshold    (est_threshold),
    .est_data         (est_data),
    .drop_valid       (drop_valid),
    .drop_bank        (drop_bank),
    .drop_tag         (drop_tag),
    .frame_start      (frame_start),
    .frame_start_bank (frame_start_bank),
    .frame_start_tag  (frame_start_tag),
    .frame_done       (frame_done),
    .frame_done_bank  (frame_done_bank),
    .frame_done_tag   (frame_done_tag),
    .marks_error      (marks_error)
  );

  // store the sub-bands
  sbf_store u_store (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .wr_en        (wr_en),
    .wr_macro     (wr_macro),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .pr_en        (pr_en),
    .pr_macro     (pr_macro),
    .pr_addr      (pr_addr),
    .dr_en        (dr_en),
    .dr_macro     (dr_macro),
    .dr_addr      (dr_addr),
    .partner_data (partner_data),
    .drain_data   (drain_data)
  );

  // sum the overlaps
  sbf_estimator #(
    .LAG_COUNT (LAG_COUNT)
  ) u_estimator (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .est_valid     (est_valid),
    .est_pair      (est_pair),
    .est_index     (est_index),
    .est_upper     (est_upper),
    .est_bank      (est_bank),
    .est_tag       (est_tag),
    .est_threshold (est_threshold),
    .est_data      (est_data),
    .drop_valid    (drop_valid),
    .drop_bank     (drop_bank),
    .drop_tag      (drop_tag),
    .partner_data  (partner_data),
    .snap_take     (snap_take),
    .snap_select   (snap_select),
    .snap_valid    (snap_valid),
    .snap_bank     (snap_bank),
    .snap_tag      (snap_tag),
    .snap_x_re     (snap_x_re),
    .snap_x_im     (snap_x_im),
    .snap_nx       (snap_nx),
    .snap_w        (snap_w),
    .snap_wj       (snap_wj),
    .snap_ma       (snap_ma),
    .snap_mb       (snap_mb),
    .snap_lag_re   (snap_lag_re),
    .snap_lag_im   (snap_lag_im),
    .snap_lag_n    (snap_lag_n)
  );

  // solve the pairs and chain the corrections
  sbf_solver #(
    .LAG_COUNT (LAG_COUNT)
  ) u_solver (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .snap_valid       (snap_valid),
    .snap_bank        (snap_bank),
    .snap_tag         (snap_tag),
    .snap_x_re        (snap_x_re),
    .snap_x_im        (snap_x_im),
    .snap_nx          (snap_nx),
    .snap_w           (snap_w),
    .snap_wj          (snap_wj),
    .snap_ma          (snap_ma),
    .snap_mb          (snap_mb),
    .snap_lag_re      (snap_lag_re),
    .snap_lag_im      (snap_lag_im),
    .snap_lag_n       (snap_lag_n),
    .snap_select      (snap_select),
    .snap_take        (snap_take),
    .drop_valid       (drop_valid),
    .drop_bank        (drop_bank),
    .drop_tag         (drop_tag),
    .frame_start      (frame_start),
    .frame_start_bank (frame_start_bank),
    .frame_start_tag  (frame_start_tag),
    .frame_done       (frame_done),
    .frame_done_bank  (frame_done_bank),
    .frame_done_tag   (frame_done_tag),
    .corr_phase       (corr_phase),
    .corr_slope       (corr_slope),
    .corr_gain        (corr_gain),
    .corr_final       (corr_final),
    .rb_copy          (rb_copy),
    .rb_phase         (rb_phase),
    .rb_slope         (rb_slope),
    .rb_gain          (rb_gain),
    .flag_empty_cross (flag_empty_cross),
    .flag_empty_lag   (flag_empty_lag),
    .flag_gain_guard  (flag_gain_guard),
    .flag_gain_sat    (flag_gain_sat)
  );

  // unpack the corrections for the drain
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int band = 0; band < 4; band++) begin
        drain_phase[bank][band] = corr_phase[bank][band];
        drain_slope[bank][band] = corr_slope[bank][band];
        drain_gain[bank][band] = corr_gain[bank][band];
        drain_final[bank][band] = corr_final[bank][band];
      end
    end
  end

  // drain and correct the banks
  sbf_output u_output (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .frame_done      (frame_done),
    .frame_done_bank (frame_done_bank),
    .out_ready       (out_ready),
    .drain_data      (drain_data),
    .corr_phase      (drain_phase),
    .corr_slope      (drain_slope),
    .corr_gain       (drain_gain),
    .corr_final      (drain_final),
    .bank_busy       (bank_busy),
    .dr_en           (dr_en),
    .dr_macro        (dr_macro),
    .dr_addr         (dr_addr),
    .out_valid       (out_valid),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_sof         (out_sof),
    .out_eof         (out_eof),
    .flag_out_sat    (flag_out_sat)
  );

  // run the register port on reg_clk
  sbf_regport u_regport (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_reset_n),
    .core_in_reset_n (core_in_reset_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .resp_level      (resp_level),
    .core_rdata      (core_rdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .req_level       (req_level),
    .held_write      (held_write),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata)
  );

  // keep the registers on core_clk
  sbf_regfile u_regfile (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .reg_rst_n_async  (reg_rst_n),
    .req_level        (req_level),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .marks_error      (marks_error),
    .flag_empty_cross (flag_empty_cross),
    .flag_empty_lag   (flag_empty_lag),
    .flag_gain_guard  (flag_gain_guard),
    .flag_gain_sat    (flag_gain_sat),
    .flag_out_sat     (flag_out_sat),
    .frame_done       (frame_done),
    .rb_copy          (rb_copy),
    .rb_phase         (rb_phase),
    .rb_slope         (rb_slope),
    .rb_gain          (rb_gain),
    .resp_level       (resp_level),
    .core_rdata       (core_rdata),
    .hop_order        (hop_order),
    .threshold        (threshold)
  );

  // tie off the scan outputs
  assign scan_out = '0;

endmodule
