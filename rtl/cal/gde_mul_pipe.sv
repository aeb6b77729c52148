// ----------------------------------------------------------------------------
// gde_mul_pipe.sv : two-stage signed multiplier
// ----------------------------------------------------------------------------
module gde_mul_pipe #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int P_WIDTH = A_WIDTH + B_WIDTH,
  parameter int PARTS   = 2
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [P_WIDTH-1:0] product
);

  localparam int FullWidth = A_WIDTH + B_WIDTH;
  localparam int Chunk     = B_WIDTH / PARTS;

  logic signed [FullWidth-1:0] part_shifted [PARTS];
  // The top bits of the sum are dropped when P_WIDTH is narrower than the
  // full product, and synthesis removes the logic behind them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [FullWidth-1:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Stage 1: partial products
  // ==========================================================================

  // b is cut into PARTS slices. The lower slices are unsigned and get a zero
  // sign bit, and the top slice, which takes the remainder, is signed.
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    localparam int Low   = k * Chunk;
    localparam int Width = (k == PARTS - 1) ? B_WIDTH - Low : Chunk;
    localparam int Extra = (k == PARTS - 1) ? 0 : 1;

    logic signed [Width+Extra-1:0]         slice;
    logic signed [A_WIDTH+Width+Extra-1:0] part;
    logic signed [A_WIDTH+Width+Extra-1:0] part_q;

    if (k == PARTS - 1) begin : g_top
      assign slice = b[B_WIDTH-1:Low];
    end else begin : g_low
      assign slice = {1'b0, b[Low+Width-1:Low]};
    end

    gde_mul_signed #(
      .A_WIDTH(A_WIDTH),
      .B_WIDTH(Width + Extra)
    ) u_mul (
      .a      (a),
      .b      (slice),
      .product(part)
    );

    always_ff @(posedge clk) begin
      part_q <= part;
    end

    assign part_shifted[k] = FullWidth'(part_q) <<< Low;
  end

  // ==========================================================================
  // Stage 2: final sum
  // ==========================================================================

  always_comb begin
    sum = '0;
    for (int k = 0; k < PARTS; k++) begin
      sum = sum + part_shifted[k];
    end
  end

  always_ff @(posedge clk) begin
    product <= sum[P_WIDTH-1:0];
  end

endmodule
