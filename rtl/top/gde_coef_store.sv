// ----------------------------------------------------------------------------
// gde_coef_store.sv : coefficient sets of the 32 antennas
// ----------------------------------------------------------------------------
module gde_coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // software write
  input  logic        sw_write,
  input  logic [4:0]  sw_ant,
  input  logic [4:0]  sw_d_int,
  input  logic [16:0] sw_mu,
  input  logic [31:0] sw_ramp,
  input  logic [31:0] sw_start,

  // engine estimate
  input  logic        track_enable,
  input  logic        est_valid,
  input  logic [4:0]  est_ant,
  input  logic [4:0]  est_d_int,
  input  logic [16:0] est_mu,
  input  logic [31:0] est_ramp,
  input  logic [31:0] est_start,

  // dirty flags
  output logic [31:0] dirty,
  input  logic        take,
  input  logic [4:0]  take_ant,

  // shared read port
  input  logic        send_busy,
  input  logic [4:0]  send_ant,
  input  logic        readback,
  input  logic [4:0]  readback_ant,
  input  logic [4:0]  seed_ant,
  output logic        seed_wait,
  output logic [85:0] read_set,
  output logic [85:0] seed_set,
  output logic        seed_own,

  // software writes that the store took, one cycle later
  output logic        sw_taken,
  output logic [4:0]  sw_taken_ant
);

  logic [85:0] sets [32];
  logic [31:0] set_clk;
  logic [31:0] set_enable;
  logic [31:0] written;
  logic [31:0] changed;
  logic [31:0] own;

  logic        est_write;
  logic        sw_request;
  logic        sw_wait;
  logic        sw_go;
  logic        any_write;
  logic [4:0]  write_ant;
  logic [85:0] write_set;

  logic [4:0]  read_ant;
  logic        seed_load;
  logic        seed_clk;
  logic [4:0]  seed_held;
  logic        seed_written;
  logic        seed_stale;

  // ==========================================================================
  // Write bus
  // ==========================================================================

  // An estimate is written in the cycle it arrives. A software write in that
  // cycle to another antenna waits, since the staging set holds still. For
  // the same antenna the software set is taken and the estimate dropped,
  // which is the same as writing the estimate first. A software write that
  // waits gives way to a later estimate of its own antenna.
  assign est_write  = est_valid & track_enable;
  assign sw_request = sw_write | sw_wait;
  assign sw_go      = (sw_request & ~est_write) | (sw_write & est_write & (est_ant == sw_ant));
  assign any_write  = sw_go | est_write;
  assign write_ant  = sw_go ? sw_ant : est_ant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_wait <= 1'b0;
    end else begin
      sw_wait <= sw_request & est_write & (est_ant != sw_ant);
    end
  end

  // Reset drives zero on the shared bus and opens every gate, so the sets
  // are cleared without a reset gate on each flip-flop.
  always_comb begin
    if (!rst_n) begin
      write_set = '0;
    end else if (sw_go) begin
      write_set = {sw_d_int, sw_mu, sw_ramp, sw_start};
    end else begin
      write_set = {est_d_int, est_mu, est_ramp, est_start};
    end
  end

  // The engine counts a software write as a change of the set that the
  // paths have not applied, as it counts an estimate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_taken <= 1'b0;
    end else begin
      sw_taken <= sw_go;
    end
  end

  always_ff @(posedge clk) begin
    sw_taken_ant <= sw_ant;
  end

  // ==========================================================================
  // Sets
  // ==========================================================================

  for (genvar a = 0; a < 32; a++) begin : g_set
    assign written[a]    = any_write & (write_ant == 5'(a));
    assign changed[a]    = written[a] | (est_valid & (est_ant == 5'(a)));
    assign set_enable[a] = written[a] | ~rst_n;

    gde_clock_gate u_gate (
      .clk        (clk),
      .enable     (set_enable[a]),
      .test_enable(scan_en),
      .gclk       (set_clk[a])
    );

    logic [85:0] value;

    always_ff @(posedge set_clk[a]) begin
      value <= write_set;
    end

    assign sets[a] = value;
  end

  // ==========================================================================
  // Dirty flags
  // ==========================================================================

  // a write in the cycle the broadcast takes the set keeps it dirty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
    end else begin
      for (int a = 0; a < 32; a++) begin
        if (written[a]) begin
          dirty[a] <= 1'b1;
        end else if (take && take_ant == 5'(a)) begin
          dirty[a] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Engine's own sets
  // ==========================================================================

  // A set is the engine's while it is the antenna's last estimate. An
  // estimate that the store does not take ends that, since the engine's
  // state has moved on from the set the paths apply, and so does a software
  // write, which also wins an estimate of the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own <= '0;
    end else begin
      for (int a = 0; a < 32; a++) begin
        if (written[a]) begin
          own[a] <= ~sw_go;
        end else if (est_valid && est_ant == 5'(a)) begin
          own[a] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  // One port serves the broadcast while it sends, then a read-back access,
  // and in every other cycle the seed of the antenna under measurement.
  // The broadcast and the read-back make way for a stale seed.
  always_comb begin
    if (send_busy) begin
      read_ant = send_ant;
    end else if (readback) begin
      read_ant = readback_ant;
    end else begin
      read_ant = seed_ant;
    end
  end

  assign read_set  = sets[read_ant];
  assign seed_load = ~send_busy & ~readback;

  // The seed is registered, since the engine sits across a partition
  // boundary, and holds while the port serves the others.
  gde_clock_gate u_seed_gate (
    .clk        (clk),
    .enable     (seed_load),
    .test_enable(scan_en),
    .gclk       (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_set <= read_set;
    seed_own <= own[read_ant];
  end

  // ==========================================================================
  // Seed freshness
  // ==========================================================================

  // The register is stale from a change of cfg_ant, or a change of the set
  // it holds or of that set's own bit, until it loads again. A set loaded in
  // the cycle of its own change is stale at once. Reset leaves it stale, so
  // the cleared sets are loaded.
  always_ff @(posedge seed_clk) begin
    seed_held <= seed_ant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_written <= 1'b1;
    end else if (seed_load) begin
      seed_written <= changed[seed_ant];
    end else begin
      seed_written <= seed_written | changed[seed_held];
    end
  end

  // A stale register takes the port ahead of the next set and of a
  // read-back, so it waits at most for the beats of the set being sent.
  assign seed_stale = seed_written | (seed_held != seed_ant);
  assign seed_wait  = seed_stale & ~seed_load;

  seed_matches_store : assert property (@(posedge clk) disable iff (!rst_n)
    seed_stale || (seed_set == sets[seed_ant] && seed_own == own[seed_ant]));

endmodule
