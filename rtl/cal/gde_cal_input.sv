// ----------------------------------------------------------------------------
// gde_cal_input.sv : loopback capture, window and commit guard
// ----------------------------------------------------------------------------
module gde_cal_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // loopback
  input  logic        lb_valid,
  input  logic [4:0]  lb_ant,
  input  logic [15:0] lb_i,
  input  logic [15:0] lb_q,
  // control
  input  logic        cfg_frame,
  input  logic        cfg_fd_commit,
  input  logic        cfg_commit,
  input  logic        open,
  input  logic        abort,
  input  logic [4:0]  cfg_ant,
  input  logic [11:0] cfg_window,
  input  logic [15:0] cfg_loop_delay,
  input  logic        est_valid,
  input  logic [4:0]  est_ant,
  input  logic        sw_write,
  input  logic [4:0]  sw_ant,
  input  logic        seed_load,
  // towards the FIFO
  output logic        push,
  output logic [39:0] push_data,
  input  logic        fifo_full,
  // window state
  output logic        acc_clear,
  output logic        window_done,
  output logic [4:0]  ant,
  output logic        void_window,
  output logic        void_overrun,
  output logic        void_commit
);

  logic        sample_clk;
  logic        sample_valid;
  logic [4:0]  sample_ant;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        frame_seen;
  logic        fd_seen;
  logic        commit_seen;
  logic        est_seen;
  logic [1:0]  est_before;
  logic        sw_seen;
  logic [4:0]  sw_seen_ant;
  logic        sw_before;
  logic [4:0]  sw_before_ant;
  logic        measuring;
  logic        open_seen;
  logic        abort_seen;

  logic [7:0]  tone_index;
  logic [7:0]  index_now;

  logic [31:0] pending;
  logic [31:0] pending_now;
  logic [31:0] est_mask;
  logic [31:0] est_recent;
  logic [31:0] sw_mask;
  logic [31:0] sw_recent;
  logic [31:0] taken;
  logic [31:0] taken_now;
  logic [15:0] since_commit;
  logic [15:0] since_commit_now;

  logic [11:0] window_size;
  logic [15:0] loop_delay;
  logic        window_open;
  logic [11:0] window_count;
  logic        take;
  logic        last_take;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Sample data loads only with a valid transfer.
  gde_clock_gate u_sample_gate (
    .clk        (clk),
    .enable     (lb_valid),
    .test_enable(scan_en),
    .gclk       (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_ant <= lb_ant;
    sample_i   <= lb_i;
    sample_q   <= lb_q;
  end

  // A transfer is seen one cycle after the pins, and so is every control
  // pulse, so the rules at the pins hold between the registered copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      frame_seen   <= 1'b0;
      fd_seen      <= 1'b0;
      commit_seen  <= 1'b0;
      est_seen     <= 1'b0;
      sw_seen      <= 1'b0;
      open_seen    <= 1'b0;
      abort_seen   <= 1'b0;
    end else begin
      sample_valid <= lb_valid;
      frame_seen   <= cfg_frame;
      fd_seen      <= cfg_fd_commit;
      commit_seen  <= cfg_commit;
      est_seen     <= est_valid;
      sw_seen      <= sw_write;
      open_seen    <= open;
      abort_seen   <= abort;
    end
  end

  always_ff @(posedge clk) begin
    sw_seen_ant <= sw_ant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ant         <= '0;
      window_size <= '0;
      loop_delay  <= '0;
    end else if (open) begin
      ant         <= cfg_ant;
      window_size <= cfg_window;
      loop_delay  <= cfg_loop_delay;
    end
  end

  // ==========================================================================
  // Tone index
  // ==========================================================================

  assign index_now = frame_seen ? 8'd0 : tone_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_index <= '0;
    end else begin
      tone_index <= index_now + {7'd0, sample_valid};
    end
  end

  // ==========================================================================
  // Commit guard
  // ==========================================================================

  // An antenna is pending from a change of its set in the store, by an
  // estimate or by a software write, until a commit pair has copied that
  // set to the paths. The fd commit takes the pending antennas and the td
  // commit clears only those. The engine sees the fd commit two cycles after
  // the top decided it, so an estimate of those two cycles or of the fd
  // cycle itself is not in the committed set and is left out. A software
  // write arrives one cycle after the store took it, so one of the fd cycle
  // or of the cycle before is left out. Estimates are far more than three
  // cycles apart, so est_ant names each of them.
  assign est_mask    = est_seen ? (32'd1 << est_ant) : 32'd0;
  assign est_recent  = (est_seen | (|est_before)) ? (32'd1 << est_ant) : 32'd0;
  assign sw_mask     = sw_seen ? (32'd1 << sw_seen_ant) : 32'd0;
  assign sw_recent   = sw_mask | (sw_before ? (32'd1 << sw_before_ant) : 32'd0);
  assign taken_now   = fd_seen ? (pending & ~est_recent & ~sw_recent)
                               : (taken & ~est_mask & ~sw_mask);
  assign pending_now = (pending & ~(taken_now & {32{commit_seen}})) | est_mask | sw_mask;

  // Cycles since the last commit, held at the top of the range. Reset loads
  // the top, so that a window after reset does not wait.
  always_comb begin
    if (commit_seen) begin
      since_commit_now = '0;
    end else if (since_commit == 16'hFFFF) begin
      since_commit_now = since_commit;
    end else begin
      since_commit_now = since_commit + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_before   <= '0;
      sw_before    <= 1'b0;
      taken        <= '0;
      pending      <= '0;
      since_commit <= 16'hFFFF;
    end else begin
      est_before   <= {est_before[0], est_seen};
      sw_before    <= sw_seen;
      taken        <= commit_seen ? 32'd0 : taken_now;
      pending      <= pending_now;
      since_commit <= since_commit_now;
    end
  end

  always_ff @(posedge clk) begin
    sw_before_ant <= sw_seen_ant;
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  assign take      = window_open & sample_valid & (sample_ant == ant);
  assign last_take = take & (window_count == window_size - 12'd1);

  assign push      = take;
  assign push_data = {sample_i, sample_q, index_now};
  assign acc_clear = open_seen;

  // An abort closes an open window as its last sample would. It voids the
  // measurement unless that sample came with it.
  assign window_done = (open_seen & (window_size == 12'd0)) | last_take | (abort_seen & window_open);

  // The measurement runs from the window's opening until the engine takes
  // the seed. A software write of the antenna in that time voids it, since
  // the seed would be a set that the paths did not apply in the window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring <= 1'b0;
    end else if (open_seen) begin
      measuring <= 1'b1;
    end else if (seed_load) begin
      measuring <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open  <= 1'b0;
      window_count <= '0;
      void_window  <= 1'b0;
      void_overrun <= 1'b0;
      void_commit  <= 1'b0;
    end else if (open_seen) begin
      window_open  <= (window_size != 12'd0);
      window_count <= '0;
      void_window  <= (window_size == 12'd0);
      void_overrun <= 1'b0;
      void_commit  <= pending_now[ant] | (since_commit_now < loop_delay) | commit_seen;
    end else begin
      if (window_open) begin
        if (take) begin
          window_count <= window_count + 12'd1;
        end
        if (last_take || abort_seen) begin
          window_open <= 1'b0;
        end
        if (abort_seen && !last_take) begin
          void_window <= 1'b1;
        end
        if (take && fifo_full) begin
          void_overrun <= 1'b1;
        end
        if (commit_seen) begin
          void_commit <= 1'b1;
        end
      end
      if (measuring && sw_mask[ant]) begin
        void_commit <= 1'b1;
      end
    end
  end

endmodule
