// ----------------------------------------------------------------------------
// gde_saturate.sv : signed saturation to a narrower width
// ----------------------------------------------------------------------------
module gde_saturate #(
  parameter int IN_WIDTH  = 17,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam logic signed [OUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] MINIMUM = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  logic fits;

  // fits when every dropped bit equals the new sign bit
  assign fits = (value[IN_WIDTH-1:OUT_WIDTH-1] == {(IN_WIDTH-OUT_WIDTH+1){value[OUT_WIDTH-1]}});

  always_comb begin
    if (fits) begin
      result = value[OUT_WIDTH-1:0];
    end else if (value[IN_WIDTH-1]) begin
      result = MINIMUM;
    end else begin
      result = MAXIMUM;
    end
  end

endmodule
