// ----------------------------------------------------------------------------
// gde_cal_loop.sv : per-antenna tracking loop and state
// ----------------------------------------------------------------------------
module gde_cal_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [4:0]         ant,
  // measurement and settings
  input  logic [23:0]        delay,
  input  logic [23:0]        phase,
  input  logic [23:0]        target,
  input  logic [3:0]         gain,
  input  logic [3:0]         fft_log2,
  input  logic [15:0]        first_bin,
  input  logic [4:0]         seed_d_int,
  input  logic [16:0]        seed_mu,
  input  logic [31:0]        seed_ramp,
  input  logic [31:0]        seed_start,
  input  logic               seed_own,
  // shared multiplier
  output logic signed [31:0] mul_a,
  output logic signed [16:0] mul_b,
  input  logic [31:0]        mul_product,
  // issued set
  input  logic               issue,
  input  logic [4:0]         issue_d_int,
  // results
  output logic               done,
  output logic               clamp,
  output logic [21:0]        state_delay,
  output logic [23:0]        state_phase,
  output logic               was_set,
  output logic [4:0]         last_d_int
);

  localparam logic signed [31:0] DelayLow  = 32'(gde_farrow_pkg::FARROW_CENTRE) <<< 16;
  localparam logic signed [31:0] DelayHigh = 32'sd32 <<< 16;

  logic               work_clk;
  logic               flag_clk;
  logic [5:0]         step;
  logic               sram_ce;
  logic               sram_we;
  logic [45:0]        sram_rdata;
  logic [45:0]        state_read;

  logic [31:0]        valid_flag;
  logic [4:0]         issued [32];

  logic signed [23:0] residual;
  logic signed [23:0] residual_phase;
  logic signed [45:0] ramp_shifted;
  logic signed [29:0] ramp_delay;
  logic signed [31:0] seed_base;
  logic [4:0]         seed_applied;
  logic signed [31:0] seed_partial;
  logic signed [24:0] residual_biased;
  logic signed [24:0] phase_biased;
  logic signed [23:0] residual_step;
  logic signed [23:0] phase_step;
  logic signed [31:0] delay_sum;
  logic [23:0]        phase_update;
  logic [23:0]        start_phase;

  // F keeps the top 30 bits of its sum, and P the top 24 bits of its own.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [45:0] ramp_rounded;
  logic [31:0]        start_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [24:0] round_bias;
  logic [23:0]        seed_phase;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // a set below the Farrow centre is applied at the centre
  assign seed_applied = (seed_d_int < 5'(gde_farrow_pkg::FARROW_CENTRE)) ? 5'(gde_farrow_pkg::FARROW_CENTRE)
                                                                         : seed_d_int;

  // One bit a step. The state is read with start and arrives in step 0, the
  // product arrives in step 3, and the new state is written in step 5.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      step <= {step[4:0], start};
      done <= step[5];
    end
  end

  gde_clock_gate u_work_gate (
    .clk        (clk),
    .enable     (start | (|step)),
    .test_enable(scan_en),
    .gclk       (work_clk)
  );

  // ==========================================================================
  // State memory
  // ==========================================================================

  assign sram_ce = start | step[5];
  assign sram_we = step[5];

  gde_sram_32x46 u_track_state (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (ant),
    .wdata({state_delay, state_phase}),
    .rdata(sram_rdata)
  );

  // ==========================================================================
  // Operands
  // ==========================================================================

  // F(ramp) = (2^15 - ramp 2^L) >>> 16
  assign ramp_rounded = 46'sd32768 - ramp_shifted;

  // round(x, g) adds 2^(g-1) before the shift
  assign round_bias = (gain == 4'd0) ? 25'sd0 : (25'sd1 <<< (gain - 4'd1));

  // phase at bin 0 of the seed set
  assign start_sum  = seed_start - mul_product;
  assign seed_phase = start_phase + residual_phase;

  always_ff @(posedge work_clk) begin
    // operands, while the state is read
    if (start) begin
      residual       <= target - delay;
      residual_phase <= 24'd0 - phase;
      ramp_shifted   <= 46'($signed(seed_ramp)) <<< fft_log2;
      seed_base      <= (32'(seed_applied) <<< 16) + (32'($signed(seed_mu)) <<< 1);
      mul_a          <= seed_ramp;
      mul_b          <= 17'($signed(first_bin));
      // The state carries on only while the store holds the estimate made
      // from it, else the paths applied another set and the seed is redone.
      was_set        <= valid_flag[ant] & seed_own;
      last_d_int     <= issued[ant];
    end

    // state arrives, rounding offsets
    if (step[0]) begin
      state_read      <= sram_rdata;
      ramp_delay      <= ramp_rounded[45:16];
      residual_biased <= 25'(residual) + round_bias;
      phase_biased    <= 25'(residual_phase) + round_bias;
    end

    // partial sums
    if (step[1]) begin
      seed_partial  <= seed_base + 32'(ramp_delay);
      residual_step <= 24'(residual_biased >>> gain);
      phase_step    <= 24'(phase_biased >>> gain);
    end

    // delay sum and tracked phase
    if (step[2]) begin
      if (was_set) begin
        delay_sum <= 32'(state_read[45:24]) + 32'(residual_step);
      end else begin
        delay_sum <= seed_partial + 32'(residual);
      end
      phase_update <= state_read[23:0] + phase_step;
    end

    // product arrives, seed phase
    if (step[3]) begin
      start_phase <= start_sum[31:8];
    end

    // saturate to the delay range
    if (step[4]) begin
      if (delay_sum < DelayLow) begin
        state_delay <= DelayLow[21:0];
        clamp       <= 1'b1;
      end else if (delay_sum > DelayHigh) begin
        state_delay <= DelayHigh[21:0];
        clamp       <= 1'b1;
      end else begin
        state_delay <= delay_sum[21:0];
        clamp       <= 1'b0;
      end
      state_phase <= was_set ? phase_update : seed_phase;
    end
  end

  // ==========================================================================
  // Flags and last d_int
  // ==========================================================================

  gde_clock_gate u_flag_gate (
    .clk        (clk),
    .enable     (issue | ~rst_n),
    .test_enable(scan_en),
    .gclk       (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      valid_flag <= '0;
      for (int k = 0; k < 32; k++) begin
        issued[k] <= '0;
      end
    end else begin
      valid_flag[ant] <= 1'b1;
      issued[ant]     <= issue_d_int;
    end
  end

endmodule
