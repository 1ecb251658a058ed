// ==========================================================================
// law_seq.sv : sample counter, law reads and focusing bits
// ==========================================================================

module law_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sample_valid,
  input  logic [1:0]   active_bank,
  input  logic [17:0]  active_length,

  output logic [1:0]   read_en,
  output logic [7:0]   read_addr,
  input  logic [255:0] sram_rdata,

  output logic [31:0]  foc_bits,
  output logic [1:0]   law_end
);

  // ------------------------------------------------------------------------
  // Line framing
  // ------------------------------------------------------------------------

  // While valid_late is high, sample_index holds the index of the sample
  // accepted two edges before.
  logic        valid_late;
  logic        valid_later;
  logic [11:0] sample_index;
  logic        line_over;
  logic [12:0] next_index;

  assign next_index = {1'b0, sample_index} + 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_late   <= 1'b0;
      valid_later  <= 1'b0;
      sample_index <= 12'd0;
      line_over    <= 1'b0;
    end else begin
      valid_late  <= sample_valid;
      valid_later <= valid_late;
      if (sample_valid && valid_later) begin
        sample_index <= next_index[11:0];
        line_over    <= line_over | next_index[12];
      end else if (sample_valid) begin
        sample_index <= 12'd0;
        line_over    <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Law reads
  // ------------------------------------------------------------------------

  logic       word_start;
  logic [1:0] word_live;
  logic [1:0] fetch;

  assign word_start = valid_late & (sample_index[3:0] == 4'd0);
  assign read_addr  = sample_index[11:4];

  for (genvar b = 0; b < 2; b++) begin : g_read
    assign read_en[b] = word_start & ~line_over & ({1'b0, read_addr} < active_length[9*b +: 9]);
  end

  // A word that the sequencer does not read ends the beam's law
  assign law_end = {2{word_start}} & ~read_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_live <= 2'd0;
      fetch     <= 2'd0;
    end else begin
      fetch <= read_en;
      if (word_start) begin
        word_live <= read_en;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Word registers
  // ------------------------------------------------------------------------

  // Each memory's output goes straight into its own register, because the
  // read data arrives 5.15 ns after the clock at the slow corner. Both
  // registers of a pair load together, and the active bank's one is used.
  logic [15:0] step_bits [2];

  for (genvar b = 0; b < 2; b++) begin : g_word
    logic        word_clk;
    logic [63:0] bank0_word;
    logic [63:0] bank1_word;
    logic [63:0] current;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (fetch[b]),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bank0_word <= sram_rdata[128*b +: 64];
      bank1_word <= sram_rdata[128*b + 64 +: 64];
    end

    assign current      = active_bank[b] ? bank1_word : bank0_word;
    assign step_bits[b] = {16{word_live[b]}} & current[16*sample_index[3:2] +: 16];
  end

  // ------------------------------------------------------------------------
  // Focusing bits
  // ------------------------------------------------------------------------

  // The bits of step n / 4 are selected at the edge after the one that
  // accepts sample n with n mod 4 = 2, and load into the registers below
  // the partitions one edge later. The selection and its load enable are
  // registered in the strip first, because beam 1's words lie in the east
  // half and partition 0's bits in the west, and one cycle of both missed
  // the 160 MHz grade by 0.59 ns (run M1). The partitions sample the bits
  // two edges after the load.
  logic        foc_load;
  logic [31:0] foc_next;
  logic        foc_load_q;
  logic [31:0] foc_next_q;

  assign foc_load = sample_valid & valid_later & (sample_index[1:0] == 2'd1);

  for (genvar k = 0; k < 4; k++) begin : g_foc
    assign foc_next[8*k +: 4]     = step_bits[0][4*k +: 4];
    assign foc_next[8*k + 4 +: 4] = step_bits[1][4*k +: 4];
  end

  always_ff @(posedge clk) begin
    foc_next_q <= foc_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foc_load_q <= 1'b0;
      foc_bits   <= 32'd0;
    end else begin
      foc_load_q <= foc_load;
      if (foc_load_q) begin
        foc_bits <= foc_next_q;
      end
    end
  end

endmodule
