// ----------------------------------------------------------------------------
// gde_cal_fit.sv : phase unwrap and least-squares fit
// ----------------------------------------------------------------------------
module gde_cal_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active,
  // one CORDIC result
  input  logic               tone_valid,
  input  logic [2:0]         tone,
  input  logic [23:0]        angle,
  input  logic [25:0]        magnitude,
  input  logic [23:0]        threshold,
  // shared multiplier
  output logic signed [31:0] mul_a,
  output logic signed [16:0] mul_b,
  input  logic signed [47:0] mul_product,
  // results
  output logic               busy,
  output logic               weak_tone,
  output logic [23:0]        delay,
  output logic [23:0]        phase
);

  logic               fit_clk;
  logic [23:0]        angle_last;
  logic signed [27:0] unwrapped;
  logic signed [27:0] unwrapped_now;
  logic [23:0]        angle_step;
  logic signed [30:0] sum_phase;
  logic signed [47:0] sum_weighted;
  // The rounding drops the low 20 bits, and the delay wraps to 24 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [47:0] sum_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] weight;
  logic [5:0]         product_pipe;
  logic               first_tone;

  // ==========================================================================
  // Weights
  // ==========================================================================

  // round(-256 m_k / 168 2^12) for m_k = -7, -5, .. 7
  always_comb begin
    case (tone)
      3'd0:    weight = 17'sd43691;
      3'd1:    weight = 17'sd31208;
      3'd2:    weight = 17'sd18725;
      3'd3:    weight = 17'sd6242;
      3'd4:    weight = -17'sd6242;
      3'd5:    weight = -17'sd18725;
      3'd6:    weight = -17'sd31208;
      default: weight = -17'sd43691;
    endcase
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // The product of a tone is added five cycles after its angle, and the
  // rounded results one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_pipe <= '0;
    end else begin
      product_pipe <= {product_pipe[4:0], tone_valid};
    end
  end

  assign busy = |product_pipe;

  gde_clock_gate u_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gclk       (fit_clk)
  );

  // ==========================================================================
  // Unwrap
  // ==========================================================================

  assign angle_step    = angle - angle_last;
  assign unwrapped_now = (tone == 3'd0) ? 28'($signed(angle)) : unwrapped + 28'($signed(angle_step));

  always_ff @(posedge fit_clk) begin
    if (tone_valid) begin
      angle_last <= angle;
      unwrapped  <= unwrapped_now;
      mul_b      <= weight;
      first_tone <= (tone == 3'd0);
      if (tone == 3'd0) begin
        weak_tone <= (magnitude < {2'd0, threshold});
      end else begin
        weak_tone <= weak_tone | (magnitude < {2'd0, threshold});
      end
    end
  end

  // The phase sum and the multiplier take u_k one cycle after its angle.
  always_ff @(posedge fit_clk) begin
    if (product_pipe[0]) begin
      mul_a <= 32'(unwrapped);
      if (first_tone) begin
        sum_phase <= 31'(unwrapped);
      end else begin
        sum_phase <= sum_phase + 31'(unwrapped);
      end
    end
  end

  // ==========================================================================
  // Weighted sum
  // ==========================================================================

  assign sum_rounded = sum_weighted + 48'sd524288;

  always_ff @(posedge fit_clk) begin
    if (tone_valid && (tone == 3'd0)) begin
      sum_weighted <= '0;
    end else if (product_pipe[4]) begin
      sum_weighted <= sum_weighted + mul_product;
    end
    delay <= sum_rounded[43:20];
    phase <= sum_phase[26:3];
  end

endmodule
