// DELIBERATE TEST FAULT: out_valid and out_ant have no reset. Never use in the design.
// ----------------------------------------------------------------------------
// gde_slice_td.sv : time-domain delay with a reset fault
// ----------------------------------------------------------------------------
module gde_slice_td
  import gde_farrow_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [2:0]       in_ant,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic             td_enable,

  input  logic [7:0][4:0]  active_d_int,
  input  logic [7:0][16:0] active_mu,

  output logic             out_valid,
  output logic [2:0]       out_ant,
  output logic [15:0]      out_i,
  output logic [15:0]      out_q
);

  localparam logic [4:0] CENTRE = 5'(FARROW_CENTRE);

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  logic        s1_valid;
  logic [2:0]  s1_ant;
  logic        s1_enable;
  logic [31:0] s1_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_ant    <= '0;
      s1_enable <= 1'b0;
    end else begin
      s1_valid  <= in_valid;
      s1_ant    <= in_ant;
      s1_enable <= td_enable;
    end
  end

  always_ff @(posedge clk) begin
    s1_sample <= {in_i, in_q};
  end

  // ==========================================================================
  // Stage 2: active set read, slot and address, delay-line write and read
  // ==========================================================================

  logic [7:0][4:0] slot;
  logic [7:0][5:0] fill;
  logic [4:0]      d_int;
  logic [4:0]      distance;
  logic [4:0]      write_slot;
  logic [5:0]      fill_count;
  logic            direct;
  logic            empty;
  logic            write_enable;
  logic            read_enable;
  logic [6:0]      write_address;
  logic [6:0]      read_address;
  logic [63:0]     write_mask;
  logic [63:0]     line_word;

  assign d_int      = active_d_int[s1_ant];
  assign distance   = (!s1_enable || (d_int <= CENTRE)) ? 5'd0 : d_int - CENTRE;
  assign write_slot = slot[s1_ant];
  assign fill_count = fill[s1_ant];

  assign direct = (distance == 5'd0);
  assign empty  = (6'(distance) > fill_count);

  assign write_enable  = s1_valid;
  assign read_enable   = s1_valid && !direct && !empty;
  assign write_address = {s1_ant[1:0], write_slot};
  assign read_address  = {s1_ant[1:0], write_slot - distance};
  assign write_mask    = s1_ant[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      fill <= '0;
    end else if (s1_valid) begin
      slot[s1_ant] <= write_slot + 5'd1;
      if (fill_count != 6'd32) begin
        fill[s1_ant] <= fill_count + 6'd1;
      end
    end
  end

  gde_rf_128x64 u_delay_line (
    .clk  (clk),
    .wen  (write_enable),
    .waddr(write_address),
    .wdata({s1_sample, s1_sample}),
    .wmask(write_mask),
    .ren  (read_enable),
    .raddr(read_address),
    .rdata(line_word)
  );

  // Read and write meet in one word only at distance 0, which is not read.
  delay_line_ports_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable && read_enable && (write_address == read_address)));

  logic        s2_valid;
  logic [2:0]  s2_ant;
  logic        s2_enable;
  logic        s2_direct;
  logic        s2_empty;
  logic [31:0] s2_sample;
  logic [16:0] s2_mu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_ant    <= '0;
      s2_enable <= 1'b0;
      s2_direct <= 1'b0;
      s2_empty  <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s2_ant    <= s1_ant;
      s2_enable <= s1_enable;
      s2_direct <= direct;
      s2_empty  <= empty;
    end
  end

  always_ff @(posedge clk) begin
    s2_sample <= s1_sample;
    s2_mu     <= active_mu[s1_ant];
  end

  // ==========================================================================
  // Stage 3: read register, fill check and bypass
  // ==========================================================================

  logic        s3_valid;
  logic [2:0]  s3_ant;
  logic        s3_enable;
  logic        s3_direct;
  logic        s3_empty;
  logic [31:0] s3_sample;
  logic [16:0] s3_mu;
  logic [63:0] s3_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      s3_ant    <= '0;
      s3_enable <= 1'b0;
      s3_direct <= 1'b0;
      s3_empty  <= 1'b0;
    end else begin
      s3_valid  <= s2_valid;
      s3_ant    <= s2_ant;
      s3_enable <= s2_enable;
      s3_direct <= s2_direct;
      s3_empty  <= s2_empty;
    end
  end

  always_ff @(posedge clk) begin
    s3_sample <= s2_sample;
    s3_mu     <= s2_mu;
    s3_word   <= line_word;
  end

  // ==========================================================================
  // Stage 4: tap assembly, history update
  // ==========================================================================

  logic [31:0] newest;

  always_comb begin
    if (s3_direct) begin
      newest = s3_sample;
    end else if (s3_empty) begin
      newest = '0;
    end else if (s3_ant[2]) begin
      newest = s3_word[63:32];
    end else begin
      newest = s3_word[31:0];
    end
  end

  logic [7:0][FARROW_TAPS-2:0][31:0] history;

  for (genvar ant = 0; ant < 8; ant++) begin : g_history
    logic                         history_clock;
    logic [FARROW_TAPS-2:0][31:0] value;

    gde_clock_gate u_history_gate (
      .clk        (clk),
      .enable     ((s3_valid && (s3_ant == ant)) || !rst_n),
      .test_enable(scan_en),
      .gclk       (history_clock)
    );

    always_ff @(posedge history_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {value[FARROW_TAPS-3:0], newest};
      end
    end

    assign history[ant] = value;
  end

  logic                         s4_valid;
  logic [2:0]                   s4_ant;
  logic                         s4_enable;
  logic [FARROW_TAPS-1:0][31:0] s4_taps;
  logic [16:0]                  s4_mu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_ant    <= '0;
      s4_enable <= 1'b0;
    end else begin
      s4_valid  <= s3_valid;
      s4_ant    <= s3_ant;
      s4_enable <= s3_enable;
    end
  end

  always_ff @(posedge clk) begin
    s4_taps <= {history[s3_ant], newest};
    s4_mu   <= s3_mu;
  end

  // ==========================================================================
  // Stages 5 to 12: Farrow filter
  // ==========================================================================

  logic [31:0] filtered;

  gde_farrow u_farrow (
    .clk   (clk),
    .taps  (s4_taps),
    .mu    (s4_mu),
    .result(filtered)
  );

  // control and bypass sample alongside the filter
  logic [12:5]       valid_pipe;
  logic [12:5][2:0]  ant_pipe;
  logic [12:5]       enable_pipe;
  logic [12:5][31:0] newest_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe  <= '0;
      ant_pipe    <= '0;
      enable_pipe <= '0;
    end else begin
      valid_pipe  <= {valid_pipe[11:5], s4_valid};
      ant_pipe    <= {ant_pipe[11:5], s4_ant};
      enable_pipe <= {enable_pipe[11:5], s4_enable};
    end
  end

  always_ff @(posedge clk) begin
    newest_pipe <= {newest_pipe[11:5], s4_taps[0]};
  end

  // ==========================================================================
  // Stage 13: round and saturate, bypass select
  // ==========================================================================

  logic        s13_valid;
  logic [2:0]  s13_ant;
  logic [31:0] s13_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s13_valid <= 1'b0;
      s13_ant   <= '0;
    end else begin
      s13_valid <= valid_pipe[12];
      s13_ant   <= ant_pipe[12];
    end
  end

  always_ff @(posedge clk) begin
    s13_sample <= enable_pipe[12] ? filtered : newest_pipe[12];
  end

  // ==========================================================================
  // Stage 14: output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      if (s13_valid) begin
        out_i   <= s13_sample[31:16];
        out_q   <= s13_sample[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= s13_valid;
    if (s13_valid) begin
      out_ant <= s13_ant;
    end
  end

endmodule
