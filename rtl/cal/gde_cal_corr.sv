// ----------------------------------------------------------------------------
// gde_cal_corr.sv : eight-tone correlator with tone table
// ----------------------------------------------------------------------------
module gde_cal_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // FIFO head
  input  logic        sample_ready,
  input  logic [39:0] sample,
  output logic        sample_take,
  // tone table writes
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_data,
  // accumulators
  input  logic        acc_clear,
  input  logic [2:0]  read_tone,
  output logic [23:0] read_re,
  output logic [23:0] read_im,
  output logic        idle
);

  logic        table_clk;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_data;
  logic        sram_ce;
  logic [7:0]  sram_addr;
  logic [31:0] sram_rdata;

  logic        pipe_clk;
  logic        pipe_enable;
  logic        issue_active;
  logic [2:0]  issue_tone;
  logic [15:0] cur_i;
  logic [15:0] cur_q;
  logic [6:0]  cur_index;
  logic [7:0]  tone_addr;
  logic [7:0]  first_addr;

  logic        valid_read;
  logic        valid_ref;
  logic        valid_mul;
  logic        valid_acc;
  logic [2:0]  tone_read;
  logic [2:0]  tone_ref;
  logic [2:0]  tone_mul;
  logic [2:0]  tone_acc;
  logic [15:0] read_i;
  logic [15:0] read_q;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic [15:0] ref_cos;
  logic [15:0] ref_sin;

  logic signed [31:0] prod_ic;
  logic signed [31:0] prod_qs;
  logic signed [31:0] prod_qc;
  logic signed [31:0] prod_is;
  logic signed [44:0] sum_re;
  logic signed [44:0] sum_im;

  logic [2:0]  acc_sel;
  logic [44:0] acc_old_re;
  logic [44:0] acc_old_im;
  logic [7:0]  acc_clk;
  logic [44:0] acc_re [8];
  logic [44:0] acc_im [8];

  // ==========================================================================
  // Table write port
  // ==========================================================================

  gde_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (tbl_we),
    .test_enable(scan_en),
    .gclk       (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_addr <= tbl_addr;
    table_data <= tbl_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_we <= 1'b0;
    end else begin
      table_we <= tbl_we;
    end
  end

  // ==========================================================================
  // Tone issue
  // ==========================================================================

  // A new sample is taken while the last tone of the previous one issues,
  // so the tones follow each other without a gap.
  assign sample_take = sample_ready & (~issue_active | (issue_tone == 3'd7));
  assign pipe_enable = sample_ready | issue_active | valid_read | valid_ref | valid_mul;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_tone   <= '0;
    end else begin
      issue_active <= sample_take | (issue_active & (issue_tone != 3'd7));
      issue_tone   <= issue_active ? issue_tone + 3'd1 : 3'd0;
    end
  end

  gde_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (pipe_enable),
    .test_enable(scan_en),
    .gclk       (pipe_clk)
  );

  // Tone k of index n reads word m_k n, and m_k steps by 2 from -7.
  assign first_addr = sample[7:0] - {sample[4:0], 3'd0};

  always_ff @(posedge pipe_clk) begin
    if (sample_take) begin
      cur_i     <= sample[39:24];
      cur_q     <= sample[23:8];
      cur_index <= sample[6:0];
      tone_addr <= first_addr;
    end else begin
      tone_addr <= tone_addr + {cur_index, 1'b0};
    end
  end

  // ==========================================================================
  // Tone table
  // ==========================================================================

  // A table write takes the port, and the tone read in that cycle returns
  // the old word at the write address.
  assign sram_ce   = issue_active | table_we;
  assign sram_addr = table_we ? table_addr : tone_addr;

  gde_sram_256x32 u_tone_table (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (table_we),
    .addr (sram_addr),
    .wdata(table_data),
    .rdata(sram_rdata)
  );

  // ==========================================================================
  // Sample and reference pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_read <= 1'b0;
      valid_ref  <= 1'b0;
      valid_mul  <= 1'b0;
      valid_acc  <= 1'b0;
    end else begin
      valid_read <= issue_active;
      valid_ref  <= valid_read;
      valid_mul  <= valid_ref;
      valid_acc  <= valid_mul;
    end
  end

  always_ff @(posedge pipe_clk) begin
    tone_read <= issue_tone;
    read_i    <= cur_i;
    read_q    <= cur_q;
    tone_ref  <= tone_read;
    ref_i     <= read_i;
    ref_q     <= read_q;
    ref_cos   <= sram_rdata[31:16];
    ref_sin   <= sram_rdata[15:0];
    tone_mul  <= tone_ref;
    tone_acc  <= tone_mul;
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  gde_mul_pipe #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_mul_ic (
    .clk    (pipe_clk),
    .a      (ref_i),
    .b      (ref_cos),
    .product(prod_ic)
  );

  gde_mul_pipe #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_mul_qs (
    .clk    (pipe_clk),
    .a      (ref_q),
    .b      (ref_sin),
    .product(prod_qs)
  );

  gde_mul_pipe #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_mul_qc (
    .clk    (pipe_clk),
    .a      (ref_q),
    .b      (ref_cos),
    .product(prod_qc)
  );

  gde_mul_pipe #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_mul_is (
    .clk    (pipe_clk),
    .a      (ref_i),
    .b      (ref_sin),
    .product(prod_is)
  );

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // One read port serves the accumulate and the read-out, which never meet
  // because the read-out waits for the pipeline to drain.
  assign acc_sel = valid_acc ? tone_acc : read_tone;
  assign acc_old_re = acc_re[acc_sel];
  assign acc_old_im = acc_im[acc_sel];

  // The CORDIC takes the top 24 bits.
  assign read_re = acc_old_re[44:21];
  assign read_im = acc_old_im[44:21];

  // Re += I c + Q s, Im += Q c - I s
  assign sum_re = $signed(acc_old_re) + 45'(prod_ic) + 45'(prod_qs);
  assign sum_im = $signed(acc_old_im) + 45'(prod_qc) - 45'(prod_is);

  for (genvar k = 0; k < 8; k++) begin : g_acc
    gde_clock_gate u_gate (
      .clk        (clk),
      .enable     (acc_clear || (valid_acc && (tone_acc == 3'(k)))),
      .test_enable(scan_en),
      .gclk       (acc_clk[k])
    );

    logic [44:0] word_re;
    logic [44:0] word_im;

    always_ff @(posedge acc_clk[k]) begin
      if (acc_clear) begin
        word_re <= '0;
        word_im <= '0;
      end else begin
        word_re <= sum_re;
        word_im <= sum_im;
      end
    end

    assign acc_re[k] = word_re;
    assign acc_im[k] = word_im;
  end

  assign idle = ~sample_ready & ~issue_active & ~valid_read & ~valid_ref & ~valid_mul & ~valid_acc;

endmodule
