// ----------------------------------------------------------------------------
// gde_horner_step.sv : one Horner multiply-add over two stages
// ----------------------------------------------------------------------------
module gde_horner_step (
  input  logic               clk,
  input  logic signed [23:0] coefficient,
  input  logic signed [16:0] mu,
  input  logic signed [23:0] addend,
  output logic signed [23:0] result
);

  // ==========================================================================
  // First stage: products
  // ==========================================================================

  // mu is split into a signed upper part and an unsigned lower byte, so that
  // each multiply fits a stage.
  logic signed [8:0]  mu_high;
  logic signed [8:0]  mu_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] product_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [32:0] product_low;

  assign mu_high = mu[16:8];
  assign mu_low  = {1'b0, mu[7:0]};

  gde_mul_signed #(.A_WIDTH(24), .B_WIDTH(9)) u_mul_high (
    .a      (coefficient),
    .b      (mu_high),
    .product(product_high)
  );

  gde_mul_signed #(.A_WIDTH(24), .B_WIDTH(9)) u_mul_low (
    .a      (coefficient),
    .b      (mu_low),
    .product(product_low)
  );

  // The upper product moves up by 8 bits, so its top two bits fall out of
  // the 39-bit sum below and are not kept.
  logic [30:0]        partial_high;
  logic signed [32:0] partial_low;
  logic signed [23:0] addend_q;

  always_ff @(posedge clk) begin
    partial_high <= product_high[30:0];
    partial_low  <= product_low;
    addend_q     <= addend;
  end

  // ==========================================================================
  // Second stage: round and add
  // ==========================================================================

  // The addend sits above the rounding half, so one sum gives
  // round(coefficient * mu, 17 to 2 fraction bits) + addend. Only bits
  // [38:15] are kept, which is the 24-bit wrap.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = {partial_high, 8'd0} + 39'(partial_low) + {addend_q, 15'h4000};

  always_ff @(posedge clk) begin
    result <= sum[38:15];
  end

endmodule
