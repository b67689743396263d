// Dwell-point rasterizer
module dpr #(
  parameter int LANES = 12
) (
  input  logic        clk_dac,
  input  logic        clk_adc,
  input  logic        clk_pat,
  input  logic        clk_reg,
  input  logic        rst_dac_n,
  input  logic        rst_adc_n,
  input  logic        rst_pat_n,
  input  logic        rst_reg_n,
  output logic [15:0] dac_x,
  output logic [15:0] dac_y,
  output logic        dac_blank,
  output logic        dac_strobe,
  input  logic [7:0]  det_sample,
  input  logic        det_valid,
  input  logic [63:0] pat_tdata,
  input  logic        pat_tvalid,
  input  logic        pat_tlast,
  output logic        pat_tready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic dac_rst_n;
  logic adc_rst_n;
  logic pat_rst_n;
  logic reg_rst_n;
  logic link_pat_rst_n;
  logic link_dac_rst_n;
  logic cap_adc_rst_n;
  logic cap_dac_rst_n;
  logic host_reg_rst_n;
  logic host_dac_rst_n;
  logic pat_reset_dac_n;
  logic adc_reset_dac_n;
  logic reg_reset_dac_n;
  logic dac_reset_pat_n;
  logic dac_reset_adc_n;
  logic dac_reset_reg_n;
  logic link_dac_reset_q;
  logic cap_dac_reset_q;
  logic host_dac_reset_q;
  logic link_pat_reset_q;
  logic cap_adc_reset_q;
  logic host_reg_reset_q;

  // Banks
  logic        fill0_en;
  logic        fill0_we;
  logic [8:0]  fill0_addr;
  logic [63:0] fill0_wdata;
  logic        fill1_en;
  logic        fill1_we;
  logic [8:0]  fill1_addr;
  logic [63:0] fill1_wdata;
  logic        bank0_en;
  logic [8:0]  bank0_addr;
  logic [63:0] bank0_rdata;
  logic        bank1_en;
  logic [8:0]  bank1_addr;
  logic [63:0] bank1_rdata;
  logic [63:0] bank0_port0_rdata;
  logic [63:0] bank1_port0_rdata;
  logic [1:0]  bank_ready;
  logic [1:0]  bank_release;

  // Windows and template
  logic        cap_a_en;
  logic        cap_a_we;
  logic [9:0]  cap_a_addr;
  logic [7:0]  cap_a_wdata;
  logic        cap_b_en;
  logic        cap_b_we;
  logic [9:0]  cap_b_addr;
  logic [7:0]  cap_b_wdata;
  logic        win_a_en;
  logic [9:0]  win_a_addr;
  logic [7:0]  win_a_rdata;
  logic        win_b_en;
  logic [9:0]  win_b_addr;
  logic [7:0]  win_b_rdata;
  logic [7:0]  win_a_port0_rdata;
  logic [7:0]  win_b_port0_rdata;
  logic        host_tmpl_en;
  logic        host_tmpl_we;
  logic [9:0]  host_tmpl_addr;
  logic [7:0]  host_tmpl_wdata;
  logic [7:0]  host_tmpl_rdata;
  logic        tmpl_en;
  logic [9:0]  tmpl_addr;
  logic [7:0]  tmpl_rdata;

  // Surface
  logic        surf_we;
  logic [7:0]  surf_waddr;
  logic [31:0] surf_wdata;
  logic [31:0] surf_port0_rdata;
  logic        corr_surf_ren;
  logic [7:0]  corr_surf_raddr;
  logic        fit_surf_ren;
  logic [7:0]  fit_surf_raddr;
  logic        surf_ren;
  logic [7:0]  surf_raddr;
  logic [31:0] surf_rdata;

  // Configuration
  logic               cfg_run;
  logic               cfg_ref_en;
  logic signed [17:0] cfg_a11;
  logic signed [17:0] cfg_a12;
  logic signed [17:0] cfg_a21;
  logic signed [17:0] cfg_a22;
  logic [15:0]        cfg_ref_x;
  logic [15:0]        cfg_ref_y;
  logic [7:0]         cfg_ref_pitch;
  logic [15:0]        cfg_ref_dwell;
  logic [15:0]        cfg_ref_settle;
  logic [15:0]        cfg_ref_tail;
  logic [31:0]        cfg_ref_interval;
  logic [31:0]        cfg_fit_threshold;
  logic [3:0]         cfg_fail_limit;
  logic [5:0]         cfg_alpha;
  logic [5:0]         cfg_beta;

  // Player
  logic        phase_zero;
  logic        site_active;
  logic [15:0] play_x;
  logic [15:0] play_y;
  logic        play_blank;
  logic        play_strobe;
  logic        play_active;
  logic        cap_arm;
  logic        cap_end;
  logic        cap_done;
  logic [10:0] cap_count;
  logic        corr_busy;
  logic        tmpl_host;
  logic        corr_start;
  logic        count_bad;
  logic        scan_busy;
  logic        scan_active;
  logic        pause_req;
  logic        resume;
  logic        paused;
  logic        underrun_event;
  logic        site_done;
  logic        site_aborted;
  logic        scan_done;
  logic [10:0] sample_count;

  // Correlation, fit and predictor
  logic               correlator_busy;
  logic               correlator_tmpl_busy;
  logic               correlator_done;
  logic [15:0]        surface_cycles;
  logic               fit_busy;
  logic               fit_done;
  logic               upd_valid;
  logic               upd_coarse;
  logic signed [23:0] upd_err_x;
  logic signed [23:0] upd_err_y;
  logic [31:0]        res_peak;
  logic [3:0]         res_lag_x;
  logic [3:0]         res_lag_y;
  logic [15:0]        res_sub_x;
  logic [15:0]        res_sub_y;
  logic [4:0]         res_flags;
  logic [3:0]         res_fail_run;
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;
  logic               pred_load;
  logic [47:0]        pred_pos_x;
  logic [47:0]        pred_pos_y;
  logic [47:0]        pred_rate_x;
  logic [47:0]        pred_rate_y;
  logic [47:0]        live_pos_x;
  logic [47:0]        live_pos_y;
  logic [47:0]        live_rate_x;
  logic [47:0]        live_rate_y;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Synchronize each reset in its own domain
  dpr_reset_sync u_dac_reset_sync (
    .clk       (clk_dac),
    .rst_in_n  (rst_dac_n),
    .scan_mode (scan_mode),
    .rst_out_n (dac_rst_n)
  );

  dpr_reset_sync u_adc_reset_sync (
    .clk       (clk_adc),
    .rst_in_n  (rst_adc_n),
    .scan_mode (scan_mode),
    .rst_out_n (adc_rst_n)
  );

  dpr_reset_sync u_pat_reset_sync (
    .clk       (clk_pat),
    .rst_in_n  (rst_pat_n),
    .scan_mode (scan_mode),
    .rst_out_n (pat_rst_n)
  );

  dpr_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  // Bring the foreign resets into the crossings' far sides
  // A reset from another domain is sampled as data in the receiving clock, so
  // it asserts and releases on that clock's edge and recovery and removal are
  // timed. Only a domain's own reset port clears its flops at once. The three
  // edges from the port to the crossing reset are fewer than the four a cleared
  // toggle needs through a three-stage dpr_sync and its first user.
  dpr_sync u_pat_reset_dac_sync (
    .clk   (clk_dac),
    .rst_n (dac_rst_n),
    .d     (rst_pat_n),
    .q     (pat_reset_dac_n)
  );

  dpr_sync u_adc_reset_dac_sync (
    .clk   (clk_dac),
    .rst_n (dac_rst_n),
    .d     (rst_adc_n),
    .q     (adc_reset_dac_n)
  );

  dpr_sync u_reg_reset_dac_sync (
    .clk   (clk_dac),
    .rst_n (dac_rst_n),
    .d     (rst_reg_n),
    .q     (reg_reset_dac_n)
  );

  dpr_sync u_dac_reset_pat_sync (
    .clk   (clk_pat),
    .rst_n (pat_rst_n),
    .d     (rst_dac_n),
    .q     (dac_reset_pat_n)
  );

  dpr_sync u_dac_reset_adc_sync (
    .clk   (clk_adc),
    .rst_n (adc_rst_n),
    .d     (rst_dac_n),
    .q     (dac_reset_adc_n)
  );

  dpr_sync u_dac_reset_reg_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (rst_dac_n),
    .q     (dac_reset_reg_n)
  );

  // Combine the own and foreign resets in a register per side
  always_ff @(posedge clk_dac or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      link_dac_reset_q <= 1'b0;
      cap_dac_reset_q <= 1'b0;
      host_dac_reset_q <= 1'b0;
    end else begin
      link_dac_reset_q <= pat_reset_dac_n;
      cap_dac_reset_q <= adc_reset_dac_n;
      host_dac_reset_q <= reg_reset_dac_n;
    end
  end

  always_ff @(posedge clk_pat or negedge pat_rst_n) begin
    if (!pat_rst_n) begin
      link_pat_reset_q <= 1'b0;
    end else begin
      link_pat_reset_q <= dac_reset_pat_n;
    end
  end

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      cap_adc_reset_q <= 1'b0;
    end else begin
      cap_adc_reset_q <= dac_reset_adc_n;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      host_reg_reset_q <= 1'b0;
    end else begin
      host_reg_reset_q <= dac_reset_reg_n;
    end
  end

  // Bypass in scan mode so the tester controls the crossing resets directly
  assign link_dac_rst_n = scan_mode ? dac_rst_n : link_dac_reset_q;
  assign cap_dac_rst_n = scan_mode ? dac_rst_n : cap_dac_reset_q;
  assign host_dac_rst_n = scan_mode ? dac_rst_n : host_dac_reset_q;
  assign link_pat_rst_n = scan_mode ? pat_rst_n : link_pat_reset_q;
  assign cap_adc_rst_n = scan_mode ? adc_rst_n : cap_adc_reset_q;
  assign host_reg_rst_n = scan_mode ? reg_rst_n : host_reg_reset_q;

  // Refill
  dpr_refill u_refill (
    .clk_pat        (clk_pat),
    .pat_rst_n      (pat_rst_n),
    .link_pat_rst_n (link_pat_rst_n),
    .scan_mode      (scan_mode),
    .pat_tdata      (pat_tdata),
    .pat_tvalid     (pat_tvalid),
    .pat_tlast      (pat_tlast),
    .pat_tready     (pat_tready),
    .bank0_en       (fill0_en),
    .bank0_we       (fill0_we),
    .bank0_addr     (fill0_addr),
    .bank0_wdata    (fill0_wdata),
    .bank1_en       (fill1_en),
    .bank1_we       (fill1_we),
    .bank1_addr     (fill1_addr),
    .bank1_wdata    (fill1_wdata),
    .clk_dac        (clk_dac),
    .link_dac_rst_n (link_dac_rst_n),
    .bank_ready     (bank_ready),
    .bank_release   (bank_release)
  );

  // Dwell banks
  dpr_sram_512x32 u_bank0_lo (
    .clk0   (clk_pat),
    .en0    (fill0_en),
    .we0    (fill0_we),
    .addr0  (fill0_addr),
    .wdata0 (fill0_wdata[31:0]),
    .rdata0 (bank0_port0_rdata[31:0]),
    .clk1   (clk_dac),
    .en1    (bank0_en),
    .addr1  (bank0_addr),
    .rdata1 (bank0_rdata[31:0])
  );

  dpr_sram_512x32 u_bank0_hi (
    .clk0   (clk_pat),
    .en0    (fill0_en),
    .we0    (fill0_we),
    .addr0  (fill0_addr),
    .wdata0 (fill0_wdata[63:32]),
    .rdata0 (bank0_port0_rdata[63:32]),
    .clk1   (clk_dac),
    .en1    (bank0_en),
    .addr1  (bank0_addr),
    .rdata1 (bank0_rdata[63:32])
  );

  dpr_sram_512x32 u_bank1_lo (
    .clk0   (clk_pat),
    .en0    (fill1_en),
    .we0    (fill1_we),
    .addr0  (fill1_addr),
    .wdata0 (fill1_wdata[31:0]),
    .rdata0 (bank1_port0_rdata[31:0]),
    .clk1   (clk_dac),
    .en1    (bank1_en),
    .addr1  (bank1_addr),
    .rdata1 (bank1_rdata[31:0])
  );

  dpr_sram_512x32 u_bank1_hi (
    .clk0   (clk_pat),
    .en0    (fill1_en),
    .we0    (fill1_we),
    .addr0  (fill1_addr),
    .wdata0 (fill1_wdata[63:32]),
    .rdata0 (bank1_port0_rdata[63:32]),
    .clk1   (clk_dac),
    .en1    (bank1_en),
    .addr1  (bank1_addr),
    .rdata1 (bank1_rdata[63:32])
  );

  // Sequencer
  dpr_sequencer u_sequencer (
    .clk              (clk_dac),
    .rst_n            (dac_rst_n),
    .link_rst_n       (link_dac_rst_n),
    .cap_rst_n        (cap_dac_rst_n),
    .scan_mode        (scan_mode),
    .bank0_en         (bank0_en),
    .bank0_addr       (bank0_addr),
    .bank0_rdata      (bank0_rdata),
    .bank1_en         (bank1_en),
    .bank1_addr       (bank1_addr),
    .bank1_rdata      (bank1_rdata),
    .bank_ready       (bank_ready),
    .bank_release     (bank_release),
    .cfg_run          (cfg_run),
    .cfg_ref_en       (cfg_ref_en),
    .cfg_ref_x        (cfg_ref_x),
    .cfg_ref_y        (cfg_ref_y),
    .cfg_ref_pitch    (cfg_ref_pitch),
    .cfg_ref_dwell    (cfg_ref_dwell),
    .cfg_ref_settle   (cfg_ref_settle),
    .cfg_ref_tail     (cfg_ref_tail),
    .cfg_ref_interval (cfg_ref_interval),
    .phase_zero       (phase_zero),
    .site_active      (site_active),
    .out_x            (play_x),
    .out_y            (play_y),
    .out_blank        (play_blank),
    .out_strobe       (play_strobe),
    .out_active       (play_active),
    .cap_arm          (cap_arm),
    .cap_end          (cap_end),
    .cap_done         (cap_done),
    .cap_count        (cap_count),
    .corr_busy        (corr_busy),
    .tmpl_host        (tmpl_host),
    .corr_start       (corr_start),
    .count_bad        (count_bad),
    .scan_busy        (scan_busy),
    .scan_active      (scan_active),
    .pause_req        (pause_req),
    .resume           (resume),
    .paused           (paused),
    .underrun_event   (underrun_event),
    .site_done        (site_done),
    .site_aborted     (site_aborted),
    .scan_done        (scan_done),
    .sample_count     (sample_count)
  );

  // Warp
  dpr_warp u_warp (
    .clk        (clk_dac),
    .rst_n      (dac_rst_n),
    .scan_mode  (scan_mode),
    .in_x       (play_x),
    .in_y       (play_y),
    .in_blank   (play_blank),
    .in_strobe  (play_strobe),
    .in_active  (play_active),
    .a11        (cfg_a11),
    .a12        (cfg_a12),
    .a21        (cfg_a21),
    .a22        (cfg_a22),
    .offset_x   (offset_x),
    .offset_y   (offset_y),
    .dac_x      (dac_x),
    .dac_y      (dac_y),
    .dac_blank  (dac_blank),
    .dac_strobe (dac_strobe)
  );

  // Drift predictor
  dpr_predictor u_predictor (
    .clk         (clk_dac),
    .rst_n       (dac_rst_n),
    .scan_mode   (scan_mode),
    .site_active (site_active),
    .phase_zero  (phase_zero),
    .offset_x    (offset_x),
    .offset_y    (offset_y),
    .load        (pred_load),
    .load_pos_x  (pred_pos_x),
    .load_pos_y  (pred_pos_y),
    .load_rate_x (pred_rate_x),
    .load_rate_y (pred_rate_y),
    .upd_valid   (upd_valid),
    .upd_coarse  (upd_coarse),
    .upd_err_x   (upd_err_x),
    .upd_err_y   (upd_err_y),
    .alpha_shift (cfg_alpha),
    .beta_shift  (cfg_beta),
    .pos_x       (live_pos_x),
    .pos_y       (live_pos_y),
    .rate_x      (live_rate_x),
    .rate_y      (live_rate_y)
  );

  // Capture
  dpr_capture u_capture (
    .clk_adc       (clk_adc),
    .adc_rst_n     (adc_rst_n),
    .cap_adc_rst_n (cap_adc_rst_n),
    .scan_mode     (scan_mode),
    .det_sample    (det_sample),
    .det_valid     (det_valid),
    .win_a_en      (cap_a_en),
    .win_a_we      (cap_a_we),
    .win_a_addr    (cap_a_addr),
    .win_a_wdata   (cap_a_wdata),
    .win_b_en      (cap_b_en),
    .win_b_we      (cap_b_we),
    .win_b_addr    (cap_b_addr),
    .win_b_wdata   (cap_b_wdata),
    .clk_dac       (clk_dac),
    .cap_dac_rst_n (cap_dac_rst_n),
    .arm           (cap_arm),
    .end_scan      (cap_end),
    .done          (cap_done),
    .count         (cap_count)
  );

  // Windows
  dpr_sram_1024x8 u_window_a (
    .clk0   (clk_adc),
    .en0    (cap_a_en),
    .we0    (cap_a_we),
    .addr0  (cap_a_addr),
    .wdata0 (cap_a_wdata),
    .rdata0 (win_a_port0_rdata),
    .clk1   (clk_dac),
    .en1    (win_a_en),
    .addr1  (win_a_addr),
    .rdata1 (win_a_rdata)
  );

  dpr_sram_1024x8 u_window_b (
    .clk0   (clk_adc),
    .en0    (cap_b_en),
    .we0    (cap_b_we),
    .addr0  (cap_b_addr),
    .wdata0 (cap_b_wdata),
    .rdata0 (win_b_port0_rdata),
    .clk1   (clk_dac),
    .en1    (win_b_en),
    .addr1  (win_b_addr),
    .rdata1 (win_b_rdata)
  );

  // Template
  dpr_sram_1024x8 u_template (
    .clk0   (clk_reg),
    .en0    (host_tmpl_en),
    .we0    (host_tmpl_we),
    .addr0  (host_tmpl_addr),
    .wdata0 (host_tmpl_wdata),
    .rdata0 (host_tmpl_rdata),
    .clk1   (clk_dac),
    .en1    (tmpl_en),
    .addr1  (tmpl_addr),
    .rdata1 (tmpl_rdata)
  );

  // Correlator
  dpr_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk            (clk_dac),
    .rst_n          (dac_rst_n),
    .scan_mode      (scan_mode),
    .start          (corr_start),
    .busy           (correlator_busy),
    .tmpl_busy      (correlator_tmpl_busy),
    .done           (correlator_done),
    .win_a_en       (win_a_en),
    .win_a_addr     (win_a_addr),
    .win_a_rdata    (win_a_rdata),
    .win_b_en       (win_b_en),
    .win_b_addr     (win_b_addr),
    .win_b_rdata    (win_b_rdata),
    .tmpl_en        (tmpl_en),
    .tmpl_addr      (tmpl_addr),
    .tmpl_rdata     (tmpl_rdata),
    .surf_we        (surf_we),
    .surf_waddr     (surf_waddr),
    .surf_wdata     (surf_wdata),
    .surf_ren       (corr_surf_ren),
    .surf_raddr     (corr_surf_raddr),
    .surf_rdata     (surf_rdata),
    .surface_cycles (surface_cycles)
  );

  // Share surface port 1 between the correlator and the fit
  assign surf_ren = fit_busy ? fit_surf_ren : corr_surf_ren;
  assign surf_raddr = fit_busy ? fit_surf_raddr : corr_surf_raddr;

  dpr_sram_256x32 u_surface (
    .clk0   (clk_dac),
    .en0    (surf_we),
    .we0    (surf_we),
    .addr0  (surf_waddr),
    .wdata0 (surf_wdata),
    .rdata0 (surf_port0_rdata),
    .clk1   (clk_dac),
    .en1    (surf_ren),
    .addr1  (surf_raddr),
    .rdata1 (surf_rdata)
  );

  // Fit
  dpr_fit u_fit (
    .clk            (clk_dac),
    .rst_n          (dac_rst_n),
    .scan_mode      (scan_mode),
    .start          (correlator_done),
    .count_bad      (count_bad),
    .busy           (fit_busy),
    .surf_ren       (fit_surf_ren),
    .surf_raddr     (fit_surf_raddr),
    .surf_rdata     (surf_rdata),
    .cfg_threshold  (cfg_fit_threshold),
    .cfg_pitch      (cfg_ref_pitch),
    .cfg_a11        (cfg_a11),
    .cfg_a12        (cfg_a12),
    .cfg_a21        (cfg_a21),
    .cfg_a22        (cfg_a22),
    .cfg_fail_limit (cfg_fail_limit),
    .resume         (resume),
    .pause_req      (pause_req),
    .upd_valid      (upd_valid),
    .upd_coarse     (upd_coarse),
    .upd_err_x      (upd_err_x),
    .upd_err_y      (upd_err_y),
    .done           (fit_done),
    .res_peak       (res_peak),
    .res_lag_x      (res_lag_x),
    .res_lag_y      (res_lag_y),
    .res_sub_x      (res_sub_x),
    .res_sub_y      (res_sub_y),
    .res_flags      (res_flags),
    .res_fail_run   (res_fail_run)
  );

  assign corr_busy = correlator_busy | fit_busy;

  // Register file
  dpr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_reg           (clk_reg),
    .reg_rst_n         (reg_rst_n),
    .host_reg_rst_n    (host_reg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .tmpl_en           (host_tmpl_en),
    .tmpl_we           (host_tmpl_we),
    .tmpl_addr         (host_tmpl_addr),
    .tmpl_wdata        (host_tmpl_wdata),
    .tmpl_rdata        (host_tmpl_rdata),
    .clk_dac           (clk_dac),
    .dac_rst_n         (dac_rst_n),
    .host_dac_rst_n    (host_dac_rst_n),
    .scan_mode         (scan_mode),
    .cfg_run           (cfg_run),
    .cfg_ref_en        (cfg_ref_en),
    .cfg_a11           (cfg_a11),
    .cfg_a12           (cfg_a12),
    .cfg_a21           (cfg_a21),
    .cfg_a22           (cfg_a22),
    .cfg_ref_x         (cfg_ref_x),
    .cfg_ref_y         (cfg_ref_y),
    .cfg_ref_pitch     (cfg_ref_pitch),
    .cfg_ref_dwell     (cfg_ref_dwell),
    .cfg_ref_settle    (cfg_ref_settle),
    .cfg_ref_tail      (cfg_ref_tail),
    .cfg_ref_interval  (cfg_ref_interval),
    .cfg_fit_threshold (cfg_fit_threshold),
    .cfg_fail_limit    (cfg_fail_limit),
    .cfg_alpha         (cfg_alpha),
    .cfg_beta          (cfg_beta),
    .tmpl_host         (tmpl_host),
    .resume            (resume),
    .pred_load         (pred_load),
    .pred_pos_x        (pred_pos_x),
    .pred_pos_y        (pred_pos_y),
    .pred_rate_x       (pred_rate_x),
    .pred_rate_y       (pred_rate_y),
    .site_active       (site_active),
    .scan_active       (scan_active),
    .scan_busy         (scan_busy),
    .corr_busy         (corr_busy),
    .corr_tmpl_busy    (correlator_tmpl_busy),
    .paused            (paused),
    .underrun_event    (underrun_event),
    .count_bad         (count_bad),
    .site_done         (site_done),
    .site_aborted      (site_aborted),
    .scan_done         (scan_done),
    .corr_done         (correlator_done),
    .fit_done          (fit_done),
    .sample_count      (sample_count),
    .res_peak          (res_peak),
    .res_lag_x         (res_lag_x),
    .res_lag_y         (res_lag_y),
    .res_sub_x         (res_sub_x),
    .res_sub_y         (res_sub_y),
    .res_flags         (res_flags),
    .res_fail_run      (res_fail_run),
    .surface_cycles    (surface_cycles),
    .live_pos_x        (live_pos_x),
    .live_pos_y        (live_pos_y),
    .live_rate_x       (live_rate_x),
    .live_rate_y       (live_rate_y)
  );

endmodule
