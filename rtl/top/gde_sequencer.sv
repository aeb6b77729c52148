// ----------------------------------------------------------------------------
// gde_sequencer.sv : PRS occasions and commit timing
// ----------------------------------------------------------------------------
module gde_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_strobe,

  // settings
  input  logic [23:0] seq_offset,
  input  logic [23:0] seq_length,
  input  logic [7:0]  seq_period,
  input  logic [15:0] td_delay,

  // commit arm
  input  logic        arm_set,
  input  logic        arm_clear,
  output logic        arm,
  output logic        pending,

  // broadcast
  input  logic        beat_idle,
  input  logic        commit_busy,
  input  logic        any_dirty,
  output logic        hold,
  output logic        fd_issue,
  output logic        td_issue,

  output logic        frame_pulse
);

  // cycles from issuing a commit to the first fh_ sample that uses it, two
  // register stages to the slices and one inside them
  localparam int unsigned LEAD = 3;

  logic        frame_seen;
  logic [7:0]  frame_phase;
  logic        occasion_frame;
  logic [24:0] count_ahead;
  logic [24:0] window_end;
  logic        in_occasion;
  logic        td_wait;
  logic [15:0] td_count;

  // ==========================================================================
  // Frames
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pulse <= 1'b0;
    end else begin
      frame_pulse <= frame_strobe;
    end
  end

  // the first strobe after reset starts frame 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_seen     <= 1'b0;
      frame_phase    <= '0;
      occasion_frame <= 1'b0;
    end else if (frame_strobe) begin
      frame_seen <= 1'b1;
      if (!frame_seen || {1'b0, frame_phase} + 9'd1 >= {1'b0, seq_period}) begin
        frame_phase    <= '0;
        occasion_frame <= 1'b1;
      end else begin
        frame_phase    <= frame_phase + 8'd1;
        occasion_frame <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Occasion window
  // ==========================================================================

  // The count runs LEAD cycles ahead of the cycles since the strobe, so a
  // commit issued now is checked against the first samples it will reach.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_ahead <= '1;
    end else if (frame_strobe) begin
      count_ahead <= 25'(LEAD + 1);
    end else if (count_ahead != '1) begin
      count_ahead <= count_ahead + 25'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_end <= '0;
    end else begin
      window_end <= {1'b0, seq_offset} + {1'b0, seq_length};
    end
  end

  assign in_occasion = occasion_frame
                     & (count_ahead > {1'b0, seq_offset})
                     & (count_ahead < window_end);

  // ==========================================================================
  // Commits
  // ==========================================================================

  assign fd_issue = arm & ~td_wait & ~commit_busy & ~in_occasion & beat_idle & ~any_dirty;
  assign td_issue = (fd_issue & (td_delay == 16'd0)) | (td_wait & (td_count == 16'd0));

  // a new arm in the cycle of the fd commit starts the next pair, a withdrawal there is too late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
    end else begin
      arm <= (arm & ~fd_issue & ~arm_clear) | arm_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      td_wait  <= 1'b0;
      td_count <= '0;
    end else if (fd_issue) begin
      td_wait  <= (td_delay != 16'd0);
      td_count <= td_delay - 16'd1;
    end else if (td_wait) begin
      td_wait  <= (td_count != 16'd0);
      td_count <= td_count - 16'd1;
    end
  end

  assign hold    = td_wait;
  assign pending = td_wait | commit_busy;

endmodule
