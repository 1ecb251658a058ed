// ==========================================================================
// rxbf_top.sv : Margay-RXBF receive beamformer top level
// ==========================================================================

module rxbf_top (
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

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // Each partition takes its reset from a register of its own below it,
  // one cycle after the top's logic, so that no single net carries the
  // reset across all four partitions within one cycle.
  logic [3:0] part_rst_n;

  for (genvar k = 0; k < 4; k++) begin : g_part_reset
    reset_stage u_reset (
      .clk          (clk),
      .rst_n        (rst_n),
      .rst_n_sync   (core_rst_n),
      .test_mode    (test_mode),
      .rst_n_branch (part_rst_n[k])
    );
  end

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // ------------------------------------------------------------------------
  // West column
  // ------------------------------------------------------------------------

  logic         sample_accept;
  logic         sample_valid;
  logic         valid_error;
  logic [191:0] west_samples;
  logic [127:0] tx_west;

  assign sample_accept = adc_valid & ~sample_valid;

  // The stream error is registered beside the port, so the status bit in
  // the strip is set from a register and not from the west pin.
  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      valid_error  <= 1'b0;
    end else begin
      sample_valid <= sample_accept;
      valid_error  <= adc_valid & sample_valid;
    end
  end

  // One copy of the qualified valid for each group of 48 sample bits. Each
  // copy travels east with its group. Keep, here and on sample_valid, stops
  // synthesis from merging the copies with each other or with sample_valid.
  logic [3:0] sample_valid_group;

  for (genvar g = 0; g < 4; g++) begin : g_group_valid
    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        sample_valid_group[g] <= 1'b0;
      end else begin
        sample_valid_group[g] <= sample_accept;
      end
    end
  end

  // One more copy of the qualified valid serves the strip: the law
  // sequencer and the register file. Its fan-out there (the sample counter,
  // the focusing-bit load enable and the commit) would otherwise hang on
  // the west column's register, over 2 mm from the strip's middle. Keep stops
  // synthesis from merging it with sample_valid.
  logic strip_valid;

  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strip_valid <= 1'b0;
    end else begin
      strip_valid <= sample_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_accept) begin
      west_samples <= adc_data;
    end
  end

  // The transmit registers have no reset, so the bus keeps moving while
  // either reset is asserted.
  always_ff @(posedge clk) begin
    tx_west <= tx_in;
  end

  // ------------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------------

  logic [143:0] east_samples [3];
  logic [2:0]   east_valid [3];
  logic [127:0] tx_chain [4];
  logic [23:0]  sum_chain [4];
  logic [4:0]   count_chain [4];
  logic [31:0]  foc_bits;
  logic [255:0] coarse;
  logic [127:0] apod;
  logic [7:0]   delay_sat;

  rxbf_part u_part0 (
    .smp_w_data   (west_samples),
    .smp_w_valid  (sample_valid_group),
    .smp_e_data   (east_samples[0]),
    .smp_e_valid  (east_valid[0]),
    .tx_w         (tx_west),
    .tx_e         (tx_chain[0]),
    .sum_w        (24'd0),
    .cnt_w        (5'd0),
    .sum_e        (sum_chain[0]),
    .cnt_e        (count_chain[0]),
    .clk          (clk),
    .rst_n        (part_rst_n[0]),
    .pos          (2'd0),
    .foc_bits     (foc_bits[7:0]),
    .coarse       (coarse[63:0]),
    .apod         (apod[31:0]),
    .delay_sat    (delay_sat[1:0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  rxbf_part u_part1 (
    .smp_w_data   ({48'd0, east_samples[0]}),
    .smp_w_valid  ({1'b0, east_valid[0]}),
    .smp_e_data   (east_samples[1]),
    .smp_e_valid  (east_valid[1]),
    .tx_w         (tx_chain[0]),
    .tx_e         (tx_chain[1]),
    .sum_w        (sum_chain[0]),
    .cnt_w        (count_chain[0]),
    .sum_e        (sum_chain[1]),
    .cnt_e        (count_chain[1]),
    .clk          (clk),
    .rst_n        (part_rst_n[1]),
    .pos          (2'd1),
    .foc_bits     (foc_bits[15:8]),
    .coarse       (coarse[127:64]),
    .apod         (apod[63:32]),
    .delay_sat    (delay_sat[3:2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  rxbf_part u_part2 (
    .smp_w_data   ({48'd0, east_samples[1]}),
    .smp_w_valid  ({1'b0, east_valid[1]}),
    .smp_e_data   (east_samples[2]),
    .smp_e_valid  (east_valid[2]),
    .tx_w         (tx_chain[1]),
    .tx_e         (tx_chain[2]),
    .sum_w        (sum_chain[1]),
    .cnt_w        (count_chain[1]),
    .sum_e        (sum_chain[2]),
    .cnt_e        (count_chain[2]),
    .clk          (clk),
    .rst_n        (part_rst_n[2]),
    .pos          (2'd2),
    .foc_bits     (foc_bits[23:16]),
    .coarse       (coarse[191:128]),
    .apod         (apod[95:64]),
    .delay_sat    (delay_sat[5:4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  rxbf_part u_part3 (
    .smp_w_data   ({48'd0, east_samples[2]}),
    .smp_w_valid  ({1'b0, east_valid[2]}),
    .smp_e_data   (),
    .smp_e_valid  (),
    .tx_w         (tx_chain[2]),
    .tx_e         (tx_chain[3]),
    .sum_w        (sum_chain[2]),
    .cnt_w        (count_chain[2]),
    .sum_e        (sum_chain[3]),
    .cnt_e        (count_chain[3]),
    .clk          (clk),
    .rst_n        (part_rst_n[3]),
    .pos          (2'd3),
    .foc_bits     (foc_bits[31:24]),
    .coarse       (coarse[255:192]),
    .apod         (apod[127:96]),
    .delay_sat    (delay_sat[7:6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  assign scan_out[16] = 1'b0;

  // ------------------------------------------------------------------------
  // East column
  // ------------------------------------------------------------------------

  logic [135:0] weights;

  always_ff @(posedge clk) begin
    tx_out <= tx_chain[3];
  end

  coherence u_coherence (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sum          (sum_chain[3]),
    .count        (count_chain[3]),
    .weights      (weights),
    .pix_data     (pix_data),
    .pix_beam     (pix_beam),
    .pix_valid    (pix_valid)
  );

  // ------------------------------------------------------------------------
  // Focusing laws
  // ------------------------------------------------------------------------

  logic         commit;
  logic         law_error;
  logic [1:0]   shadow_full;
  logic [1:0]   active_bank;
  logic [17:0]  active_length;
  logic [1:0]   read_en;
  logic [1:0]   law_end;
  logic [7:0]   read_addr;
  logic [3:0]   sram_en;
  logic [3:0]   sram_we;
  logic [31:0]  sram_addr;
  logic [63:0]  sram_wdata;
  logic [255:0] sram_rdata;

  law_seq u_law_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sample_valid  (strip_valid),
    .active_bank   (active_bank),
    .active_length (active_length),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .sram_rdata    (sram_rdata),
    .foc_bits      (foc_bits),
    .law_end       (law_end)
  );

  law_load u_law_load (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .law_data      (law_data),
    .law_beam      (law_beam),
    .law_first     (law_first),
    .law_last      (law_last),
    .law_valid     (law_valid),
    .law_ready     (law_ready),
    .commit        (commit),
    .law_error     (law_error),
    .shadow_full   (shadow_full),
    .active_bank   (active_bank),
    .active_length (active_length),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .sram_en       (sram_en),
    .sram_we       (sram_we),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata)
  );

  sram_1p_256x64 u_law_sram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (sram_en[0]),
    .we        (sram_we[0]),
    .addr      (sram_addr[7:0]),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata[63:0])
  );

  sram_1p_256x64 u_law_sram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (sram_en[1]),
    .we        (sram_we[1]),
    .addr      (sram_addr[15:8]),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata[127:64])
  );

  sram_1p_256x64 u_law_sram2 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (sram_en[2]),
    .we        (sram_we[2]),
    .addr      (sram_addr[23:16]),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata[191:128])
  );

  sram_1p_256x64 u_law_sram3 (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (sram_en[3]),
    .we        (sram_we[3]),
    .addr      (sram_addr[31:24]),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata[255:192])
  );

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic        reg_copy;
  logic        reg_access;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_copy    (reg_copy),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  reg_file u_reg_file (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .copy         (reg_copy),
    .held_write   (reg_write),
    .held_addr    (reg_addr),
    .held_wdata   (reg_wdata),
    .access       (reg_access),
    .rdata        (reg_rdata),
    .error        (reg_error),
    .sample_valid (strip_valid),
    .valid_error  (valid_error),
    .law_error    (law_error),
    .delay_sat    (delay_sat),
    .shadow_full  (shadow_full),
    .law_end      (law_end),
    .commit       (commit),
    .coarse       (coarse),
    .apod         (apod),
    .weights      (weights)
  );

endmodule
