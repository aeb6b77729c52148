// ----------------------------------------------------------------------------
// gde_cal_split.sv : correction split into a coefficient set
// ----------------------------------------------------------------------------
module gde_cal_split (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  // loop state and settings
  input  logic [21:0]        state_delay,
  input  logic [23:0]        state_phase,
  input  logic               was_set,
  input  logic [4:0]         last_d_int,
  input  logic               frac_time,
  input  logic [3:0]         fft_log2,
  input  logic [15:0]        first_bin,
  // shared multiplier
  output logic signed [31:0] mul_a,
  output logic signed [16:0] mul_b,
  input  logic [31:0]        mul_product,
  // set
  output logic               done,
  output logic [4:0]         d_int,
  output logic [16:0]        mu,
  output logic [31:0]        ramp,
  output logic [31:0]        start_phase
);

  logic               work_clk;
  logic [7:0]         step;
  logic [20:0]        rounded;
  logic signed [21:0] offset;
  logic               keep;
  logic [5:0]         whole;
  logic signed [16:0] fraction;
  logic signed [31:0] fraction_shifted;
  logic [4:0]         ramp_shift;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      step <= {step[6:0], start};
      done <= step[7];
    end
  end

  gde_clock_gate u_gate (
    .clk        (clk),
    .enable     (start | (|step)),
    .test_enable(scan_en),
    .gclk       (work_clk)
  );

  // ==========================================================================
  // Integer part with hysteresis
  // ==========================================================================

  // Keep the last d_int while R stays within -0.25 and +1.25 of it.
  assign offset = $signed({1'b0, rounded}) - $signed({2'b0, last_d_int, 15'd0});
  assign keep   = was_set & (offset >= -22'sd8192) & (offset <= 22'sd40960);
  assign whole  = rounded[20:15];

  // ==========================================================================
  // Fraction in mu or in the ramp
  // ==========================================================================

  assign ramp_shift    = 5'd17 - {1'b0, fft_log2};
  assign mul_a         = ramp;
  assign mul_b         = 17'($signed(first_bin));

  always_ff @(posedge work_clk) begin
    // round to 15 fraction bits
    if (start) begin
      rounded <= 21'((23'(state_delay) + 23'd1) >> 1);
    end

    // integer part
    if (step[0]) begin
      if (keep) begin
        d_int <= last_d_int;
      end else if (whole > 6'd31) begin
        d_int <= 5'd31;
      end else begin
        d_int <= whole[4:0];
      end
    end

    // fraction, -0.25 to 1.25
    if (step[1]) begin
      fraction <= 17'($signed({1'b0, rounded}) - $signed({2'b0, d_int, 15'd0}));
    end

    // mu or ramp
    if (step[2]) begin
      fraction_shifted <= 32'(fraction) <<< ramp_shift;
      mu               <= frac_time ? fraction : 17'd0;
    end
    if (step[3]) begin
      ramp <= frac_time ? 32'd0 : 32'd0 - fraction_shifted;
    end

    // start phase, once the product of ramp and first_bin is out
    if (step[7]) begin
      start_phase <= {state_phase, 8'd0} + mul_product;
    end
  end

endmodule
