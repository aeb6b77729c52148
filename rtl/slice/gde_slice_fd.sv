// ----------------------------------------------------------------------------
// gde_slice_fd.sv : frequency-domain phase-ramp rotator
// ----------------------------------------------------------------------------
module gde_slice_fd (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fh_valid,
  input  logic             fh_first,
  input  logic [2:0]       fh_ant,
  input  logic [15:0]      fh_i,
  input  logic [15:0]      fh_q,
  input  logic             fd_enable,

  input  logic             tbl_we,
  input  logic [7:0]       tbl_addr,
  input  logic [31:0]      tbl_data,
  output logic             tbl_drop,

  input  logic [7:0][31:0] active_ramp,
  input  logic [7:0][31:0] active_start,

  output logic             out_valid,
  output logic             out_first,
  output logic [2:0]       out_ant,
  output logic [15:0]      out_i,
  output logic [15:0]      out_q
);

  localparam logic signed [31:0] ROUND_HALF = 32'sd16384;

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  logic        s1_valid;
  logic        s1_first;
  logic [2:0]  s1_ant;
  logic        s1_enable;
  logic [31:0] s1_sample;
  logic        s1_table_we;
  logic [7:0]  s1_table_addr;
  logic [31:0] s1_table_data;
  logic        s1_table_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_first    <= 1'b0;
      s1_ant      <= '0;
      s1_enable   <= 1'b0;
      s1_table_we <= 1'b0;
    end else begin
      s1_valid    <= fh_valid;
      s1_first    <= fh_first;
      s1_ant      <= fh_ant;
      s1_enable   <= fd_enable;
      s1_table_we <= tbl_we;
    end
  end

  always_ff @(posedge clk) begin
    s1_sample <= {fh_i, fh_q};
  end

  gde_clock_gate u_table_gate1 (
    .clk        (clk),
    .enable     (tbl_we),
    .test_enable(scan_en),
    .gclk       (s1_table_clock)
  );

  always_ff @(posedge s1_table_clock) begin
    s1_table_addr <= tbl_addr;
    s1_table_data <= tbl_data;
  end

  // ==========================================================================
  // Stage 2: accumulator update, active set read, table address
  // ==========================================================================

  logic [7:0][31:0] accumulator;
  logic [31:0]      phase;

  assign phase = s1_first ? active_start[s1_ant] : accumulator[s1_ant] + active_ramp[s1_ant];

  for (genvar ant = 0; ant < 8; ant++) begin : g_accumulator
    logic        accumulator_clock;
    logic [31:0] value;

    gde_clock_gate u_accumulator_gate (
      .clk        (clk),
      .enable     ((s1_valid && (s1_ant == ant)) || !rst_n),
      .test_enable(scan_en),
      .gclk       (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= phase;
      end
    end

    assign accumulator[ant] = value;
  end

  logic        s2_valid;
  logic        s2_first;
  logic [2:0]  s2_ant;
  logic        s2_enable;
  logic [9:0]  s2_phase;
  logic [31:0] s2_sample;
  logic        s2_table_we;
  logic [7:0]  s2_table_addr;
  logic [31:0] s2_table_data;
  logic        s2_table_clock;
  logic        table_write;

  // A write is taken only while the path is off, so it never meets a read.
  assign table_write = s1_table_we && !s1_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid    <= 1'b0;
      s2_first    <= 1'b0;
      s2_ant      <= '0;
      s2_enable   <= 1'b0;
      s2_table_we <= 1'b0;
      tbl_drop    <= 1'b0;
    end else begin
      s2_valid    <= s1_valid;
      s2_first    <= s1_first;
      s2_ant      <= s1_ant;
      s2_enable   <= s1_enable;
      s2_table_we <= table_write;
      tbl_drop    <= s1_table_we && s1_enable;
    end
  end

  always_ff @(posedge clk) begin
    s2_phase  <= phase[31:22];
    s2_sample <= s1_sample;
  end

  gde_clock_gate u_table_gate2 (
    .clk        (clk),
    .enable     (table_write),
    .test_enable(scan_en),
    .gclk       (s2_table_clock)
  );

  always_ff @(posedge s2_table_clock) begin
    s2_table_addr <= s1_table_addr;
    s2_table_data <= s1_table_data;
  end

  // ==========================================================================
  // Stage 3: table read
  // ==========================================================================

  logic        table_read;
  logic [31:0] table_word;

  assign table_read = s2_valid && s2_enable;

  gde_sram_256x32 u_sine_table (
    .clk  (clk),
    .ce   (table_read || s2_table_we),
    .we   (s2_table_we),
    .addr (s2_table_we ? s2_table_addr : s2_phase[7:0]),
    .wdata(s2_table_data),
    .rdata(table_word)
  );

  sine_table_one_access : assert property (@(posedge clk) disable iff (!rst_n) !(table_read && s2_table_we));

  logic        s3_valid;
  logic        s3_first;
  logic [2:0]  s3_ant;
  logic        s3_enable;
  logic [1:0]  s3_quadrant;
  logic [31:0] s3_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      s3_first  <= 1'b0;
      s3_ant    <= '0;
      s3_enable <= 1'b0;
    end else begin
      s3_valid  <= s2_valid;
      s3_first  <= s2_first;
      s3_ant    <= s2_ant;
      s3_enable <= s2_enable;
    end
  end

  always_ff @(posedge clk) begin
    s3_quadrant <= s2_phase[9:8];
    s3_sample   <= s2_sample;
  end

  // ==========================================================================
  // Stage 4: table register, quadrant fold
  // ==========================================================================

  // The quadrant turns the sample instead of the table word, which is the
  // same product and keeps the macro output free of logic. The sample needs
  // 17 bits, since -(-32768) is reached here.
  logic signed [16:0] sample_i;
  logic signed [16:0] sample_q;
  logic signed [16:0] fold_i;
  logic signed [16:0] fold_q;

  assign sample_i = {s3_sample[31], s3_sample[31:16]};
  assign sample_q = {s3_sample[15], s3_sample[15:0]};

  always_comb begin
    case (s3_quadrant)
      2'd0: begin
        fold_i = sample_i;
        fold_q = sample_q;
      end
      2'd1: begin
        fold_i = -sample_q;
        fold_q = sample_i;
      end
      2'd2: begin
        fold_i = -sample_i;
        fold_q = -sample_q;
      end
      default: begin
        fold_i = sample_q;
        fold_q = -sample_i;
      end
    endcase
  end

  logic               s4_valid;
  logic               s4_first;
  logic [2:0]         s4_ant;
  logic               s4_enable;
  logic [31:0]        s4_table;
  logic signed [16:0] s4_fold_i;
  logic signed [16:0] s4_fold_q;
  logic [31:0]        s4_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_first  <= 1'b0;
      s4_ant    <= '0;
      s4_enable <= 1'b0;
    end else begin
      s4_valid  <= s3_valid;
      s4_first  <= s3_first;
      s4_ant    <= s3_ant;
      s4_enable <= s3_enable;
    end
  end

  always_ff @(posedge clk) begin
    s4_table  <= table_word;
    s4_fold_i <= fold_i;
    s4_fold_q <= fold_q;
    s4_sample <= s3_sample;
  end

  // ==========================================================================
  // Stage 5: products
  // ==========================================================================

  // Each table value is split into a signed upper byte and an unsigned lower
  // byte, so that one multiply fits a stage.
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;
  logic signed [24:0] ic_high;
  logic signed [25:0] ic_low;
  logic signed [24:0] qs_high;
  logic signed [25:0] qs_low;
  logic signed [24:0] is_high;
  logic signed [25:0] is_low;
  logic signed [24:0] qc_high;
  logic signed [25:0] qc_low;

  assign cos_high = s4_table[31:24];
  assign cos_low  = {1'b0, s4_table[23:16]};
  assign sin_high = s4_table[15:8];
  assign sin_low  = {1'b0, s4_table[7:0]};

  gde_mul_signed #(.A_WIDTH(17), .B_WIDTH(8)) u_ic_high (.a(s4_fold_i), .b(cos_high), .product(ic_high));
  gde_mul_signed #(.A_WIDTH(17), .B_WIDTH(9)) u_ic_low  (.a(s4_fold_i), .b(cos_low),  .product(ic_low));
  gde_mul_signed #(.A_WIDTH(17), .B_WIDTH(8)) u_qs_high (.a(s4_fold_q), .b(sin_high), .product(qs_high));
  gde_mul_signed #(.A_WIDTH(17), .B_WIDTH(9)) u_qs_low  (.a(s4_fold_q), .b(sin_low),  .product(qs_low));
  gde_mul_signed #(.A_WIDTH(17), .B_WIDTH(8)) u_is_high (.a(s4_fold_i), .b(sin_high), .product(is_high));
  gde_mul_signed #(.A_WIDTH(17), .B_WIDTH(9)) u_is_low  (.a(s4_fold_i), .b(sin_low),  .product(is_low));
  gde_mul_signed #(.A_WIDTH(17), .B_WIDTH(8)) u_qc_high (.a(s4_fold_q), .b(cos_high), .product(qc_high));
  gde_mul_signed #(.A_WIDTH(17), .B_WIDTH(9)) u_qc_low  (.a(s4_fold_q), .b(cos_low),  .product(qc_low));

  logic               s5_valid;
  logic               s5_first;
  logic [2:0]         s5_ant;
  logic               s5_enable;
  logic signed [24:0] s5_ic_high;
  logic signed [25:0] s5_ic_low;
  logic signed [24:0] s5_qs_high;
  logic signed [25:0] s5_qs_low;
  logic signed [24:0] s5_is_high;
  logic signed [25:0] s5_is_low;
  logic signed [24:0] s5_qc_high;
  logic signed [25:0] s5_qc_low;
  logic [31:0]        s5_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid  <= 1'b0;
      s5_first  <= 1'b0;
      s5_ant    <= '0;
      s5_enable <= 1'b0;
    end else begin
      s5_valid  <= s4_valid;
      s5_first  <= s4_first;
      s5_ant    <= s4_ant;
      s5_enable <= s4_enable;
    end
  end

  always_ff @(posedge clk) begin
    s5_ic_high <= ic_high;
    s5_ic_low  <= ic_low;
    s5_qs_high <= qs_high;
    s5_qs_low  <= qs_low;
    s5_is_high <= is_high;
    s5_is_low  <= is_low;
    s5_qc_high <= qc_high;
    s5_qc_low  <= qc_low;
    s5_sample  <= s4_sample;
  end

  // ==========================================================================
  // Stage 6: sums and rounding
  // ==========================================================================

  // I C - Q S plus the rounding half lies within 32 signed bits, so the sums
  // are taken modulo 2^32. Bits below the rounding point only carry.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_i = (32'(s5_ic_high) <<< 8) + 32'(s5_ic_low) - (32'(s5_qs_high) <<< 8) - 32'(s5_qs_low) + ROUND_HALF;
  assign sum_q = (32'(s5_is_high) <<< 8) + 32'(s5_is_low) + (32'(s5_qc_high) <<< 8) + 32'(s5_qc_low) + ROUND_HALF;

  logic               s6_valid;
  logic               s6_first;
  logic [2:0]         s6_ant;
  logic               s6_enable;
  logic signed [16:0] s6_rounded_i;
  logic signed [16:0] s6_rounded_q;
  logic [31:0]        s6_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid  <= 1'b0;
      s6_first  <= 1'b0;
      s6_ant    <= '0;
      s6_enable <= 1'b0;
    end else begin
      s6_valid  <= s5_valid;
      s6_first  <= s5_first;
      s6_ant    <= s5_ant;
      s6_enable <= s5_enable;
    end
  end

  always_ff @(posedge clk) begin
    s6_rounded_i <= sum_i[31:15];
    s6_rounded_q <= sum_q[31:15];
    s6_sample    <= s5_sample;
  end

  // ==========================================================================
  // Stage 7: saturate, bypass select
  // ==========================================================================

  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  gde_saturate #(.IN_WIDTH(17), .OUT_WIDTH(16)) u_saturate_i (.value(s6_rounded_i), .result(rotated_i));
  gde_saturate #(.IN_WIDTH(17), .OUT_WIDTH(16)) u_saturate_q (.value(s6_rounded_q), .result(rotated_q));

  logic        s7_valid;
  logic        s7_first;
  logic [2:0]  s7_ant;
  logic [31:0] s7_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_first <= 1'b0;
      s7_ant   <= '0;
    end else begin
      s7_valid <= s6_valid;
      s7_first <= s6_first;
      s7_ant   <= s6_ant;
    end
  end

  always_ff @(posedge clk) begin
    s7_sample <= s6_enable ? {rotated_i, rotated_q} : s6_sample;
  end

  // ==========================================================================
  // Stage 8: output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_ant   <= '0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= s7_valid;
      if (s7_valid) begin
        out_first <= s7_first;
        out_ant   <= s7_ant;
        out_i     <= s7_sample[31:16];
        out_q     <= s7_sample[15:0];
      end
    end
  end

endmodule
