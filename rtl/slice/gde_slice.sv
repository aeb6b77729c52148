// ----------------------------------------------------------------------------
// gde_slice.sv : panel slice partition, eight antennas
// ----------------------------------------------------------------------------
module gde_slice (
  input  logic        fh_valid,
  input  logic        fh_first,
  input  logic [2:0]  fh_ant,
  input  logic [15:0] fh_i,
  input  logic [15:0] fh_q,

  output logic        ifft_out_valid,
  output logic        ifft_out_first,
  output logic [2:0]  ifft_out_ant,
  output logic [15:0] ifft_out_i,
  output logic [15:0] ifft_out_q,

  input  logic        ifft_in_valid,
  input  logic [2:0]  ifft_in_ant,
  input  logic [15:0] ifft_in_i,
  input  logic [15:0] ifft_in_q,

  output logic        cfr_valid,
  output logic [2:0]  cfr_ant,
  output logic [15:0] cfr_i,
  output logic [15:0] cfr_q,

  input  logic        dfe_clk,
  input  logic        dfe_rst_n,

  input  logic        coef_valid,
  input  logic [1:0]  coef_beat,
  input  logic [2:0]  coef_ant,
  input  logic [31:0] coef_data,

  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_data,

  input  logic        ctl_fd_enable,
  input  logic        ctl_td_enable,
  input  logic        ctl_fd_commit,
  input  logic        ctl_td_commit,

  output logic        sts_tbl_drop,

  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Coefficient sets
  // ==========================================================================

  logic [7:0][4:0]  active_d_int;
  logic [7:0][16:0] active_mu;
  logic [7:0][31:0] active_ramp;
  logic [7:0][31:0] active_start;

  gde_slice_coef u_coef (
    .clk         (dfe_clk),
    .rst_n       (dfe_rst_n),
    .scan_en     (scan_en),
    .coef_valid  (coef_valid),
    .coef_beat   (coef_beat),
    .coef_ant    (coef_ant),
    .coef_data   (coef_data),
    .fd_commit   (ctl_fd_commit),
    .td_commit   (ctl_td_commit),
    .active_d_int(active_d_int),
    .active_mu   (active_mu),
    .active_ramp (active_ramp),
    .active_start(active_start)
  );

  // ==========================================================================
  // Frequency-domain path
  // ==========================================================================

  gde_slice_fd u_fd (
    .clk         (dfe_clk),
    .rst_n       (dfe_rst_n),
    .scan_en     (scan_en),
    .fh_valid    (fh_valid),
    .fh_first    (fh_first),
    .fh_ant      (fh_ant),
    .fh_i        (fh_i),
    .fh_q        (fh_q),
    .fd_enable   (ctl_fd_enable),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_data    (tbl_data),
    .tbl_drop    (sts_tbl_drop),
    .active_ramp (active_ramp),
    .active_start(active_start),
    .out_valid   (ifft_out_valid),
    .out_first   (ifft_out_first),
    .out_ant     (ifft_out_ant),
    .out_i       (ifft_out_i),
    .out_q       (ifft_out_q)
  );

  // ==========================================================================
  // Time-domain path
  // ==========================================================================

  gde_slice_td u_td (
    .clk         (dfe_clk),
    .rst_n       (dfe_rst_n),
    .scan_en     (scan_en),
    .in_valid    (ifft_in_valid),
    .in_ant      (ifft_in_ant),
    .in_i        (ifft_in_i),
    .in_q        (ifft_in_q),
    .td_enable   (ctl_td_enable),
    .active_d_int(active_d_int),
    .active_mu   (active_mu),
    .out_valid   (cfr_valid),
    .out_ant     (cfr_ant),
    .out_i       (cfr_i),
    .out_q       (cfr_q)
  );

endmodule
