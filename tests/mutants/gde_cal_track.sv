// ----------------------------------------------------------------------------
// gde_cal_track.sv : tracking loop and split as the engine joins them
// ----------------------------------------------------------------------------
// The engine reads was_set and last_d_int only in the split, so a change that
// this pair hides at its ports is hidden at the engine's ports too.
module gde_cal_track (
  input  logic               dfe_clk,
  input  logic               dfe_rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [4:0]         ant,
  input  logic [23:0]        delay,
  input  logic [23:0]        phase,
  input  logic [23:0]        target,
  input  logic [3:0]         gain,
  input  logic [3:0]         fft_log2,
  input  logic [15:0]        first_bin,
  input  logic               frac_time,
  input  logic [4:0]         seed_d_int,
  input  logic [16:0]        seed_mu,
  input  logic [31:0]        seed_ramp,
  input  logic [31:0]        seed_start,
  input  logic               seed_own,
  input  logic [31:0]        mul_product,
  input  logic               issue,
  output logic signed [31:0] loop_mul_a,
  output logic signed [16:0] loop_mul_b,
  output logic signed [31:0] split_mul_a,
  output logic signed [16:0] split_mul_b,
  output logic               loop_done,
  output logic               clamp,
  output logic [21:0]        state_delay,
  output logic [23:0]        state_phase,
  output logic               split_done,
  output logic [4:0]         d_int,
  output logic [16:0]        mu,
  output logic [31:0]        ramp,
  output logic [31:0]        start_phase
);

  logic       was_set;
  logic [4:0] last_d_int;

  gde_cal_loop u_loop (
    .clk        (dfe_clk),
    .rst_n      (dfe_rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .ant        (ant),
    .delay      (delay),
    .phase      (phase),
    .target     (target),
    .gain       (gain),
    .fft_log2   (fft_log2),
    .first_bin  (first_bin),
    .seed_d_int (seed_d_int),
    .seed_mu    (seed_mu),
    .seed_ramp  (seed_ramp),
    .seed_start (seed_start),
    .seed_own   (seed_own),
    .mul_a      (loop_mul_a),
    .mul_b      (loop_mul_b),
    .mul_product(mul_product),
    .issue      (issue),
    .issue_d_int(d_int),
    .done       (loop_done),
    .clamp      (clamp),
    .state_delay(state_delay),
    .state_phase(state_phase),
    .was_set    (was_set),
    .last_d_int (last_d_int)
  );

  gde_cal_split u_split (
    .clk        (dfe_clk),
    .rst_n      (dfe_rst_n),
    .scan_en    (scan_en),
    .start      (loop_done),
    .state_delay(state_delay),
    .state_phase(state_phase),
    .was_set    (was_set),
    .last_d_int (last_d_int),
    .frac_time  (frac_time),
    .fft_log2   (fft_log2),
    .first_bin  (first_bin),
    .mul_a      (split_mul_a),
    .mul_b      (split_mul_b),
    .mul_product(mul_product),
    .done       (split_done),
    .d_int      (d_int),
    .mu         (mu),
    .ramp       (ramp),
    .start_phase(start_phase)
  );

endmodule
