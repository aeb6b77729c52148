// ----------------------------------------------------------------------------
// gde_mul_signed.sv : signed multiplier, full product
// ----------------------------------------------------------------------------
module gde_mul_signed #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  assign product = a * b;

endmodule
