// ----------------------------------------------------------------------------
// gde_sync2.sv : two-stage level synchronizer
// ----------------------------------------------------------------------------
module gde_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // no reset, so the first stage sees only the foreign signal
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
