// ----------------------------------------------------------------------------
// gde_broadcast.sv : coefficient beats and commits to the slices
// ----------------------------------------------------------------------------
module gde_broadcast (
  input  logic        clk,
  input  logic        rst_n,

  // store
  input  logic [31:0] dirty,
  output logic        take,
  output logic [4:0]  take_ant,
  output logic        busy,
  output logic [4:0]  set_ant,
  input  logic [85:0] set_value,
  input  logic        readback_wait,
  input  logic        seed_wait,
  output logic        port_free,

  // sequencer
  input  logic        hold,
  input  logic        fd_issue,
  input  logic        td_issue,
  output logic        beat_idle,
  output logic        commit_busy,

  // slices
  output logic [3:0]  coef_valid,
  output logic [1:0]  coef_beat,
  output logic [2:0]  coef_ant,
  output logic [31:0] coef_data,
  output logic        fd_commit,
  output logic        td_commit
);

  logic [1:0]  beat;
  logic        any_dirty;
  logic        start;
  logic [31:0] payload;

  logic        stage1_valid;
  logic [1:0]  stage1_lane;
  logic [1:0]  stage1_beat;
  logic [2:0]  stage1_ant;
  logic [31:0] stage1_data;
  logic        stage1_fd;
  logic        stage1_td;

  // ==========================================================================
  // Lowest dirty antenna
  // ==========================================================================

  always_comb begin
    take_ant = '0;
    for (int a = 31; a >= 0; a--) begin
      if (dirty[a]) begin
        take_ant = 5'(a);
      end
    end
  end

  assign any_dirty = |dirty;

  // ==========================================================================
  // Beat sequence
  // ==========================================================================

  // A new set is taken in the cycle its predecessor sends beat 2, so sets
  // follow one another with no gap. A stale seed register takes the port
  // for one cycle first.
  assign start     = any_dirty & ~hold & ~readback_wait & ~seed_wait & (~busy | (beat == 2'd2));
  assign take      = start;
  assign port_free = (~busy | (beat == 2'd2)) & ~seed_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat <= '0;
    end else if (start) begin
      busy <= 1'b1;
      beat <= '0;
    end else if (busy) begin
      busy <= (beat != 2'd2);
      beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      set_ant <= take_ant;
    end
  end

  // The beats read the store while they are sent. A write to the set in
  // the meantime marks it dirty again, so it is sent whole once more before
  // any commit can copy it.

  // set layout {d_int, mu, ramp, start}
  always_comb begin
    case (beat)
      2'd0:    payload = {10'd0, set_value[85:64]};
      2'd1:    payload = set_value[63:32];
      default: payload = set_value[31:0];
    endcase
  end

  // ==========================================================================
  // Two register stages to the slices
  // ==========================================================================

  // The payload is zero while idle, so the bus holds no unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_fd    <= 1'b0;
      stage1_td    <= 1'b0;
    end else begin
      stage1_valid <= busy;
      stage1_fd    <= fd_issue;
      stage1_td    <= td_issue;
    end
  end

  always_ff @(posedge clk) begin
    stage1_lane <= busy ? set_ant[4:3] : 2'd0;
    stage1_ant  <= busy ? set_ant[2:0] : 3'd0;
    stage1_beat <= busy ? beat : 2'd0;
    stage1_data <= busy ? payload : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= '0;
      fd_commit  <= 1'b0;
      td_commit  <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        coef_valid[k] <= stage1_valid & (stage1_lane == 2'(k));
      end
      fd_commit <= stage1_fd;
      td_commit <= stage1_td;
    end
  end

  always_ff @(posedge clk) begin
    coef_beat <= stage1_beat;
    coef_ant  <= stage1_ant;
    coef_data <= stage1_data;
  end

  assign beat_idle   = ~busy & ~stage1_valid & (coef_valid == 4'd0);
  assign commit_busy = stage1_fd | stage1_td | fd_commit | td_commit;

endmodule
