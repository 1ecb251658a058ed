// ==========================================================================
// sram_2p_256x16.sv : two-port 256x16 SRAM wrapper
// ==========================================================================

module sram_2p_256x16 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data
);

  logic write_enable;
  logic read_enable;

  assign write_enable = wr_en & ~test_mode;
  assign read_enable  = rd_en & ~test_mode;

  // The delay tuning inputs must be tied high, as the macro datasheet says.
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (16'h0000),
    .A_BIST_BM   (16'h0000),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (rd_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        (16'h0000),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );

  // The macro has no conflict handling between its ports.
  always @(posedge clk) begin
    if (write_enable && read_enable) begin
      assert (wr_addr != rd_addr)
        else $error("sram_2p_256x16: write and read of address %0d in one cycle", wr_addr);
    end
  end

endmodule
