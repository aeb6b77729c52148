// ----------------------------------------------------------------------------
// gde_apb_bridge.sv : APB3 to dfe_clk request/acknowledge bridge
// ----------------------------------------------------------------------------
module gde_apb_bridge (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        apb_dfe_ready,
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  // a transfer is taken from its setup phase, so the enable is not needed
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // byte lanes are not decoded
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // register side
  input  logic        dfe_clk,
  input  logic        dfe_reset_n,
  output logic        reg_pending,
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        request;
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;

  logic        request_seen;
  logic        armed;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  logic        transfer;
  logic        launch;

  // ==========================================================================
  // APB side
  // ==========================================================================

  gde_sync2 u_ack_sync (
    .clk(apb_clk),
    .d  (ack),
    .q  (ack_seen)
  );

  assign transfer = apb_psel & ~ready;
  assign launch   = transfer & ~request & apb_dfe_ready & ~ack_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      request   <= 1'b0;
      ready     <= 1'b0;
      error     <= 1'b0;
      read_data <= '0;
    end else begin
      ready <= 1'b0;
      error <= 1'b0;

      if (request) begin
        if (!apb_dfe_ready) begin
          request <= 1'b0;
          ready   <= 1'b1;
          error   <= 1'b1;
        end else if (ack_seen) begin
          request   <= 1'b0;
          ready     <= 1'b1;
          error     <= ack_error;
          read_data <= ack_rdata;
        end
      end else if (transfer && !apb_dfe_ready) begin
        ready <= 1'b1;
        error <= 1'b1;
      end else if (launch) begin
        request <= 1'b1;
      end
    end
  end

  // Loaded only when a request rises. After an APB reset the dfe_clk side
  // can still take the request that was in flight, and it must see that
  // access and no other.
  always_ff @(posedge apb_clk) begin
    if (launch && apb_reset_n) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
    end
  end

  assign apb_pready  = ready;
  assign apb_pslverr = error;
  assign apb_prdata  = read_data;

  // ==========================================================================
  // dfe_clk side
  // ==========================================================================

  gde_sync2 u_request_sync (
    .clk(dfe_clk),
    .d  (request),
    .q  (request_seen)
  );

  // After a reset a request that is already high may be stale, so wait
  // for it to fall once. The access is taken in one cycle and performed in
  // the next, so the register file sees it from a flip-flop.
  assign reg_pending = armed & request_seen & ~ack & ~reg_access;

  always_ff @(posedge dfe_clk) begin
    if (!dfe_reset_n) begin
      armed      <= 1'b0;
      reg_access <= 1'b0;
      ack        <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      reg_access <= reg_pending & reg_ready;
      if (reg_access) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge dfe_clk) begin
    if (reg_access) begin
      ack_rdata <= reg_rdata;
      ack_error <= reg_error;
    end
  end

  assign reg_write = hold_write;
  assign reg_addr  = hold_addr;
  assign reg_wdata = hold_wdata;

endmodule
