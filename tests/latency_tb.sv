// ============================================================================
// latency_tb.sv : Receive and transmit latency counted at the ports
// ============================================================================

`timescale 1ns/1ps

`ifndef DUT
`define DUT rxbf_top
`endif

module latency_tb;

  localparam realtime CLK_HALF   = 3.57;
  localparam realtime PCLK_HALF  = 10.0;
  localparam realtime PCLK_PHASE = 4.13;

  localparam logic [11:0] CONTROL_ADDR   = 12'h004;
  localparam logic [11:0] COARSE_ADDR    = 12'h100;
  localparam logic [11:0] APOD_ADDR      = 12'h200;
  localparam logic [11:0] COHERENCE_ADDR = 12'h300;

  localparam int CHANNELS = 16;
  localparam int FIRST_IMPULSE = 16;
  localparam int IMPULSE_SPACING = 12;
  localparam int LINE_SAMPLES = FIRST_IMPULSE + IMPULSE_SPACING * CHANNELS + 48;
  localparam int HISTORY = 8192;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF);
    end
  end

  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [191:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [127:0] tx_in = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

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
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .tx_in       (tx_in),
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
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
  // Cycles
  // --------------------------------------------------------------------------
  // The count rises at each rising edge of clk. Inputs are driven and
  // outputs read at the falling edges, so a value driven in cycle c and
  // registered n times is read in cycle c + n.
  int cycle = 0;
  int errors = 0;

  always @(posedge clk)
    cycle++;

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Transmit bus
  // --------------------------------------------------------------------------
  // The low word of each value carries the cycle in which it was driven.
  logic [127:0] tx_history [HISTORY];
  logic [31:0]  tx_random = 32'h1357_9BDF;
  int           tx_low = 1 << 30;
  int           tx_high = -1;
  int           tx_checked = 0;

  always @(negedge clk) begin
    if (cycle >= 10 && cycle < HISTORY) begin
      if ($isunknown(tx_out)) begin
        error($sformatf("cycle %0d: tx_out unknown", cycle));
      end else if (tx_out[31:0] > cycle || tx_out[31:0] >= HISTORY) begin
        error($sformatf("cycle %0d: tx_out carries cycle %0d", cycle, tx_out[31:0]));
      end else if (tx_out !== tx_history[tx_out[31:0]]) begin
        error($sformatf("cycle %0d: tx_out %h differs from tx_in of cycle %0d", cycle, tx_out, tx_out[31:0]));
      end else begin
        tx_checked++;
        if (cycle - int'(tx_out[31:0]) < tx_low)
          tx_low = cycle - int'(tx_out[31:0]);
        if (cycle - int'(tx_out[31:0]) > tx_high)
          tx_high = cycle - int'(tx_out[31:0]);
      end
    end
    tx_random = tx_random ^ (tx_random << 13);
    tx_random = tx_random ^ (tx_random >> 17);
    tx_random = tx_random ^ (tx_random << 5);
    tx_in = {tx_random, ~tx_random, tx_random ^ 32'hA5A5_5A5A, 32'(cycle)};
    if (cycle < HISTORY)
      tx_history[cycle] = tx_in;
  end

  // --------------------------------------------------------------------------
  // Pixels
  // --------------------------------------------------------------------------
  // Channel c carries one impulse in the line, of height 1024 + 64c, so the
  // pixel value tells the channel. With apodization and coherence weights of
  // 255 the pixel is (x * 255 * 255 + 2^15) >>> 16.
  int  impulse_cycle [CHANNELS];
  int  pixel_cycle [2][CHANNELS];
  bit  measuring = 1'b0;

  function automatic int impulse_height(int channel);
    return 1024 + 64 * channel;
  endfunction

  // Coarse delays in samples, different for every beam and channel. No law
  // is loaded, so each delay stays at its coarse value with phase 0.
  function automatic int coarse(int beam, int channel);
    return beam == 0 ? 3 + channel : 40 - 2 * channel;
  endfunction

  function automatic int pixel_of(int channel);
    return (impulse_height(channel) * 255 * 255 + 32768) >>> 16;
  endfunction

  always @(negedge clk) begin
    if (measuring) begin
      if ($isunknown({pix_valid, pix_beam, pix_data})) begin
        error($sformatf("cycle %0d: pixel port unknown (valid %b beam %b data %h)",
                        cycle, pix_valid, pix_beam, pix_data));
      end else if (pix_valid && pix_data != 16'd0) begin
        int channel;
        channel = -1;
        for (int c = 0; c < CHANNELS; c++) begin
          if ($signed(pix_data) == pixel_of(c))
            channel = c;
        end
        if (channel < 0) begin
          error($sformatf("cycle %0d: beam %0d pixel %0d matches no impulse", cycle, pix_beam, $signed(pix_data)));
        end else if (pixel_cycle[pix_beam][channel] >= 0) begin
          error($sformatf("cycle %0d: second beam %0d pixel of channel %0d", cycle, pix_beam, channel));
        end else begin
          pixel_cycle[pix_beam][channel] = cycle;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output bit failed, output logic [31:0] rdata);
    int waited = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 20) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      error($sformatf("APB access to 0x%03h got no apb_pready", addr));
      failed = 1'b1;
      rdata = 'x;
    end else begin
      failed = apb_pslverr !== 1'b0;
      rdata = apb_prdata;
      @(posedge pclk);
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Accesses complete with apb_pslverr until the core is seen out of reset.
  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    bit          failed = 1'b1;
    logic [31:0] rdata;
    for (int tries = 0; tries < 12 && failed; tries++)
      apb_access(1'b1, addr, data, failed, rdata);
    if (failed)
      error($sformatf("APB write to 0x%03h refused", addr));
  endtask

  task automatic commit();
    bit          failed;
    logic [31:0] rdata = 32'd1;
    apb_write(CONTROL_ADDR, 32'd1);
    for (int tries = 0; tries < 40 && rdata !== 32'd0; tries++)
      apb_access(1'b0, CONTROL_ADDR, 32'd0, failed, rdata);
    if (rdata !== 32'd0)
      error("the commit did not take effect");
  endtask

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------
  int driven_cycle;

  task automatic drive_sample(bit valid, logic [191:0] data);
    @(negedge clk);
    adc_valid = valid;
    adc_data  = data;
    driven_cycle = cycle;
  endtask

  task automatic impulse_line();
    logic [191:0] data;
    int           channel;
    for (int n = 0; n < LINE_SAMPLES; n++) begin
      data = '0;
      channel = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (n == FIRST_IMPULSE + IMPULSE_SPACING * c) begin
          data[12*c +: 12] = 12'(impulse_height(c));
          channel = c;
        end
      end
      drive_sample(1'b1, data);
      if (channel >= 0)
        impulse_cycle[channel] = driven_cycle;
      drive_sample(1'b0, '0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    #(100000.0);
    $display("ERROR watchdog: still running after 100 us");
    $finish;
  end

  initial begin
    int latency;
    int rx_high;
    int rx_low [2];
    int rx_worst [2];
    int seen [2];

    rx_high = -1;
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < CHANNELS; c++)
        pixel_cycle[b][c] = -1;
    end

    // resets
    #(20.9);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(200.0);

    // configuration
    for (int i = 0; i < 8; i++)
      apb_write(COARSE_ADDR + 12'(4 * i), {8'(coarse(i / 4, 4 * (i % 4) + 3)), 8'(coarse(i / 4, 4 * (i % 4) + 2)),
                                           8'(coarse(i / 4, 4 * (i % 4) + 1)), 8'(coarse(i / 4, 4 * (i % 4)))});
    for (int i = 0; i < 4; i++)
      apb_write(APOD_ADDR + 12'(4 * i), 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++)
      apb_write(COHERENCE_ADDR + 12'(4 * i), 32'hFFFF_FFFF);
    apb_write(COHERENCE_ADDR + 12'd16, 32'h0000_00FF);
    commit();

    // one line with an impulse on each channel in turn
    repeat (30)
      drive_sample(1'b0, '0);
    measuring = 1'b1;
    impulse_line();
    repeat (60)
      drive_sample(1'b0, '0);
    measuring = 1'b0;

    // Sample n = m + D is at adc_data 2D cycles after the impulse m, and the
    // pixel of sample n is interpolated at the impulse.
    for (int b = 0; b < 2; b++) begin
      seen[b] = 0;
      rx_low[b] = 1 << 30;
      rx_worst[b] = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (pixel_cycle[b][c] < 0) begin
          error($sformatf("no beam %0d pixel for the impulse on channel %0d", b, c));
        end else begin
          latency = pixel_cycle[b][c] - impulse_cycle[c] - 2 * coarse(b, c);
          seen[b]++;
          if (latency < rx_low[b])
            rx_low[b] = latency;
          if (latency > rx_worst[b])
            rx_worst[b] = latency;
        end
      end
      $display("beam %0d: coarse delays %0d to %0d, %0d of %0d impulses seen, latency %0d to %0d cycles",
               b, coarse(b, 0), coarse(b, CHANNELS - 1), seen[b], CHANNELS, rx_low[b], rx_worst[b]);
      if (rx_worst[b] > rx_high)
        rx_high = rx_worst[b];
    end
    $display("transmit: %0d cycles checked, latency %0d to %0d cycles", tx_checked, tx_low, tx_high);
    if (tx_low != tx_high)
      error("the transmit latency varies");
    if (rx_low[0] != rx_worst[0] || rx_low[1] != rx_worst[1])
      error("the receive latency varies between channels");

    if (rx_high >= 0)
      $display("rx_latency_cycles %0d", rx_high);
    if (tx_checked > 0 && tx_low == tx_high)
      $display("tx_latency_cycles %0d", tx_high);
    $display("errors %0d", errors);
    $display("latency_tb finished");
    $finish;
  end

endmodule
