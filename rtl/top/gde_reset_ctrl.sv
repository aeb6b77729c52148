// ----------------------------------------------------------------------------
// gde_reset_ctrl.sv : reset synchronizers and reset distribution
// ----------------------------------------------------------------------------
module gde_reset_ctrl (
  input  logic dfe_clk,
  input  logic apb_clk,
  input  logic dfe_rst_n,
  input  logic apb_rst_n,
  input  logic test_mode,
  output logic dfe_reset_n,
  output logic apb_reset_n,
  output logic apb_dfe_ready
);

  logic dfe_sync_n;
  logic dfe_reset_q;
  logic apb_sync_n;
  logic apb_reset_stage1;
  logic apb_reset_stage2;
  logic apb_view_n;
  logic apb_view_stage1;
  logic apb_view_stage2;

  // dfe_clk domain
  // The synchronizer's output falls with the pin through its clear, so a
  // plain register follows it: the partitions' reset pins and the store's
  // clock-gate enables then see only a register. Three stages and the
  // register release every partition and the top's own logic on the fourth
  // edge, and the assertion reaches them on the second.
  gde_reset_sync #(
    .STAGES(3)
  ) u_dfe_sync (
    .clk      (dfe_clk),
    .rst_n_in (dfe_rst_n),
    .test_mode(test_mode),
    .rst_n_out(dfe_sync_n)
  );

  always_ff @(posedge dfe_clk) begin
    dfe_reset_q <= dfe_sync_n;
  end

  // Scan needs the reset under pin control. A gate rather than a multiplexer,
  // because synthesis mapped the multiplexer with a consensus term that kept
  // the pin on the path while test_mode is 0. In test mode the pin asserts at
  // once and the release follows the register by one edge.
  assign dfe_reset_n = dfe_reset_q & (dfe_rst_n | ~test_mode);

  // apb_clk domain
  gde_reset_sync u_apb_sync (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_sync_n)
  );

  // dfe reset as seen on apb_clk
  gde_reset_sync u_apb_dfe_sync (
    .clk      (apb_clk),
    .rst_n_in (dfe_rst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_view_n)
  );

  // Both synchronizer outputs fall asynchronously, so each passes two plain
  // stages before the bridge. No bridge flip-flop then samples an assertion
  // edge, and a first stage that goes metastable on it has a whole cycle to
  // resolve. The bridge sees apb_rst_n on the third edge after it falls and
  // is released on the fifth after it rises. The view of dfe_rst_n releases
  // on the fourth edge, well after the dfe_clk side has left reset.
  always_ff @(posedge apb_clk) begin
    apb_reset_stage1 <= apb_sync_n;
    apb_reset_stage2 <= apb_reset_stage1;
    apb_view_stage1  <= apb_view_n;
    apb_view_stage2  <= apb_view_stage1;
  end

  // As on the dfe_clk side, a gate lets the pin assert the bridge's reset at
  // once in test mode, so that a power-up in test mode does not leave the
  // bridge's reset unknown until the stages have been clocked twice.
  assign apb_reset_n   = apb_reset_stage2 & (apb_rst_n | ~test_mode);
  assign apb_dfe_ready = apb_view_stage2;

endmodule
