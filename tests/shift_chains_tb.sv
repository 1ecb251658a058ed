// ============================================================================
// shift_chains_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 10ps

module shift_chains_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime HALF_PERIOD = 20.0;

  // --------------------------------------------------------------------------
  // Chain lengths from the trace
  // --------------------------------------------------------------------------

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin : lengths
    int value;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1) begin
        $display("SCAN FAIL chain %0d has no traced length", k);
        $finish;
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), value)) begin
        $display("SCAN FAIL chain %0d has no traced polarity", k);
        $finish;
      end
      inverted[k] = value[0];
      if (length[k] > longest)
        longest = length[k];
    end
  end

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;

`ifdef TOP_LEVEL
  rxbf_top dut (
    .adc_data    (192'd0),
    .adc_valid   (1'b0),
    .tx_in       (128'd0),
    .tx_out      (),
    .pix_data    (),
    .pix_beam    (),
    .pix_valid   (),
    .law_data    (64'd0),
    .law_beam    (1'b0),
    .law_first   (1'b0),
    .law_last    (1'b0),
    .law_valid   (1'b0),
    .law_ready   (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .clk         (clk),
    .pclk        (clk),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  rxbf_part dut (
    .smp_w_data  (192'd0),
    .smp_w_valid (4'd0),
    .smp_e_data  (),
    .smp_e_valid (),
    .tx_w        (128'd0),
    .tx_e        (),
    .sum_w       (24'd0),
    .cnt_w       (5'd0),
    .sum_e       (),
    .cnt_e       (),
    .clk         (clk),
    .rst_n       (1'b1),
    .pos         (2'd0),
    .foc_bits    (8'd0),
    .coarse      (64'd0),
    .apod        (32'd0),
    .delay_sat   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // One 32-bit xorshift state per chain, so the chains carry different bits.
  // The pattern of chain k is kept at pattern[k * span + i].
  logic [31:0] state [CHAINS];
  bit          pattern [];
  int          span;
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];

  // Bit i is driven at falling edge i and enters the chain at the next
  // rising edge, so on a chain of L flops it is at scan_out at falling edge
  // i + L. The outputs are read at each falling edge before the next bit is
  // driven.
  initial begin : shift
    int          cycles;
    int          failed;
    bit          expected;
    logic        seen;
    logic [31:0] value;

    #1;
    failed = 0;
    cycles = 3 * longest + 4;
    span = cycles + 1;
    pattern = new[CHAINS * span];
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h1234_5678 + 32'h9E37_79B9 * (k + 1);
      checked[k] = 0;
      wrong[k] = 0;
      unknown[k] = 0;
    end

    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_count >= length[k]) begin
          expected = pattern[k * span + edge_count - length[k]] ^ inverted[k];
          seen = scan_out[k];
          checked[k] = checked[k] + 1;
          if (seen !== 1'b0 && seen !== 1'b1) begin
            unknown[k] = unknown[k] + 1;
            if (unknown[k] == 1)
              $display("chain %0d: scan_out unknown after %0d shifts", k, edge_count);
          end else if (seen !== expected) begin
            wrong[k] = wrong[k] + 1;
            if (wrong[k] == 1)
              $display("chain %0d: bit %0d of the pattern is wrong at scan_out after %0d shifts",
                       k, edge_count - length[k], edge_count);
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        value = state[k];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        state[k] = value;
        pattern[k * span + edge_count] = value[0];
        scan_in[k] = value[0];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (wrong[k] == 0 && unknown[k] == 0 && checked[k] >= 2 * length[k]) begin
        $display("PASS chain %0d: length %0d, %0d bits out in order", k, length[k], checked[k]);
      end else begin
        $display("FAIL chain %0d: length %0d, %0d bits checked, %0d wrong, %0d unknown",
                 k, length[k], checked[k], wrong[k], unknown[k]);
        failed = failed + 1;
      end
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
