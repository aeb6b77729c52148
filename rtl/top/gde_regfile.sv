// ----------------------------------------------------------------------------
// gde_regfile.sv : control and status registers on dfe_clk
// ----------------------------------------------------------------------------
module gde_regfile (
  input  logic        clk,
  input  logic        rst_n,

  // bridge
  input  logic        reg_pending,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // control
  output logic        fd_enable,
  output logic        td_enable,
  output logic        track_enable,
  output logic        frac_time,

  // sequencer
  output logic        arm_set,
  output logic        arm_clear,
  input  logic        arm,
  input  logic        pending,
  output logic [23:0] seq_offset,
  output logic [23:0] seq_length,
  output logic [7:0]  seq_period,
  output logic [15:0] td_delay,

  // engine settings and results
  output logic [11:0] cal_window,
  output logic [23:0] cal_threshold,
  output logic [23:0] cal_target,
  output logic [3:0]  cal_gain,
  output logic [3:0]  cal_fft_log2,
  output logic [15:0] cal_first_bin,
  output logic [15:0] cal_loop_delay,
  output logic        cal_start,
  output logic        cal_abort,
  output logic [4:0]  cal_ant,
  input  logic        cal_busy,
  input  logic        cal_done,
  input  logic [3:0]  cal_void,
  input  logic        cal_clamp,
  input  logic [23:0] cal_delay,
  input  logic [23:0] cal_phase,
  input  logic        est_valid,

  // staging set and store read-back
  output logic        stage_write,
  output logic [4:0]  stage_ant,
  output logic [4:0]  stage_d_int,
  output logic [16:0] stage_mu,
  output logic [31:0] stage_ramp,
  output logic [31:0] stage_start,
  output logic [4:0]  store_sel,
  input  logic        store_free,
  output logic        store_wait,
  output logic        store_readback,
  input  logic [4:0]  store_d_int,
  input  logic [16:0] store_mu,
  input  logic [31:0] store_ramp,
  input  logic [31:0] store_start,

  // table writes
  output logic [3:0]  sine_we,
  output logic [7:0]  sine_addr,
  output logic        tone_we,
  output logic [7:0]  tone_addr,
  output logic [31:0] table_data,
  input  logic        tbl_drop
);

  // word addresses
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CTRL           = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_COMMIT         = 10'h003;
  localparam logic [9:0] ADDR_SEQ_OFFSET     = 10'h004;
  localparam logic [9:0] ADDR_SEQ_LENGTH     = 10'h005;
  localparam logic [9:0] ADDR_SEQ_PERIOD     = 10'h006;
  localparam logic [9:0] ADDR_TD_DELAY       = 10'h007;
  localparam logic [9:0] ADDR_CAL_WINDOW     = 10'h008;
  localparam logic [9:0] ADDR_CAL_THRESHOLD  = 10'h009;
  localparam logic [9:0] ADDR_CAL_TARGET     = 10'h00A;
  localparam logic [9:0] ADDR_CAL_GAIN       = 10'h00B;
  localparam logic [9:0] ADDR_CAL_FFT        = 10'h00C;
  localparam logic [9:0] ADDR_CAL_FIRST_BIN  = 10'h00D;
  localparam logic [9:0] ADDR_CAL_LOOP_DELAY = 10'h00E;
  localparam logic [9:0] ADDR_CAL_START      = 10'h00F;
  localparam logic [9:0] ADDR_CAL_STATUS     = 10'h010;
  localparam logic [9:0] ADDR_CAL_DELAY      = 10'h011;
  localparam logic [9:0] ADDR_CAL_PHASE      = 10'h012;
  localparam logic [9:0] ADDR_STAGE_DELAY    = 10'h040;
  localparam logic [9:0] ADDR_STAGE_RAMP     = 10'h041;
  localparam logic [9:0] ADDR_STAGE_START    = 10'h042;
  localparam logic [9:0] ADDR_STAGE_WRITE    = 10'h043;
  localparam logic [9:0] ADDR_STORE_SEL      = 10'h044;
  localparam logic [9:0] ADDR_STORE_DELAY    = 10'h045;
  localparam logic [9:0] ADDR_STORE_RAMP     = 10'h046;
  localparam logic [9:0] ADDR_STORE_START    = 10'h047;
  localparam logic [9:0] ADDR_SINE_ADDR      = 10'h080;
  localparam logic [9:0] ADDR_SINE_DATA      = 10'h081;
  localparam logic [9:0] ADDR_TONE_ADDR      = 10'h082;
  localparam logic [9:0] ADDR_TONE_DATA      = 10'h083;

  localparam logic [31:0] ID_VALUE = 32'h4744_0004;

  logic [4:0]  status;
  logic [3:0]  sine_mask;
  logic        sine_step;
  logic        tone_step;

  logic        store_word;
  logic        known;
  logic        read_only;
  logic        write_ok;
  logic [31:0] read_value;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;

  // ==========================================================================
  // Decode
  // ==========================================================================

  always_comb begin
    known      = 1'b1;
    read_only  = 1'b0;
    read_value = '0;
    case (reg_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
        read_only  = 1'b1;
      end
      ADDR_CTRL:           read_value = {28'd0, frac_time, track_enable, td_enable, fd_enable};
      ADDR_STATUS:         read_value = {27'd0, status};
      ADDR_COMMIT:         read_value = {30'd0, pending, arm};
      ADDR_SEQ_OFFSET:     read_value = {8'd0, seq_offset};
      ADDR_SEQ_LENGTH:     read_value = {8'd0, seq_length};
      ADDR_SEQ_PERIOD:     read_value = {24'd0, seq_period};
      ADDR_TD_DELAY:       read_value = {16'd0, td_delay};
      ADDR_CAL_WINDOW:     read_value = {20'd0, cal_window};
      ADDR_CAL_THRESHOLD:  read_value = {8'd0, cal_threshold};
      ADDR_CAL_TARGET:     read_value = {8'd0, cal_target};
      ADDR_CAL_GAIN:       read_value = {28'd0, cal_gain};
      ADDR_CAL_FFT:        read_value = {28'd0, cal_fft_log2};
      ADDR_CAL_FIRST_BIN:  read_value = {16'd0, cal_first_bin};
      ADDR_CAL_LOOP_DELAY: read_value = {16'd0, cal_loop_delay};
      ADDR_CAL_START:      read_value = '0;
      ADDR_CAL_STATUS: begin
        read_value = {21'd0, cal_ant, cal_clamp, cal_void, cal_busy};
        read_only  = 1'b1;
      end
      ADDR_CAL_DELAY: begin
        read_value = {8'd0, cal_delay};
        read_only  = 1'b1;
      end
      ADDR_CAL_PHASE: begin
        read_value = {8'd0, cal_phase};
        read_only  = 1'b1;
      end
      ADDR_STAGE_DELAY:    read_value = {10'd0, stage_d_int, stage_mu};
      ADDR_STAGE_RAMP:     read_value = stage_ramp;
      ADDR_STAGE_START:    read_value = stage_start;
      ADDR_STAGE_WRITE:    read_value = '0;
      ADDR_STORE_SEL:      read_value = {27'd0, store_sel};
      ADDR_STORE_DELAY: begin
        read_value = {10'd0, store_d_int, store_mu};
        read_only  = 1'b1;
      end
      ADDR_STORE_RAMP: begin
        read_value = store_ramp;
        read_only  = 1'b1;
      end
      ADDR_STORE_START: begin
        read_value = store_start;
        read_only  = 1'b1;
      end
      ADDR_SINE_ADDR:      read_value = {20'd0, sine_mask, sine_addr};
      ADDR_SINE_DATA:      read_value = '0;
      ADDR_TONE_ADDR:      read_value = {24'd0, tone_addr};
      ADDR_TONE_DATA:      read_value = '0;
      default:             known = 1'b0;
    endcase
  end

  // The store's read port is shared with the broadcast. A read-back holds
  // off the next set and waits for the one being sent, then owns the port
  // in the access cycle.
  assign store_word = (reg_addr == ADDR_STORE_DELAY)
                    | (reg_addr == ADDR_STORE_RAMP)
                    | (reg_addr == ADDR_STORE_START);
  assign store_wait = reg_pending & store_word;
  assign reg_ready  = ~store_word | store_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_readback <= 1'b0;
    end else begin
      store_readback <= store_wait & store_free;
    end
  end

  assign reg_rdata = read_value;
  assign reg_error = ~known | (reg_write & read_only);
  assign write_ok  = reg_access & reg_write & ~reg_error;

  // ==========================================================================
  // Settings
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd_enable      <= 1'b0;
      td_enable      <= 1'b0;
      track_enable   <= 1'b0;
      frac_time      <= 1'b0;
      seq_offset     <= '0;
      seq_length     <= '0;
      seq_period     <= 8'd1;
      td_delay       <= '0;
      cal_window     <= '0;
      cal_threshold  <= '0;
      cal_target     <= '0;
      cal_gain       <= '0;
      cal_fft_log2   <= 4'd12;
      cal_first_bin  <= '0;
      cal_loop_delay <= '0;
      stage_d_int    <= '0;
      stage_mu       <= '0;
      stage_ramp     <= '0;
      stage_start    <= '0;
      store_sel      <= '0;
    end else if (write_ok) begin
      case (reg_addr)
        ADDR_CTRL: begin
          fd_enable    <= reg_wdata[0];
          td_enable    <= reg_wdata[1];
          track_enable <= reg_wdata[2];
          frac_time    <= reg_wdata[3];
        end
        ADDR_SEQ_OFFSET:     seq_offset <= reg_wdata[23:0];
        ADDR_SEQ_LENGTH:     seq_length <= reg_wdata[23:0];
        ADDR_SEQ_PERIOD:     seq_period <= (reg_wdata[7:0] == 8'd0) ? 8'd1 : reg_wdata[7:0];
        ADDR_TD_DELAY:       td_delay <= reg_wdata[15:0];
        ADDR_CAL_WINDOW:     cal_window <= reg_wdata[11:0];
        ADDR_CAL_THRESHOLD:  cal_threshold <= reg_wdata[23:0];
        ADDR_CAL_TARGET:     cal_target <= reg_wdata[23:0];
        ADDR_CAL_GAIN:       cal_gain <= reg_wdata[3:0];
        ADDR_CAL_FFT:        cal_fft_log2 <= reg_wdata[3:0];
        ADDR_CAL_FIRST_BIN:  cal_first_bin <= reg_wdata[15:0];
        ADDR_CAL_LOOP_DELAY: cal_loop_delay <= reg_wdata[15:0];
        ADDR_STAGE_DELAY: begin
          stage_d_int <= reg_wdata[21:17];
          stage_mu    <= reg_wdata[16:0];
        end
        ADDR_STAGE_RAMP:     stage_ramp <= reg_wdata;
        ADDR_STAGE_START:    stage_start <= reg_wdata;
        ADDR_STORE_SEL:      store_sel <= reg_wdata[4:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Pulses
  // ==========================================================================

  assign arm_set = write_ok & (reg_addr == ADDR_COMMIT) & reg_wdata[0];
  assign arm_clear = write_ok & (reg_addr == ADDR_COMMIT) & ~reg_wdata[0];

  // The antenna of a measurement is kept while a window is open, because the
  // engine ignores a start then and cfg_seed_* must stay on its antenna. An
  // abort goes to the engine whether or not it is busy, and the start bit of
  // the same write is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_start   <= 1'b0;
      cal_abort   <= 1'b0;
      cal_ant     <= '0;
      stage_write <= 1'b0;
      stage_ant   <= '0;
    end else begin
      cal_start   <= 1'b0;
      cal_abort   <= 1'b0;
      stage_write <= 1'b0;
      if (write_ok && reg_addr == ADDR_CAL_START && reg_wdata[9]) begin
        cal_abort <= 1'b1;
      end else if (write_ok && reg_addr == ADDR_CAL_START && reg_wdata[8] && !cal_busy) begin
        cal_start <= 1'b1;
        cal_ant   <= reg_wdata[4:0];
      end
      if (write_ok && reg_addr == ADDR_STAGE_WRITE && reg_wdata[8]) begin
        stage_write <= 1'b1;
        stage_ant   <= reg_wdata[4:0];
      end
    end
  end

  // ==========================================================================
  // Table writes
  // ==========================================================================

  // The address advances in the cycle after the write pulse, so the pulse
  // and its address leave together from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sine_step  <= 1'b0;
      tone_step  <= 1'b0;
      sine_mask  <= '0;
      sine_addr  <= '0;
      tone_addr  <= '0;
      table_data <= '0;
    end else begin
      sine_step <= 1'b0;
      tone_step <= 1'b0;
      if (sine_step) begin
        sine_addr <= sine_addr + 8'd1;
      end
      if (tone_step) begin
        tone_addr <= tone_addr + 8'd1;
      end
      if (write_ok) begin
        case (reg_addr)
          ADDR_SINE_ADDR: begin
            sine_addr <= reg_wdata[7:0];
            sine_mask <= reg_wdata[11:8];
          end
          ADDR_SINE_DATA: begin
            sine_step  <= 1'b1;
            table_data <= reg_wdata;
          end
          ADDR_TONE_ADDR: begin
            tone_addr <= reg_wdata[7:0];
          end
          ADDR_TONE_DATA: begin
            tone_step  <= 1'b1;
            table_data <= reg_wdata;
          end
          default: ;
        endcase
      end
    end
  end

  assign sine_we = sine_step ? sine_mask : 4'd0;
  assign tone_we = tone_step;

  // ==========================================================================
  // Status
  // ==========================================================================

  assign status_set[0] = tbl_drop;
  assign status_set[1] = cal_done;
  assign status_set[2] = cal_done & (cal_void != 4'd0);
  assign status_set[3] = (cal_done | est_valid) & cal_clamp;
  assign status_set[4] = est_valid & track_enable;

  assign status_clear = (write_ok && reg_addr == ADDR_STATUS) ? reg_wdata[4:0] : 5'd0;

  // an event in the cycle of its clear keeps the bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

endmodule
