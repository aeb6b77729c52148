// ----------------------------------------------------------------------------
// gde_cal_fifo.sv : eight-entry loopback sample FIFO
// ----------------------------------------------------------------------------
module gde_cal_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [39:0] push_data,
  input  logic        pop,
  output logic        full,
  output logic        ready,
  output logic [39:0] head
);

  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic        accept;
  logic [39:0] entry [8];
  logic [7:0]  entry_clk;

  assign full   = count[3];
  assign ready  = (count != 4'd0);
  assign accept = push & ~full;
  assign head   = entry[read_ptr];

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, accept} - {3'd0, pop};
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Each entry has its own gate, because it loads once in eight pushes.
  for (genvar k = 0; k < 8; k++) begin : g_entry
    gde_clock_gate u_gate (
      .clk        (clk),
      .enable     (accept && (write_ptr == 3'(k))),
      .test_enable(scan_en),
      .gclk       (entry_clk[k])
    );

    logic [39:0] word;

    always_ff @(posedge entry_clk[k]) begin
      word <= push_data;
    end

    assign entry[k] = word;
  end

endmodule
