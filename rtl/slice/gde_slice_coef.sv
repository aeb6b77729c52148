// ----------------------------------------------------------------------------
// gde_slice_coef.sv : shadow and active coefficient sets
// ----------------------------------------------------------------------------
module gde_slice_coef (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             coef_valid,
  input  logic [1:0]       coef_beat,
  input  logic [2:0]       coef_ant,
  input  logic [31:0]      coef_data,
  input  logic             fd_commit,
  input  logic             td_commit,

  output logic [7:0][4:0]  active_d_int,
  output logic [7:0][16:0] active_mu,
  output logic [7:0][31:0] active_ramp,
  output logic [7:0][31:0] active_start
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        beat_valid;
  logic [1:0]  beat_number;
  logic [2:0]  beat_ant;
  logic [31:0] beat_data;
  logic        fd_commit_q;
  logic        td_commit_q;
  logic        beat_data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_number <= '0;
      beat_ant    <= '0;
      fd_commit_q <= 1'b0;
      td_commit_q <= 1'b0;
    end else begin
      beat_valid  <= coef_valid;
      beat_number <= coef_beat;
      beat_ant    <= coef_ant;
      fd_commit_q <= fd_commit;
      td_commit_q <= td_commit;
    end
  end

  gde_clock_gate u_beat_data_gate (
    .clk        (clk),
    .enable     (coef_valid),
    .test_enable(scan_en),
    .gclk       (beat_data_clock)
  );

  // read only together with beat_valid
  always_ff @(posedge beat_data_clock) begin
    beat_data <= coef_data;
  end

  // ==========================================================================
  // Beat collection
  // ==========================================================================

  logic        delay_beat;
  logic        ramp_beat;
  logic        start_beat;
  logic        delay_clock;
  logic        ramp_clock;
  logic [4:0]  collect_d_int;
  logic [16:0] collect_mu;
  logic [31:0] collect_ramp;

  assign delay_beat = beat_valid && (beat_number == 2'd0);
  assign ramp_beat  = beat_valid && (beat_number == 2'd1);
  assign start_beat = beat_valid && (beat_number == 2'd2);

  gde_clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (delay_beat || !rst_n),
    .test_enable(scan_en),
    .gclk       (delay_clock)
  );

  gde_clock_gate u_ramp_gate (
    .clk        (clk),
    .enable     (ramp_beat || !rst_n),
    .test_enable(scan_en),
    .gclk       (ramp_clock)
  );

  always_ff @(posedge delay_clock) begin
    if (!rst_n) begin
      collect_d_int <= '0;
      collect_mu    <= '0;
    end else begin
      collect_d_int <= beat_data[21:17];
      collect_mu    <= beat_data[16:0];
    end
  end

  always_ff @(posedge ramp_clock) begin
    if (!rst_n) begin
      collect_ramp <= '0;
    end else begin
      collect_ramp <= beat_data;
    end
  end

  // ==========================================================================
  // Shadow sets
  // ==========================================================================

  logic [7:0][4:0]  shadow_d_int;
  logic [7:0][16:0] shadow_mu;
  logic [7:0][31:0] shadow_ramp;
  logic [7:0][31:0] shadow_start;

  for (genvar ant = 0; ant < 8; ant++) begin : g_shadow
    logic        shadow_clock;
    logic [4:0]  d_int;
    logic [16:0] mu;
    logic [31:0] ramp;
    logic [31:0] start;

    gde_clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     ((start_beat && (beat_ant == ant)) || !rst_n),
      .test_enable(scan_en),
      .gclk       (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      if (!rst_n) begin
        d_int <= '0;
        mu    <= '0;
        ramp  <= '0;
        start <= '0;
      end else begin
        d_int <= collect_d_int;
        mu    <= collect_mu;
        ramp  <= collect_ramp;
        start <= beat_data;
      end
    end

    assign shadow_d_int[ant] = d_int;
    assign shadow_mu[ant]    = mu;
    assign shadow_ramp[ant]  = ramp;
    assign shadow_start[ant] = start;
  end

  // ==========================================================================
  // Active sets
  // ==========================================================================

  // One gate for each commit, because a commit loads all eight antennas.
  logic fd_clock;
  logic td_clock;

  gde_clock_gate u_fd_gate (
    .clk        (clk),
    .enable     (fd_commit_q || !rst_n),
    .test_enable(scan_en),
    .gclk       (fd_clock)
  );

  gde_clock_gate u_td_gate (
    .clk        (clk),
    .enable     (td_commit_q || !rst_n),
    .test_enable(scan_en),
    .gclk       (td_clock)
  );

  always_ff @(posedge fd_clock) begin
    if (!rst_n) begin
      active_ramp  <= '0;
      active_start <= '0;
    end else begin
      active_ramp  <= shadow_ramp;
      active_start <= shadow_start;
    end
  end

  always_ff @(posedge td_clock) begin
    if (!rst_n) begin
      active_d_int <= '0;
      active_mu    <= '0;
    end else begin
      active_d_int <= shadow_d_int;
      active_mu    <= shadow_mu;
    end
  end

endmodule
