// ----------------------------------------------------------------------------
// gde_cordic.sv : iterative vectoring CORDIC, 16 steps
// ----------------------------------------------------------------------------
module gde_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  output logic               done,
  output logic [23:0]        angle,
  output logic [25:0]        magnitude
);

  logic               busy;
  logic               work_clk;
  logic [3:0]         step;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [23:0]        z;
  logic signed [25:0] x_shift;
  logic signed [25:0] y_shift;
  logic [23:0]        step_angle;
  logic               y_positive;

  // ==========================================================================
  // Angle table
  // ==========================================================================

  // atan(2^-i) in turns, scaled by 2^24
  always_comb begin
    case (step)
      4'd0:    step_angle = 24'd2097152;
      4'd1:    step_angle = 24'd1238021;
      4'd2:    step_angle = 24'd654136;
      4'd3:    step_angle = 24'd332050;
      4'd4:    step_angle = 24'd166669;
      4'd5:    step_angle = 24'd83416;
      4'd6:    step_angle = 24'd41718;
      4'd7:    step_angle = 24'd20860;
      4'd8:    step_angle = 24'd10430;
      4'd9:    step_angle = 24'd5215;
      4'd10:   step_angle = 24'd2608;
      4'd11:   step_angle = 24'd1304;
      4'd12:   step_angle = 24'd652;
      4'd13:   step_angle = 24'd326;
      4'd14:   step_angle = 24'd163;
      default: step_angle = 24'd81;
    endcase
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start | (busy & (step != 4'd15));
      done <= busy & (step == 4'd15);
    end
  end

  gde_clock_gate u_gate (
    .clk        (clk),
    .enable     (start | busy),
    .test_enable(scan_en),
    .gclk       (work_clk)
  );

  // ==========================================================================
  // Rotation
  // ==========================================================================

  assign x_shift    = x >>> step;
  assign y_shift    = y >>> step;
  assign y_positive = ~y[25];

  // A vector in the left half-plane is turned by half a turn first.
  always_ff @(posedge work_clk) begin
    if (start) begin
      step <= '0;
      if (x_in[23]) begin
        x <= -26'(x_in);
        y <= -26'(y_in);
        z <= 24'h800000;
      end else begin
        x <= 26'(x_in);
        y <= 26'(y_in);
        z <= '0;
      end
    end else begin
      step <= step + 4'd1;
      if (y_positive) begin
        x <= x + y_shift;
        y <= y - x_shift;
        z <= z + step_angle;
      end else begin
        x <= x - y_shift;
        y <= y + x_shift;
        z <= z - step_angle;
      end
    end
  end

  assign angle     = z;
  assign magnitude = x;

endmodule
