// ============================================================================
// reset_xcheck_tb.sv : Four-state reset testbench of rxbf_top
// ============================================================================

`timescale 1ns/1ps

`ifndef DUT
`define DUT rxbf_top
`endif

module reset_xcheck_tb;

  localparam realtime CLK_HALF      = 3.57;
  localparam realtime PCLK_HALF     = 10.0;
  localparam realtime PCLK_PHASE    = 4.13;
  localparam realtime RST_MIN_NS    = 80.0;
  localparam realtime PRESET_MIN_NS = 40.0;
  localparam int      CHECK_CYCLES  = 64;

  // --------------------------------------------------------------------------
  // Clocks and idle inputs
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF);
    end
  end

  logic [127:0] tx_out;
  logic [15:0]  pix_data;
  logic         pix_beam;
  logic         pix_valid;
  logic         law_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

  `DUT dut (
    .adc_data    (192'd0),
    .adc_valid   (1'b0),
    .tx_in       (128'd0),
    .tx_out      (tx_out),
    .pix_data    (pix_data),
    .pix_beam    (pix_beam),
    .pix_valid   (pix_valid),
    .law_data    (64'd0),
    .law_beam    (1'b0),
    .law_first   (1'b0),
    .law_last    (1'b0),
    .law_valid   (1'b0),
    .law_ready   (law_ready),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checked outputs
  // --------------------------------------------------------------------------
  // Every output except scan_out, which the interface defines only in shift
  // mode
  localparam int OUTPUTS = 8;

  string names [OUTPUTS] = '{"tx_out", "pix_data", "pix_beam", "pix_valid",
                             "law_ready", "apb_prdata", "apb_pready", "apb_pslverr"};
  int    unknown [OUTPUTS];
  real   first_unknown [OUTPUTS];
  bit    checking = 1'b0;

  function automatic bit is_unknown(int number);
    case (number)
      0: return $isunknown(tx_out);
      1: return $isunknown(pix_data);
      2: return $isunknown(pix_beam);
      3: return $isunknown(pix_valid);
      4: return $isunknown(law_ready);
      5: return $isunknown(apb_prdata);
      6: return $isunknown(apb_pready);
      default: return $isunknown(apb_pslverr);
    endcase
  endfunction

  // Both edges of both clocks, 1 ns after the edge so that gate-level
  // outputs have settled
  task automatic sample();
    #(1.0);
    if (checking) begin
      for (int number = 0; number < OUTPUTS; number++) begin
        if (is_unknown(number)) begin
          if (unknown[number] == 0)
            first_unknown[number] = $realtime;
          unknown[number]++;
        end
      end
    end
  endtask

  always @(clk) sample();
  always @(pclk) sample();

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic pulse(bit core, bit apb);
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    fork
      if (core) #(RST_MIN_NS) rst_n = 1'b1;
      if (apb) #(PRESET_MIN_NS) presetn = 1'b1;
    join
  endtask

  task automatic check_window(string phase);
    int failed = 0;
    for (int number = 0; number < OUTPUTS; number++) begin
      unknown[number] = 0;
      first_unknown[number] = 0.0;
    end
    checking = 1'b1;
    repeat (CHECK_CYCLES)
      @(posedge clk);
    checking = 1'b0;
    for (int number = 0; number < OUTPUTS; number++) begin
      if (unknown[number] != 0) begin
        $display("FAIL %s %s: unknown in %0d samples, first at %0.2f ns",
                 phase, names[number], unknown[number], first_unknown[number]);
        failed++;
      end else begin
        $display("PASS %s %s", phase, names[number]);
      end
    end
    $display("phase %s: %0d of %0d outputs unknown after the reset", phase, failed, OUTPUTS);
    $display("phase %s: scan_out, not checked, is %b", phase, scan_out);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  // Nothing is initialised, so every register starts unknown. Both resets
  // start together, then each is applied alone, always at its minimum length.
  initial begin
    string listed;

    #(50.0);
    listed = "";
    for (int number = 0; number < OUTPUTS; number++) begin
      if (is_unknown(number))
        listed = {listed, " ", names[number]};
    end
    if (listed == "")
      listed = " none";
    $display("unknown before the first reset:%s", listed);

    #(0.9);
    pulse(1'b1, 1'b1);
    check_window("both");

    #(0.9);
    pulse(1'b1, 1'b0);
    check_window("rst_n");

    #(0.9);
    pulse(1'b0, 1'b1);
    check_window("presetn");

    $display("reset_xcheck_tb finished");
    $finish;
  end

endmodule
