// ----------------------------------------------------------------------------
// gde_xprop_tb.sv : four-state reset check of one level
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module gde_xprop_tb #(
  parameter string LEVEL = "gde_top"
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real DFE_HALF_NS    = 0.465;
  localparam real APB_HALF_NS    = 5.0;
  localparam real APB_PHASE_NS   = 2.001;
  localparam real RESET_MIN_NS   = 40.0;
  localparam int  PARTITION_HOLD = 8;
  localparam int  APB_ACTS       = 3;
  localparam int  PRINT_LIMIT    = 20;

  localparam bit  IS_TOP = (LEVEL == "gde_top");

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic dfe_clk;
  logic apb_clk;
  logic dfe_rst_n;
  logic apb_rst_n;
  bit   apb_acted;
  int   apb_edges_low;

  initial begin
    dfe_clk = 1'b0;
    forever begin
      #(DFE_HALF_NS);
      dfe_clk = ~dfe_clk;
    end
  end

  // The APB edges lie 1 ps off the 5 ps grid of the dfe_clk edges, so they
  // never meet, and the sampling below cannot race them.
  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF_NS);
      apb_clk = 1'b0;
      #(APB_HALF_NS);
    end
  end

  // ==========================================================================
  // Level under test
  // ==========================================================================

  // Every input other than the clocks and resets stays at 0: valids low,
  // data 0, test_mode 0 and scan_en 0.
  if (LEVEL == "gde_slice") begin : g_dut

    logic        ifft_out_valid;
    logic        ifft_out_first;
    logic [2:0]  ifft_out_ant;
    logic        cfr_valid;
    logic [2:0]  cfr_ant;
    logic        sts_tbl_drop;
    logic [3:0]  scan_out;

    gde_slice dut (
      .fh_valid      (1'b0),
      .fh_first      (1'b0),
      .fh_ant        (3'd0),
      .fh_i          (16'd0),
      .fh_q          (16'd0),
      .ifft_out_valid(ifft_out_valid),
      .ifft_out_first(ifft_out_first),
      .ifft_out_ant  (ifft_out_ant),
      .ifft_out_i    (),
      .ifft_out_q    (),
      .ifft_in_valid (1'b0),
      .ifft_in_ant   (3'd0),
      .ifft_in_i     (16'd0),
      .ifft_in_q     (16'd0),
      .cfr_valid     (cfr_valid),
      .cfr_ant       (cfr_ant),
      .cfr_i         (),
      .cfr_q         (),
      .dfe_clk       (dfe_clk),
      .dfe_rst_n     (dfe_rst_n),
      .coef_valid    (1'b0),
      .coef_beat     (2'd0),
      .coef_ant      (3'd0),
      .coef_data     (32'd0),
      .tbl_we        (1'b0),
      .tbl_addr      (8'd0),
      .tbl_data      (32'd0),
      .ctl_fd_enable (1'b0),
      .ctl_td_enable (1'b0),
      .ctl_fd_commit (1'b0),
      .ctl_td_commit (1'b0),
      .sts_tbl_drop  (sts_tbl_drop),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (4'd0),
      .scan_out      (scan_out)
    );

    task automatic look();
      mark("ifft_out_valid", $isunknown(ifft_out_valid));
      mark("ifft_out_first", $isunknown(ifft_out_first));
      mark("ifft_out_ant",   $isunknown(ifft_out_ant));
      mark("cfr_valid",      $isunknown(cfr_valid));
      mark("cfr_ant",        $isunknown(cfr_ant));
      mark("sts_tbl_drop",   $isunknown(sts_tbl_drop));
      mark("scan_out",       $isunknown(scan_out));
    endtask

  end else if (LEVEL == "gde_cal") begin : g_dut

    logic        est_valid;
    logic [4:0]  est_ant;
    logic        sts_busy;
    logic        sts_done;
    logic [3:0]  sts_void;
    logic        sts_clamp;
    logic [3:0]  scan_out;

    gde_cal dut (
      .lb_valid      (1'b0),
      .lb_ant        (5'd0),
      .lb_i          (16'd0),
      .lb_q          (16'd0),
      .dfe_clk       (dfe_clk),
      .dfe_rst_n     (dfe_rst_n),
      .test_mode     (1'b0),
      .scan_in       (4'd0),
      .scan_en       (1'b0),
      .scan_out      (scan_out),
      .cfg_frame     (1'b0),
      .cfg_start     (1'b0),
      .cfg_abort     (1'b0),
      .cfg_ant       (5'd0),
      .cfg_window    (12'd0),
      .cfg_threshold (24'd0),
      .cfg_target    (24'd0),
      .cfg_gain      (4'd0),
      .cfg_frac_time (1'b0),
      .cfg_fft_log2  (4'd0),
      .cfg_first_bin (16'd0),
      .cfg_loop_delay(16'd0),
      .cfg_fd_commit (1'b0),
      .cfg_commit    (1'b0),
      .cfg_seed_d_int(5'd0),
      .cfg_seed_mu   (17'd0),
      .cfg_seed_ramp (32'd0),
      .cfg_seed_start(32'd0),
      .cfg_seed_own  (1'b0),
      .tbl_we        (1'b0),
      .tbl_addr      (8'd0),
      .tbl_data      (32'd0),
      .est_valid     (est_valid),
      .est_ant       (est_ant),
      .est_d_int     (),
      .est_mu        (),
      .est_ramp      (),
      .est_start     (),
      .sts_busy      (sts_busy),
      .sts_done      (sts_done),
      .sts_void      (sts_void),
      .sts_clamp     (sts_clamp),
      .sts_delay     (),
      .sts_phase     ()
    );

    task automatic look();
      mark("est_valid", $isunknown(est_valid));
      mark("est_ant",   $isunknown(est_ant));
      mark("sts_busy",  $isunknown(sts_busy));
      mark("sts_done",  $isunknown(sts_done));
      mark("sts_void",  $isunknown(sts_void));
      mark("sts_clamp", $isunknown(sts_clamp));
      mark("scan_out",  $isunknown(scan_out));
    endtask

  end else if (LEVEL == "gde_top") begin : g_dut

    logic [3:0]  ifft_out_valid;
    logic [3:0]  ifft_out_first;
    logic [11:0] ifft_out_ant;
    logic [3:0]  cfr_valid;
    logic [11:0] cfr_ant;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [23:0] scan_out;

    gde_top dut (
      .fh_valid       (4'd0),
      .fh_first       (4'd0),
      .fh_ant         (12'd0),
      .fh_i           (64'd0),
      .fh_q           (64'd0),
      .fh_frame_strobe(1'b0),
      .ifft_out_valid (ifft_out_valid),
      .ifft_out_first (ifft_out_first),
      .ifft_out_ant   (ifft_out_ant),
      .ifft_out_i     (),
      .ifft_out_q     (),
      .ifft_in_valid  (4'd0),
      .ifft_in_ant    (12'd0),
      .ifft_in_i      (64'd0),
      .ifft_in_q      (64'd0),
      .cfr_valid      (cfr_valid),
      .cfr_ant        (cfr_ant),
      .cfr_i          (),
      .cfr_q          (),
      .lb_valid       (1'b0),
      .lb_ant         (5'd0),
      .lb_i           (16'd0),
      .lb_q           (16'd0),
      .apb_psel       (1'b0),
      .apb_penable    (1'b0),
      .apb_pwrite     (1'b0),
      .apb_paddr      (12'd0),
      .apb_pwdata     (32'd0),
      .apb_prdata     (),
      .apb_pready     (apb_pready),
      .apb_pslverr    (apb_pslverr),
      .dfe_clk        (dfe_clk),
      .apb_clk        (apb_clk),
      .dfe_rst_n      (dfe_rst_n),
      .apb_rst_n      (apb_rst_n),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (24'd0),
      .scan_out       (scan_out)
    );

    // The partitions' own control outputs are checked inside the top as well,
    // where their reset comes through the top's reset control.
    task automatic look();
      mark("ifft_out_valid",        $isunknown(ifft_out_valid));
      mark("ifft_out_first",        $isunknown(ifft_out_first));
      mark("ifft_out_ant",          $isunknown(ifft_out_ant));
      mark("cfr_valid",             $isunknown(cfr_valid));
      mark("cfr_ant",               $isunknown(cfr_ant));
      mark("apb_pready",            $isunknown(apb_pready) && apb_acted);
      mark("apb_pslverr",           $isunknown(apb_pslverr) && apb_acted);
      mark("scan_out",              $isunknown(scan_out));
      mark("u_slice0.sts_tbl_drop", $isunknown(dut.u_slice0.sts_tbl_drop));
      mark("u_slice1.sts_tbl_drop", $isunknown(dut.u_slice1.sts_tbl_drop));
      mark("u_slice2.sts_tbl_drop", $isunknown(dut.u_slice2.sts_tbl_drop));
      mark("u_slice3.sts_tbl_drop", $isunknown(dut.u_slice3.sts_tbl_drop));
      mark("u_cal.est_valid",       $isunknown(dut.u_cal.est_valid));
      mark("u_cal.est_ant",         $isunknown(dut.u_cal.est_ant));
      mark("u_cal.sts_busy",        $isunknown(dut.u_cal.sts_busy));
      mark("u_cal.sts_done",        $isunknown(dut.u_cal.sts_done));
      mark("u_cal.sts_void",        $isunknown(dut.u_cal.sts_void));
      mark("u_cal.sts_clamp",       $isunknown(dut.u_cal.sts_clamp));
    endtask

  end

  // ==========================================================================
  // Check
  // ==========================================================================

  bit    checking;
  string phase;
  int    cycle;
  string unknown_now [$];
  int    ports;
  int    unknown_at_start;
  int    first_cycle [string];
  string first_phase [string];
  int    bad_cycles;
  int    good_cycles;

  task automatic mark(input string name, input bit unknown);
    ports++;
    if (unknown) begin
      unknown_now.push_back(name);
    end
  endtask

  // Outputs are sampled at each falling edge of dfe_clk, away from every
  // rising edge of both clocks.
  always @(negedge dfe_clk) begin
    if (checking) begin
      string names;

      cycle++;
      unknown_now.delete();
      ports = 0;
      g_dut.look();

      if (unknown_now.size() == 0) begin
        good_cycles++;
      end else begin
        names = "";
        foreach (unknown_now[index]) begin
          names = {names, " ", unknown_now[index]};
          if (!first_cycle.exists(unknown_now[index])) begin
            first_cycle[unknown_now[index]] = cycle;
            first_phase[unknown_now[index]] = phase;
          end
        end
        bad_cycles++;
        if (bad_cycles <= PRINT_LIMIT) begin
          $display("XPROP %s: cycle %0d %s, unknown:%s", LEVEL, cycle, phase, names);
        end
      end
    end
  end

  task automatic report();
    string names;

    if (bad_cycles == 0) begin
      $display("XPROP PASS %s: %0d control outputs known in %0d checked cycles, %0d of them unknown at the start",
               LEVEL, ports, good_cycles, unknown_at_start);
    end else begin
      names = "";
      foreach (first_cycle[name]) begin
        names = {names, " ", name};
        $display("XPROP %s: %s first unknown in cycle %0d %s",
                 LEVEL, name, first_cycle[name], first_phase[name]);
      end
      $error("XPROP FAIL %s: unknown in %0d of %0d checked cycles:%s",
             LEVEL, bad_cycles, bad_cycles + good_cycles, names);
    end
  endtask

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  int  check_cycles;
  real fall_ns;

  // Both resets fall together before the first clock edge, while every
  // register and memory is still unknown, and are held for their minimum
  // length. A run with the resets high first would let the RTL settle
  // through its optimistic if statements and hide a missing reset.
  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 400;
    end
    dfe_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking  = 1'b0;
    apb_acted = 1'b1;
    phase     = "in reset";
    cycle     = 0;

    // a record of the start, to show that it is unknown
    #0.1;
    unknown_now.delete();
    ports = 0;
    g_dut.look();
    unknown_at_start = unknown_now.size();

    dfe_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fall_ns   = $realtime;
    apb_acted = 1'b0;

    // Each output is judged from the edge of its clock at which the
    // synchronous resets act: the first after the fall in a partition, the
    // second at the top, where a register follows the reset synchronizer.
    @(posedge dfe_clk);
    if (IS_TOP) begin
      @(posedge dfe_clk);
    end
    #0.1;
    checking = 1'b1;
    if (IS_TOP) begin
      #(fall_ns + RESET_MIN_NS - $realtime);
    end else begin
      repeat (PARTITION_HOLD - 1) @(posedge dfe_clk);
      @(negedge dfe_clk);
      #0.1;
    end

    dfe_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    phase     = "after release";
    cycle     = 0;
    repeat (check_cycles) @(posedge dfe_clk);
    @(negedge dfe_clk);
    #0.1;
    report();
    $finish;
  end

  // APB outputs wait for the third apb_clk edge after the fall, since two
  // register stages follow the APB reset synchronizer.
  always @(posedge apb_clk) begin
    if (apb_rst_n) begin
      apb_edges_low = 0;
    end else if (!apb_acted) begin
      apb_edges_low++;
      if (apb_edges_low == APB_ACTS) begin
        #0.1;
        apb_acted = 1'b1;
      end
    end
  end

endmodule
