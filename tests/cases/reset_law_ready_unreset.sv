// ============================================================================
// reset_law_ready_unreset.sv : Top whose law_ready register lacks a reset
// ============================================================================

// Damaged input for the reset check: law_ready leaves through one more
// register, which has no reset and loads only while law_valid is high, so it
// stays unknown after the resets with the inputs idle.
module reset_law_ready_unreset (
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

  logic ready;

  rxbf_top u_top (
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .tx_in       (tx_in),
    .tx_out      (tx_out),
    .pix_data    (pix_data),
    .pix_beam    (pix_beam),
    .pix_valid   (pix_valid),
    .law_data    (law_data),
    .law_beam    (law_beam),
    .law_first   (law_first),
    .law_last    (law_last),
    .law_valid   (law_valid),
    .law_ready   (ready),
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
    if (law_valid) begin
      law_ready <= ready;
    end
  end

endmodule
