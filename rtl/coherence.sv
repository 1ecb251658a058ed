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
  // Sum and weight register
  // ------------------------------------------------------------------------

  // The sum of u_part3 is registered beside its east edge before the
  // product, which with the wire from the partition took more than the
  // partition's output budget leaves the top. The look-up by the count is
  // made ahead of the same register, because the registered count drove
  // the look-up and all 256 partial-product bits through a chain of fanout
  // buffers and missed the 160 MHz grade by 0.8 ns (run M1).
  logic [7:0]  weight;
  logic [23:0] sum_q;
  logic [7:0]  weight_q;

  // The count never exceeds 16.
  assign weight = count[4] ? weights[135:128] : weights[8*count[3:0] +: 8];

  always_ff @(posedge clk) begin
    sum_q    <= sum;
    weight_q <= weight;
  end

  // ------------------------------------------------------------------------
  // Product
  // ------------------------------------------------------------------------

  logic [31:0]      sum_wide;
  logic [8:0][31:0] rows;
  logic [31:0]      partial_sum;
  logic [31:0]      partial_carry;
  logic [31:0]      full_product;
  logic [15:0]      rounded;

  assign sum_wide = {{8{sum_q[23]}}, sum_q};

  // Partial products of the unsigned weight, and the rounding constant 2^15
  // as a ninth row
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = weight_q[i] ? (sum_wide << i) : 32'd0;
    end
    rows[8] = 32'h0000_8000;
  end

  // Full adders on every bit, returning the sum row and the shifted carry row
  function automatic logic [63:0] compress(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] carry;
    carry    = (a & b) | (a & c) | (b & c);
    compress = {carry << 1, a ^ b ^ c};
  endfunction

  // A carry-save tree from nine rows to two fills one cycle, and one
  // carry-propagate add fills the next. A whole 24 x 8 multiply with the
  // look-up missed the period by 0.7 ns at placement.
  logic [5:0][31:0] level1;
  logic [3:0][31:0] level2;
  logic [2:0][31:0] level3;
  logic [1:0][31:0] level4;

  assign level1[1:0] = compress(rows[0], rows[1], rows[2]);
  assign level1[3:2] = compress(rows[3], rows[4], rows[5]);
  assign level1[5:4] = compress(rows[6], rows[7], rows[8]);
  assign level2[1:0] = compress(level1[0], level1[1], level1[2]);
  assign level2[3:2] = compress(level1[3], level1[4], level1[5]);
  assign level3[1:0] = compress(level2[0], level2[1], level2[2]);
  assign level3[2]   = level2[3];
  assign level4      = compress(level3[0], level3[1], level3[2]);

  always_ff @(posedge clk) begin
    partial_sum   <= level4[0];
    partial_carry <= level4[1];
  end

  // Bits 31:16 of the rounded product. No clamp is needed, because the
  // product lies within +-255 * 2^23 and the pixel within +-32640.
  assign full_product = partial_sum + partial_carry;
  assign rounded      = full_product[31:16];

  // ------------------------------------------------------------------------
  // Pixel
  // ------------------------------------------------------------------------

  // valid_delay[14] marks the beam 0 sum in the product register.
  logic [14:0] valid_delay;
  logic        pixel_next;

  assign pixel_next = valid_delay[14] | (pix_valid & ~pix_beam);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 15'd0;
      pix_valid   <= 1'b0;
      pix_beam    <= 1'b0;
      pix_data    <= 16'd0;
    end else begin
      valid_delay <= {valid_delay[13:0], sample_valid};
      pix_valid   <= pixel_next;
      pix_beam    <= pix_valid & ~pix_beam;
      pix_data    <= pixel_next ? rounded : 16'd0;
    end
  end

endmodule
