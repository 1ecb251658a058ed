// ==========================================================================
// coherence.sv : sign-coherence weighting and pixel output
// ==========================================================================

module coherence (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sample_valid,
  input  logic [23:0]  sum,
  input  logic [4:0]   count,
  input  logic [135:0] weights,

  output logic [15:0]  pix_data,
  output logic         pix_beam,
  output logic         pix_valid
);

  // ------------------------------------------------------------------------
  // Product
  // ------------------------------------------------------------------------

  logic        [7:0]  weight;
  logic signed [27:0] low_product;
  logic signed [27:0] high_product;
  logic        [31:0] full_product;
  logic        [15:0] rounded;

  // The count never exceeds 16.
  assign weight = count[4] ? weights[135:128] : weights[8*count[3:0] +: 8];

  // The 24 x 8 product is formed as two 24 x 4 products in the first cycle
  // and added in the second, because the table look-up and the whole
  // multiply missed the period by 0.7 ns at placement.
  always_ff @(posedge clk) begin
    low_product  <= $signed(sum) * $signed({1'b0, weight[3:0]});
    high_product <= $signed(sum) * $signed({1'b0, weight[7:4]});
  end

  // Adding 2^15 before taking bits 31:16 rounds the pixel. No clamp is
  // needed, because the product lies within +-255 * 2^23 and the pixel
  // within +-32640.
  assign full_product = {{4{low_product[27]}}, low_product} + {high_product, 4'd0} + 32'h0000_8000;
  assign rounded      = full_product[31:16];

  // ------------------------------------------------------------------------
  // Pixel
  // ------------------------------------------------------------------------

  // valid_delay[13] marks the beam 0 sum in the product register.
  logic [13:0] valid_delay;
  logic        pixel_next;

  assign pixel_next = valid_delay[13] | (pix_valid & ~pix_beam);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 14'd0;
      pix_valid   <= 1'b0;
      pix_beam    <= 1'b0;
      pix_data    <= 16'd0;
    end else begin
      valid_delay <= {valid_delay[12:0], sample_valid};
      pix_valid   <= pixel_next;
      pix_beam    <= pix_valid & ~pix_beam;
      pix_data    <= pixel_next ? rounded : 16'd0;
    end
  end

endmodule
