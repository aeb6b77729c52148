// ----------------------------------------------------------------------------
// gde_top.sv : group-delay equalizer top level
// ----------------------------------------------------------------------------
module gde_top (
  // fronthaul
  input  logic [3:0]  fh_valid,
  input  logic [3:0]  fh_first,
  input  logic [11:0] fh_ant,
  input  logic [63:0] fh_i,
  input  logic [63:0] fh_q,
  input  logic        fh_frame_strobe,

  // iFFT
  output logic [3:0]  ifft_out_valid,
  output logic [3:0]  ifft_out_first,
  output logic [11:0] ifft_out_ant,
  output logic [63:0] ifft_out_i,
  output logic [63:0] ifft_out_q,
  input  logic [3:0]  ifft_in_valid,
  input  logic [11:0] ifft_in_ant,
  input  logic [63:0] ifft_in_i,
  input  logic [63:0] ifft_in_q,

  // CFR
  output logic [3:0]  cfr_valid,
  output logic [11:0] cfr_ant,
  output logic [63:0] cfr_i,
  output logic [63:0] cfr_q,

  // loopback
  input  logic        lb_valid,
  input  logic [4:0]  lb_ant,
  input  logic [15:0] lb_i,
  input  logic [15:0] lb_q,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clocks and resets
  input  logic        dfe_clk,
  input  logic        apb_clk,
  input  logic        dfe_rst_n,
  input  logic        apb_rst_n,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains 20 to 23 are stitched through the top after synthesis
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  // resets
  logic        dfe_reset_n;
  logic        apb_reset_n;
  logic        apb_dfe_ready;

  // register access
  logic        reg_pending;
  logic        reg_access;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // control
  logic        fd_enable;
  logic        td_enable;
  logic        track_enable;
  logic        frac_time;
  logic [23:0] seq_offset;
  logic [23:0] seq_length;
  logic [7:0]  seq_period;
  logic [15:0] td_delay;
  logic        arm_set;
  logic        arm_clear;
  logic        arm;
  logic        pending;

  // engine settings
  logic [11:0] cal_window;
  logic [23:0] cal_threshold;
  logic [23:0] cal_target;
  logic [3:0]  cal_gain;
  logic [3:0]  cal_fft_log2;
  logic [15:0] cal_first_bin;
  logic [15:0] cal_loop_delay;
  logic        cal_start;
  logic        cal_abort;
  logic [4:0]  cal_ant;
  logic        cal_fd_commit;
  logic        cal_commit;
  logic        frame_pulse;

  // engine results
  logic        est_valid;
  logic [4:0]  est_ant;
  logic [4:0]  est_d_int;
  logic [16:0] est_mu;
  logic [31:0] est_ramp;
  logic [31:0] est_start;
  logic        cal_busy;
  logic        cal_done;
  logic [3:0]  cal_void;
  logic        cal_clamp;
  logic [23:0] cal_delay;
  logic [23:0] cal_phase;

  // staging set and store
  logic        stage_write;
  logic [4:0]  stage_ant;
  logic [4:0]  stage_d_int;
  logic [16:0] stage_mu;
  logic [31:0] stage_ramp;
  logic [31:0] stage_start;
  logic [4:0]  store_sel;
  logic        store_wait;
  logic        store_free;
  logic        store_readback;
  logic [85:0] read_set;
  logic [85:0] seed_set;
  logic        seed_own;
  logic        sw_taken;
  logic [4:0]  sw_taken_ant;
  logic        seed_wait;
  logic [31:0] dirty;
  logic        take;
  logic [4:0]  take_ant;
  logic        send_busy;
  logic [4:0]  send_ant;

  // sequencer and broadcast
  logic        hold;
  logic        fd_issue;
  logic        td_issue;
  logic        beat_idle;
  logic        commit_busy;
  logic [3:0]  coef_valid;
  logic [1:0]  coef_beat;
  logic [2:0]  coef_ant;
  logic [31:0] coef_data;
  logic        fd_commit;
  logic        td_commit;

  // tables
  logic [3:0]  sine_we;
  logic [7:0]  sine_addr;
  logic        tone_we;
  logic [7:0]  tone_addr;
  logic [31:0] table_data;
  logic [3:0]  tbl_drop;

  // ==========================================================================
  // Resets
  // ==========================================================================

  gde_reset_ctrl u_reset_ctrl (
    .dfe_clk      (dfe_clk),
    .apb_clk      (apb_clk),
    .dfe_rst_n    (dfe_rst_n),
    .apb_rst_n    (apb_rst_n),
    .test_mode    (test_mode),
    .dfe_reset_n  (dfe_reset_n),
    .apb_reset_n  (apb_reset_n),
    .apb_dfe_ready(apb_dfe_ready)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  gde_apb_bridge u_apb_bridge (
    .apb_clk      (apb_clk),
    .apb_reset_n  (apb_reset_n),
    .apb_dfe_ready(apb_dfe_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .dfe_clk      (dfe_clk),
    .dfe_reset_n  (dfe_reset_n),
    .reg_pending  (reg_pending),
    .reg_access   (reg_access),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ready    (reg_ready),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error)
  );

  gde_regfile u_regfile (
    .clk           (dfe_clk),
    .rst_n         (dfe_reset_n),
    .reg_pending   (reg_pending),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .fd_enable     (fd_enable),
    .td_enable     (td_enable),
    .track_enable  (track_enable),
    .frac_time     (frac_time),
    .arm_set       (arm_set),
    .arm_clear     (arm_clear),
    .arm           (arm),
    .pending       (pending),
    .seq_offset    (seq_offset),
    .seq_length    (seq_length),
    .seq_period    (seq_period),
    .td_delay      (td_delay),
    .cal_window    (cal_window),
    .cal_threshold (cal_threshold),
    .cal_target    (cal_target),
    .cal_gain      (cal_gain),
    .cal_fft_log2  (cal_fft_log2),
    .cal_first_bin (cal_first_bin),
    .cal_loop_delay(cal_loop_delay),
    .cal_start     (cal_start),
    .cal_abort     (cal_abort),
    .cal_ant       (cal_ant),
    .cal_busy      (cal_busy),
    .cal_done      (cal_done),
    .cal_void      (cal_void),
    .cal_clamp     (cal_clamp),
    .cal_delay     (cal_delay),
    .cal_phase     (cal_phase),
    .est_valid     (est_valid),
    .stage_write   (stage_write),
    .stage_ant     (stage_ant),
    .stage_d_int   (stage_d_int),
    .stage_mu      (stage_mu),
    .stage_ramp    (stage_ramp),
    .stage_start   (stage_start),
    .store_sel     (store_sel),
    .store_free    (store_free),
    .store_wait    (store_wait),
    .store_readback(store_readback),
    .store_d_int   (read_set[85:81]),
    .store_mu      (read_set[80:64]),
    .store_ramp    (read_set[63:32]),
    .store_start   (read_set[31:0]),
    .sine_we       (sine_we),
    .sine_addr     (sine_addr),
    .tone_we       (tone_we),
    .tone_addr     (tone_addr),
    .table_data    (table_data),
    .tbl_drop      (|tbl_drop)
  );

  // ==========================================================================
  // Coefficient store, broadcast and sequencer
  // ==========================================================================

  gde_coef_store u_coef_store (
    .clk          (dfe_clk),
    .rst_n        (dfe_reset_n),
    .scan_en      (scan_en),
    .sw_write     (stage_write),
    .sw_ant       (stage_ant),
    .sw_d_int     (stage_d_int),
    .sw_mu        (stage_mu),
    .sw_ramp      (stage_ramp),
    .sw_start     (stage_start),
    .track_enable (track_enable),
    .est_valid    (est_valid),
    .est_ant      (est_ant),
    .est_d_int    (est_d_int),
    .est_mu       (est_mu),
    .est_ramp     (est_ramp),
    .est_start    (est_start),
    .dirty        (dirty),
    .take         (take),
    .take_ant     (take_ant),
    .send_busy    (send_busy),
    .send_ant     (send_ant),
    .readback     (store_readback),
    .readback_ant (store_sel),
    .seed_ant     (cal_ant),
    .seed_wait    (seed_wait),
    .read_set     (read_set),
    .seed_set     (seed_set),
    .seed_own     (seed_own),
    .sw_taken     (sw_taken),
    .sw_taken_ant (sw_taken_ant)
  );

  gde_broadcast u_broadcast (
    .clk          (dfe_clk),
    .rst_n        (dfe_reset_n),
    .dirty        (dirty),
    .take         (take),
    .take_ant     (take_ant),
    .busy         (send_busy),
    .set_ant      (send_ant),
    .set_value    (read_set),
    .readback_wait(store_wait),
    .seed_wait    (seed_wait),
    .port_free    (store_free),
    .hold         (hold),
    .fd_issue     (fd_issue),
    .td_issue     (td_issue),
    .beat_idle    (beat_idle),
    .commit_busy  (commit_busy),
    .coef_valid   (coef_valid),
    .coef_beat    (coef_beat),
    .coef_ant     (coef_ant),
    .coef_data    (coef_data),
    .fd_commit    (fd_commit),
    .td_commit    (td_commit)
  );

  gde_sequencer u_sequencer (
    .clk         (dfe_clk),
    .rst_n       (dfe_reset_n),
    .frame_strobe(fh_frame_strobe),
    .seq_offset  (seq_offset),
    .seq_length  (seq_length),
    .seq_period  (seq_period),
    .td_delay    (td_delay),
    .arm_set     (arm_set),
    .arm_clear   (arm_clear),
    .arm         (arm),
    .pending     (pending),
    .beat_idle   (beat_idle),
    .commit_busy (commit_busy),
    .any_dirty   (|dirty),
    .hold        (hold),
    .fd_issue    (fd_issue),
    .td_issue    (td_issue),
    .frame_pulse (frame_pulse)
  );

  // the engine sees both commits in the cycle the slices do
  assign cal_fd_commit = fd_commit;
  assign cal_commit    = td_commit;

  // ==========================================================================
  // Panel slices
  // ==========================================================================

  // Stream ports connect straight through, so the path latencies hold at
  // the top's pins.
  gde_slice u_slice0 (
    .fh_valid         (fh_valid[0]),
    .fh_first         (fh_first[0]),
    .fh_ant           (fh_ant[2:0]),
    .fh_i             (fh_i[15:0]),
    .fh_q             (fh_q[15:0]),
    .ifft_out_valid   (ifft_out_valid[0]),
    .ifft_out_first   (ifft_out_first[0]),
    .ifft_out_ant     (ifft_out_ant[2:0]),
    .ifft_out_i       (ifft_out_i[15:0]),
    .ifft_out_q       (ifft_out_q[15:0]),
    .ifft_in_valid    (ifft_in_valid[0]),
    .ifft_in_ant      (ifft_in_ant[2:0]),
    .ifft_in_i        (ifft_in_i[15:0]),
    .ifft_in_q        (ifft_in_q[15:0]),
    .cfr_valid        (cfr_valid[0]),
    .cfr_ant          (cfr_ant[2:0]),
    .cfr_i            (cfr_i[15:0]),
    .cfr_q            (cfr_q[15:0]),
    .dfe_clk          (dfe_clk),
    .dfe_rst_n        (dfe_reset_n),
    .coef_valid       (coef_valid[0]),
    .coef_beat        (coef_beat),
    .coef_ant         (coef_ant),
    .coef_data        (coef_data),
    .tbl_we           (sine_we[0]),
    .tbl_addr         (sine_addr),
    .tbl_data         (table_data),
    .ctl_fd_enable    (fd_enable),
    .ctl_td_enable    (td_enable),
    .ctl_fd_commit    (fd_commit),
    .ctl_td_commit    (td_commit),
    .sts_tbl_drop     (tbl_drop[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  gde_slice u_slice1 (
    .fh_valid         (fh_valid[1]),
    .fh_first         (fh_first[1]),
    .fh_ant           (fh_ant[5:3]),
    .fh_i             (fh_i[31:16]),
    .fh_q             (fh_q[31:16]),
    .ifft_out_valid   (ifft_out_valid[1]),
    .ifft_out_first   (ifft_out_first[1]),
    .ifft_out_ant     (ifft_out_ant[5:3]),
    .ifft_out_i       (ifft_out_i[31:16]),
    .ifft_out_q       (ifft_out_q[31:16]),
    .ifft_in_valid    (ifft_in_valid[1]),
    .ifft_in_ant      (ifft_in_ant[5:3]),
    .ifft_in_i        (ifft_in_i[31:16]),
    .ifft_in_q        (ifft_in_q[31:16]),
    .cfr_valid        (cfr_valid[1]),
    .cfr_ant          (cfr_ant[5:3]),
    .cfr_i            (cfr_i[31:16]),
    .cfr_q            (cfr_q[31:16]),
    .dfe_clk          (dfe_clk),
    .dfe_rst_n        (dfe_reset_n),
    .coef_valid       (coef_valid[1]),
    .coef_beat        (coef_beat),
    .coef_ant         (coef_ant),
    .coef_data        (coef_data),
    .tbl_we           (sine_we[1]),
    .tbl_addr         (sine_addr),
    .tbl_data         (table_data),
    .ctl_fd_enable    (fd_enable),
    .ctl_td_enable    (td_enable),
    .ctl_fd_commit    (fd_commit),
    .ctl_td_commit    (td_commit),
    .sts_tbl_drop     (tbl_drop[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  gde_slice u_slice2 (
    .fh_valid         (fh_valid[2]),
    .fh_first         (fh_first[2]),
    .fh_ant           (fh_ant[8:6]),
    .fh_i             (fh_i[47:32]),
    .fh_q             (fh_q[47:32]),
    .ifft_out_valid   (ifft_out_valid[2]),
    .ifft_out_first   (ifft_out_first[2]),
    .ifft_out_ant     (ifft_out_ant[8:6]),
    .ifft_out_i       (ifft_out_i[47:32]),
    .ifft_out_q       (ifft_out_q[47:32]),
    .ifft_in_valid    (ifft_in_valid[2]),
    .ifft_in_ant      (ifft_in_ant[8:6]),
    .ifft_in_i        (ifft_in_i[47:32]),
    .ifft_in_q        (ifft_in_q[47:32]),
    .cfr_valid        (cfr_valid[2]),
    .cfr_ant          (cfr_ant[8:6]),
    .cfr_i            (cfr_i[47:32]),
    .cfr_q            (cfr_q[47:32]),
    .dfe_clk          (dfe_clk),
    .dfe_rst_n        (dfe_reset_n),
    .coef_valid       (coef_valid[2]),
    .coef_beat        (coef_beat),
    .coef_ant         (coef_ant),
    .coef_data        (coef_data),
    .tbl_we           (sine_we[2]),
    .tbl_addr         (sine_addr),
    .tbl_data         (table_data),
    .ctl_fd_enable    (fd_enable),
    .ctl_td_enable    (td_enable),
    .ctl_fd_commit    (fd_commit),
    .ctl_td_commit    (td_commit),
    .sts_tbl_drop     (tbl_drop[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  gde_slice u_slice3 (
    .fh_valid         (fh_valid[3]),
    .fh_first         (fh_first[3]),
    .fh_ant           (fh_ant[11:9]),
    .fh_i             (fh_i[63:48]),
    .fh_q             (fh_q[63:48]),
    .ifft_out_valid   (ifft_out_valid[3]),
    .ifft_out_first   (ifft_out_first[3]),
    .ifft_out_ant     (ifft_out_ant[11:9]),
    .ifft_out_i       (ifft_out_i[63:48]),
    .ifft_out_q       (ifft_out_q[63:48]),
    .ifft_in_valid    (ifft_in_valid[3]),
    .ifft_in_ant      (ifft_in_ant[11:9]),
    .ifft_in_i        (ifft_in_i[63:48]),
    .ifft_in_q        (ifft_in_q[63:48]),
    .cfr_valid        (cfr_valid[3]),
    .cfr_ant          (cfr_ant[11:9]),
    .cfr_i            (cfr_i[63:48]),
    .cfr_q            (cfr_q[63:48]),
    .dfe_clk          (dfe_clk),
    .dfe_rst_n        (dfe_reset_n),
    .coef_valid       (coef_valid[3]),
    .coef_beat        (coef_beat),
    .coef_ant         (coef_ant),
    .coef_data        (coef_data),
    .tbl_we           (sine_we[3]),
    .tbl_addr         (sine_addr),
    .tbl_data         (table_data),
    .ctl_fd_enable    (fd_enable),
    .ctl_td_enable    (td_enable),
    .ctl_fd_commit    (fd_commit),
    .ctl_td_commit    (td_commit),
    .sts_tbl_drop     (tbl_drop[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // ==========================================================================
  // Calibration engine
  // ==========================================================================

  gde_cal u_cal (
    .lb_valid       (lb_valid),
    .lb_ant         (lb_ant),
    .lb_i           (lb_i),
    .lb_q           (lb_q),
    .dfe_clk        (dfe_clk),
    .dfe_rst_n      (dfe_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .cfg_frame      (frame_pulse),
    .cfg_start      (cal_start),
    .cfg_abort      (cal_abort),
    .cfg_ant        (cal_ant),
    .cfg_window     (cal_window),
    .cfg_threshold  (cal_threshold),
    .cfg_target     (cal_target),
    .cfg_gain       (cal_gain),
    .cfg_frac_time  (frac_time),
    .cfg_fft_log2   (cal_fft_log2),
    .cfg_first_bin  (cal_first_bin),
    .cfg_loop_delay (cal_loop_delay),
    .cfg_fd_commit  (cal_fd_commit),
    .cfg_commit     (cal_commit),
    .cfg_seed_d_int (seed_set[85:81]),
    .cfg_seed_mu    (seed_set[80:64]),
    .cfg_seed_ramp  (seed_set[63:32]),
    .cfg_seed_start (seed_set[31:0]),
    .cfg_seed_own   (seed_own),
    .cfg_sw_write   (sw_taken),
    .cfg_sw_ant     (sw_taken_ant),
    .tbl_we         (tone_we),
    .tbl_addr       (tone_addr),
    .tbl_data       (table_data),
    .est_valid      (est_valid),
    .est_ant        (est_ant),
    .est_d_int      (est_d_int),
    .est_mu         (est_mu),
    .est_ramp       (est_ramp),
    .est_start      (est_start),
    .sts_busy       (cal_busy),
    .sts_done       (cal_done),
    .sts_void       (cal_void),
    .sts_clamp      (cal_clamp),
    .sts_delay      (cal_delay),
    .sts_phase      (cal_phase)
  );

  // top chains
  assign scan_out[23:20] = 4'd0;

endmodule
