// ----------------------------------------------------------------------------
// gde_cal.sv : calibration engine partition
// ----------------------------------------------------------------------------
module gde_cal (
  // loopback
  input  logic        lb_valid,
  input  logic [4:0]  lb_ant,
  input  logic [15:0] lb_i,
  input  logic [15:0] lb_q,
  // clock, reset and test
  input  logic        dfe_clk,
  input  logic        dfe_rst_n,
  // The engine has no reset synchronizer, and its scan chains are stitched
  // after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  output logic [3:0]  scan_out,
  // settings
  input  logic        cfg_frame,
  input  logic        cfg_start,
  input  logic        cfg_abort,
  input  logic [4:0]  cfg_ant,
  input  logic [11:0] cfg_window,
  input  logic [23:0] cfg_threshold,
  input  logic [23:0] cfg_target,
  input  logic [3:0]  cfg_gain,
  input  logic        cfg_frac_time,
  input  logic [3:0]  cfg_fft_log2,
  input  logic [15:0] cfg_first_bin,
  input  logic [15:0] cfg_loop_delay,
  input  logic        cfg_fd_commit,
  input  logic        cfg_commit,
  input  logic [4:0]  cfg_seed_d_int,
  input  logic [16:0] cfg_seed_mu,
  input  logic [31:0] cfg_seed_ramp,
  input  logic [31:0] cfg_seed_start,
  input  logic        cfg_seed_own,
  input  logic        cfg_sw_write,
  input  logic [4:0]  cfg_sw_ant,
  // tone table
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_data,
  // estimate
  output logic        est_valid,
  output logic [4:0]  est_ant,
  output logic [4:0]  est_d_int,
  output logic [16:0] est_mu,
  output logic [31:0] est_ramp,
  output logic [31:0] est_start,
  // status
  output logic        sts_busy,
  output logic        sts_done,
  output logic [3:0]  sts_void,
  output logic        sts_clamp,
  output logic [23:0] sts_delay,
  output logic [23:0] sts_phase
);

  typedef enum logic [2:0] {
    IDLE,
    WINDOW,
    DRAIN,
    TONE,
    FIT,
    LOOP,
    SPLIT,
    FINISH
  } step_t;

  logic               clk;
  logic               rst_n;
  step_t              step;
  logic [2:0]         tone;
  logic               open;
  logic               cordic_start;
  logic               cordic_restart;
  logic               settings_load;
  logic               finish;
  logic [3:0]         void_now;
  logic               void_any;

  // input and FIFO
  logic               push;
  logic [39:0]        push_data;
  logic               fifo_full;
  logic               fifo_ready;
  logic [39:0]        fifo_head;
  logic               fifo_pop;
  logic               acc_clear;
  logic               window_done;
  logic [4:0]         ant;
  logic               void_window;
  logic               void_overrun;
  logic               void_commit;

  // correlator and CORDIC
  logic [23:0]        acc_re;
  logic [23:0]        acc_im;
  logic               corr_idle;
  logic               cordic_done;
  logic [23:0]        cordic_angle;
  logic [25:0]        cordic_magnitude;

  // settings taken after the window
  logic               settings_clk;
  logic [23:0]        threshold;
  logic [23:0]        target;
  logic [3:0]         gain;
  logic               frac_time;
  logic [3:0]         fft_log2;
  logic [15:0]        first_bin;
  logic [4:0]         seed_d_int;
  logic [16:0]        seed_mu;
  logic [31:0]        seed_ramp;
  logic [31:0]        seed_start;
  logic               seed_own;

  // fit, loop and split
  logic               fit_busy;
  logic               weak_tone;
  logic [23:0]        fit_delay;
  logic [23:0]        fit_phase;
  logic               loop_start;
  logic               loop_done;
  logic               loop_clamp;
  logic [21:0]        state_delay;
  logic [23:0]        state_phase;
  logic               was_set;
  logic [4:0]         last_d_int;
  logic               split_done;
  logic [4:0]         split_d_int;
  logic [16:0]        split_mu;
  logic [31:0]        split_ramp;
  logic [31:0]        split_start;

  // shared multiplier
  logic               mul_clk;
  logic signed [31:0] mul_a;
  logic signed [16:0] mul_b;
  logic signed [31:0] mul_a_q;
  logic signed [16:0] mul_b_q;
  logic signed [47:0] mul_product;
  logic signed [31:0] fit_mul_a;
  logic signed [16:0] fit_mul_b;
  logic signed [31:0] loop_mul_a;
  logic signed [16:0] loop_mul_b;
  logic signed [31:0] split_mul_a;
  logic signed [16:0] split_mul_b;

  // result registers
  logic               status_clk;
  logic               estimate_clk;

  assign clk      = dfe_clk;
  assign rst_n    = dfe_rst_n;
  assign scan_out = '0;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  assign open          = cfg_start & ~sts_busy;
  assign settings_load = (step == DRAIN) & corr_idle;
  assign cordic_start  = settings_load | cordic_restart;
  assign void_now      = {void_commit, void_overrun, void_window, weak_tone};
  assign void_any      = |void_now;
  assign loop_start    = (step == FIT) & ~fit_busy & ~void_any;
  assign finish        = (step == FINISH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step           <= IDLE;
      tone           <= '0;
      cordic_restart <= 1'b0;
    end else begin
      cordic_restart <= 1'b0;
      case (step)
        IDLE: begin
          tone <= '0;
          if (open) begin
            step <= WINDOW;
          end
        end
        WINDOW: begin
          if (window_done) begin
            step <= DRAIN;
          end
        end
        DRAIN: begin
          if (corr_idle) begin
            step <= TONE;
          end
        end
        TONE: begin
          if (cordic_done) begin
            if (tone == 3'd7) begin
              step <= FIT;
            end else begin
              tone           <= tone + 3'd1;
              cordic_restart <= 1'b1;
            end
          end
        end
        FIT: begin
          if (!fit_busy) begin
            step <= void_any ? FINISH : LOOP;
          end
        end
        LOOP: begin
          if (loop_done) begin
            step <= SPLIT;
          end
        end
        SPLIT: begin
          if (split_done) begin
            step <= FINISH;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Loopback input and FIFO
  // ==========================================================================

  gde_cal_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lb_valid      (lb_valid),
    .lb_ant        (lb_ant),
    .lb_i          (lb_i),
    .lb_q          (lb_q),
    .cfg_frame     (cfg_frame),
    .cfg_fd_commit (cfg_fd_commit),
    .cfg_commit    (cfg_commit),
    .open          (open),
    .abort         (cfg_abort),
    .cfg_ant       (cfg_ant),
    .cfg_window    (cfg_window),
    .cfg_loop_delay(cfg_loop_delay),
    .est_valid     (est_valid),
    .est_ant       (est_ant),
    .sw_write      (cfg_sw_write),
    .sw_ant        (cfg_sw_ant),
    .seed_load     (settings_load),
    .push          (push),
    .push_data     (push_data),
    .fifo_full     (fifo_full),
    .acc_clear     (acc_clear),
    .window_done   (window_done),
    .ant           (ant),
    .void_window   (void_window),
    .void_overrun  (void_overrun),
    .void_commit   (void_commit)
  );

  gde_cal_fifo u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (push),
    .push_data(push_data),
    .pop      (fifo_pop),
    .full     (fifo_full),
    .ready    (fifo_ready),
    .head     (fifo_head)
  );

  // ==========================================================================
  // Correlator and CORDIC
  // ==========================================================================

  gde_cal_corr u_corr (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sample_ready(fifo_ready),
    .sample      (fifo_head),
    .sample_take (fifo_pop),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_data    (tbl_data),
    .acc_clear   (acc_clear),
    .read_tone   (tone),
    .read_re     (acc_re),
    .read_im     (acc_im),
    .idle        (corr_idle)
  );

  gde_cordic u_cordic (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (cordic_start),
    .x_in     (acc_re),
    .y_in     (acc_im),
    .done     (cordic_done),
    .angle    (cordic_angle),
    .magnitude(cordic_magnitude)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  gde_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (settings_load),
    .test_enable(scan_en),
    .gclk       (settings_clk)
  );

  // The iFFT size is held to 2^8 to 2^13, the range that the split covers.
  always_ff @(posedge settings_clk) begin
    threshold  <= cfg_threshold;
    target     <= cfg_target;
    gain       <= cfg_gain;
    frac_time  <= cfg_frac_time;
    first_bin  <= cfg_first_bin;
    seed_d_int <= cfg_seed_d_int;
    seed_mu    <= cfg_seed_mu;
    seed_ramp  <= cfg_seed_ramp;
    seed_start <= cfg_seed_start;
    seed_own   <= cfg_seed_own;
    if (cfg_fft_log2 < 4'd8) begin
      fft_log2 <= 4'd8;
    end else if (cfg_fft_log2 > 4'd13) begin
      fft_log2 <= 4'd13;
    end else begin
      fft_log2 <= cfg_fft_log2;
    end
  end

  // ==========================================================================
  // Fit, loop and split
  // ==========================================================================

  gde_cal_fit u_fit (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .active     ((step == TONE) || (step == FIT)),
    .tone_valid (cordic_done),
    .tone       (tone),
    .angle      (cordic_angle),
    .magnitude  (cordic_magnitude),
    .threshold  (threshold),
    .mul_a      (fit_mul_a),
    .mul_b      (fit_mul_b),
    .mul_product(mul_product),
    .busy       (fit_busy),
    .weak_tone  (weak_tone),
    .delay      (fit_delay),
    .phase      (fit_phase)
  );

  gde_cal_loop u_loop (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (loop_start),
    .ant        (ant),
    .delay      (fit_delay),
    .phase      (fit_phase),
    .target     (target),
    .gain       (gain),
    .fft_log2   (fft_log2),
    .first_bin  (first_bin),
    .seed_d_int (seed_d_int),
    .seed_mu    (seed_mu),
    .seed_ramp  (seed_ramp),
    .seed_start (seed_start),
    .seed_own   (seed_own),
    .mul_a      (loop_mul_a),
    .mul_b      (loop_mul_b),
    .mul_product(mul_product[31:0]),
    .issue      (finish & ~void_any),
    .issue_d_int(split_d_int),
    .done       (loop_done),
    .clamp      (loop_clamp),
    .state_delay(state_delay),
    .state_phase(state_phase),
    .was_set    (was_set),
    .last_d_int (last_d_int)
  );

  gde_cal_split u_split (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (loop_done),
    .state_delay(state_delay),
    .state_phase(state_phase),
    .was_set    (was_set),
    .last_d_int (last_d_int),
    .frac_time  (frac_time),
    .fft_log2   (fft_log2),
    .first_bin  (first_bin),
    .mul_a      (split_mul_a),
    .mul_b      (split_mul_b),
    .mul_product(mul_product[31:0]),
    .done       (split_done),
    .d_int      (split_d_int),
    .mu         (split_mu),
    .ramp       (split_ramp),
    .start_phase(split_start)
  );

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================

  // Fit, loop and split take turns, so one multiplier serves all three. The
  // operands are registered after the choice, so a product comes out three
  // cycles after the unit loads its operands.
  always_comb begin
    case (step)
      LOOP: begin
        mul_a = loop_mul_a;
        mul_b = loop_mul_b;
      end
      SPLIT: begin
        mul_a = split_mul_a;
        mul_b = split_mul_b;
      end
      default: begin
        mul_a = fit_mul_a;
        mul_b = fit_mul_b;
      end
    endcase
  end

  gde_clock_gate u_mul_gate (
    .clk        (clk),
    .enable     ((step == TONE) || (step == FIT) || (step == LOOP) || (step == SPLIT)),
    .test_enable(scan_en),
    .gclk       (mul_clk)
  );

  always_ff @(posedge mul_clk) begin
    mul_a_q <= mul_a;
    mul_b_q <= mul_b;
  end

  gde_mul_pipe #(
    .A_WIDTH(32),
    .B_WIDTH(17),
    .P_WIDTH(48)
  ) u_post_mul (
    .clk    (mul_clk),
    .a      (mul_a_q),
    .b      (mul_b_q),
    .product(mul_product)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy  <= 1'b0;
      sts_done  <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      sts_done  <= finish;
      est_valid <= finish & ~void_any;
      if (open) begin
        sts_busy <= 1'b1;
      end else if (finish) begin
        sts_busy <= 1'b0;
      end
    end
  end

  gde_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (finish | ~rst_n),
    .test_enable(scan_en),
    .gclk       (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      sts_void  <= '0;
      sts_clamp <= 1'b0;
      sts_delay <= '0;
      sts_phase <= '0;
    end else begin
      sts_void  <= void_now;
      sts_clamp <= loop_clamp & ~void_any;
      sts_delay <= fit_delay;
      sts_phase <= fit_phase;
    end
  end

  gde_clock_gate u_estimate_gate (
    .clk        (clk),
    .enable     ((finish & ~void_any) | ~rst_n),
    .test_enable(scan_en),
    .gclk       (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!rst_n) begin
      est_ant   <= '0;
      est_d_int <= '0;
      est_mu    <= '0;
      est_ramp  <= '0;
      est_start <= '0;
    end else begin
      est_ant   <= ant;
      est_d_int <= split_d_int;
      est_mu    <= split_mu;
      est_ramp  <= split_ramp;
      est_start <= split_start;
    end
  end

endmodule
