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
  logic signed [31:0] sum_wide;
  logic signed [31:0] weight_wide;
  logic        [16:0] product;
  logic        [15:0] rounded;

  // The count never exceeds 16.
  assign weight      = count[4] ? weights[135:128] : weights[8*count[3:0] +: 8];
  assign sum_wide    = {{8{sum[23]}}, sum};
  assign weight_wide = {24'd0, weight};

  // Only bits 31:15 of the product are kept. Adding bit 15 to bits 31:16
  // rounds like adding 2^15 before the shift. No clamp is needed, because
  // the product lies within +-255 * 2^23 and the pixel within +-32640.
  always_ff @(posedge clk) begin
    product <= 17'((sum_wide * weight_wide) >>> 15);
  end

  assign rounded = product[16:1] + {15'd0, product[0]};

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
