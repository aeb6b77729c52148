// ----------------------------------------------------------------------------
// gde_farrow.sv : Farrow sub-filters and Horner evaluation
// ----------------------------------------------------------------------------
module gde_farrow
  import gde_farrow_pkg::*;
(
  input  logic                         clk,
  input  logic [FARROW_TAPS-1:0][31:0] taps,
  input  logic signed [16:0]           mu,
  output logic [31:0]                  result
);

  localparam int SUM_WIDTH = 38;

  // Coefficient H = factor * 2^shift with an odd factor. A product register
  // holds tap * factor in as many bits as that needs, so that no register bit
  // is constant, and a zero coefficient gets no register.
  function automatic int coefficient_shift(int value);
    int shift;
    shift = 0;
    while ((value != 0) && (((value >>> shift) & 1) == 0)) begin
      shift++;
    end
    return shift;
  endfunction

  // reads the package table where a generate needs a constant
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int coefficient(int row, int column);
    return int'(FARROW_COEF[row][column]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic int product_width(int factor);
    longint low;
    longint high;
    int     width;
    low   = (factor < 0) ? 64'sd32767 * factor : -64'sd32768 * factor;
    high  = (factor < 0) ? -64'sd32768 * factor : 64'sd32767 * factor;
    width = 1;
    while ((low < -(64'sd1 <<< (width - 1))) || (high > (64'sd1 <<< (width - 1)) - 1)) begin
      width++;
    end
    return width;
  endfunction

  // ==========================================================================
  // mu pipeline
  // ==========================================================================

  logic signed [16:0] mu_s5;
  logic signed [16:0] mu_s6;
  logic signed [16:0] mu_s7;
  logic signed [16:0] mu_s8;
  logic signed [16:0] mu_s9;
  logic signed [16:0] mu_s10;

  always_ff @(posedge clk) begin
    mu_s5  <= mu;
    mu_s6  <= mu_s5;
    mu_s7  <= mu_s6;
    mu_s8  <= mu_s7;
    mu_s9  <= mu_s8;
    mu_s10 <= mu_s9;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    // ========================================================================
    // Stage 5: sub-filter products
    // ========================================================================

    logic signed [15:0]          tap [FARROW_TAPS];
    logic signed [SUM_WIDTH-1:0] term [4][FARROW_TAPS];

    for (genvar k = 0; k < FARROW_TAPS; k++) begin : g_tap
      assign tap[k] = taps[k][31-16*channel -: 16];
    end

    for (genvar p = 0; p < 4; p++) begin : g_row
      for (genvar k = 0; k < FARROW_TAPS; k++) begin : g_column
        localparam int COEF   = coefficient(p, k);
        localparam int SHIFT  = coefficient_shift(COEF);
        localparam int FACTOR = COEF >>> SHIFT;
        localparam int WIDTH  = product_width(FACTOR);

        if (COEF != 0) begin : g_product
          localparam logic signed [39:0] FACTOR_WIDE = 40'(FACTOR);

          /* verilator lint_off UNUSEDSIGNAL */
          logic signed [39:0]      wide;
          /* verilator lint_on UNUSEDSIGNAL */
          logic signed [WIDTH-1:0] product;

          assign wide = 40'(tap[k]) * FACTOR_WIDE;

          always_ff @(posedge clk) begin
            product <= wide[WIDTH-1:0];
          end

          assign term[p][k] = SUM_WIDTH'(product) <<< SHIFT;
        end else begin : g_zero
          assign term[p][k] = '0;
        end
      end
    end

    // ========================================================================
    // Stage 6: sub-filter sums and rounding
    // ========================================================================

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [SUM_WIDTH-1:0] sum [4];
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [23:0]          v_s6 [4];

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        sum[p] = SUM_WIDTH'(1 << 13);
        for (int k = 0; k < FARROW_TAPS; k++) begin
          sum[p] = sum[p] + term[p][k];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < 4; p++) begin
        v_s6[p] <= sum[p][37:14];
      end
    end

    // ========================================================================
    // Stages 7 to 12: Horner steps
    // ========================================================================

    logic signed [23:0] v0_s7;
    logic signed [23:0] v0_s8;
    logic signed [23:0] v0_s9;
    logic signed [23:0] v0_s10;
    logic signed [23:0] v1_s7;
    logic signed [23:0] v1_s8;
    logic signed [23:0] a2_s8;
    logic signed [23:0] a1_s10;
    logic signed [23:0] a0_s12;

    always_ff @(posedge clk) begin
      v0_s7  <= v_s6[0];
      v0_s8  <= v0_s7;
      v0_s9  <= v0_s8;
      v0_s10 <= v0_s9;
      v1_s7  <= v_s6[1];
      v1_s8  <= v1_s7;
    end

    gde_horner_step u_step_a2 (
      .clk        (clk),
      .coefficient(v_s6[3]),
      .mu         (mu_s6),
      .addend     (v_s6[2]),
      .result     (a2_s8)
    );

    gde_horner_step u_step_a1 (
      .clk        (clk),
      .coefficient(a2_s8),
      .mu         (mu_s8),
      .addend     (v1_s8),
      .result     (a1_s10)
    );

    gde_horner_step u_step_a0 (
      .clk        (clk),
      .coefficient(a1_s10),
      .mu         (mu_s10),
      .addend     (v0_s10),
      .result     (a0_s12)
    );

    // ========================================================================
    // Output rounding and saturation
    // ========================================================================

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [24:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rounded = 25'(a0_s12) + 25'sd2;

    gde_saturate #(.IN_WIDTH(23), .OUT_WIDTH(16)) u_saturate (
      .value (rounded[24:2]),
      .result(result[31-16*channel -: 16])
    );

  end

endmodule
