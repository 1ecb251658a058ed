// ============================================================================
// latency_extra_stages.sv : Top with late pixel and transmit outputs
// ============================================================================

// Damaged input for the latency count: the pixel stream leaves through four
// more registers and the transmit bus through one more, so the receive
// latency is 22 cycles and the transmit latency 7.
module latency_extra_stages (
  input  logic [191:0] adc_data,
  input  logic         adc_valid,
  input  logic [127:0] tx_in,
  output logic [127:0] tx_out,
  output logic [15:0]  pix_data,
  output logic         pix_beam,
  output logic         pix_valid,
  input  logic [63:0]  law_data,
  input  logic         law_beam,
  input  logic         law_first,
  input  logic         law_last,
  input  logic         law_valid,
  output logic         law_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic [127:0]     tx_early;
  logic [17:0]      pixel_early;
  logic [3:0][17:0] pixel_stages;

  rxbf_top u_top (
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .tx_in       (tx_in),
    .tx_out      (tx_early),
    .pix_data    (pixel_early[15:0]),
    .pix_beam    (pixel_early[16]),
    .pix_valid   (pixel_early[17]),
    .law_data    (law_data),
    .law_beam    (law_beam),
    .law_first   (law_first),
    .law_last    (law_last),
    .law_valid   (law_valid),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always_ff @(posedge clk) begin
    tx_out       <= tx_early;
    pixel_stages <= {pixel_stages[2:0], pixel_early};
  end

  assign pix_data  = pixel_stages[3][15:0];
  assign pix_beam  = pixel_stages[3][16];
  assign pix_valid = pixel_stages[3][17];

endmodule
