// ==========================================================================
// law_load.sv : law stream loader and bank state
// ==========================================================================

module law_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] law_data,
  input  logic        law_beam,
  input  logic        law_first,
  input  logic        law_last,
  input  logic        law_valid,
  output logic        law_ready,

  input  logic        commit,
  output logic        law_error,
  output logic [1:0]  shadow_full,
  output logic [1:0]  active_bank,
  output logic [17:0] active_length,

  input  logic [1:0]  read_en,
  input  logic [7:0]  read_addr,
  output logic [3:0]  sram_en,
  output logic [3:0]  sram_we,
  output logic [31:0] sram_addr,
  output logic [63:0] sram_wdata
);

  // ------------------------------------------------------------------------
  // Holding register
  // ------------------------------------------------------------------------

  logic        take;
  logic        hold_clk;
  logic        hold_full;
  logic [63:0] hold_data;
  logic        hold_beam;
  logic        hold_first;
  logic        hold_last;

  assign take = law_ready & law_valid;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data  <= law_data;
    hold_beam  <= law_beam;
    hold_first <= law_first;
    hold_last  <= law_last;
  end

  // ------------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------------

  logic       law_open;
  logic       open_beam;
  logic [8:0] word_count;
  logic       target;
  logic       stall;
  logic       consume;
  logic       write;
  logic [8:0] word_addr;
  logic [8:0] next_count;
  logic [1:0] complete;
  logic [1:0] close;

  // Only a first word can meet a complete bank, since a law stays open only
  // for a bank that is not complete.
  assign target     = hold_first ? hold_beam : open_beam;
  assign stall      = hold_first & complete[hold_beam];
  assign consume    = hold_full & ~stall;
  assign write      = consume & (hold_first | (law_open & ~word_count[8]));
  assign word_addr  = hold_first ? 9'd0 : word_count;
  assign next_count = word_addr + 9'd1;
  assign law_error  = consume & (law_open ? (hold_first | word_count[8]) : ~hold_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full  <= 1'b0;
      law_ready  <= 1'b0;
      law_open   <= 1'b0;
      open_beam  <= 1'b0;
      word_count <= 9'd0;
    end else begin
      hold_full <= hold_full ? stall : take;
      law_ready <= hold_full ? ~stall : ~take;
      if (write) begin
        law_open   <= ~hold_last;
        open_beam  <= target;
        word_count <= next_count;
      end else if (consume) begin
        law_open <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  logic [8:0] shadow_length [2];
  logic [8:0] active_words [2];

  for (genvar b = 0; b < 2; b++) begin : g_beam
    assign close[b] = write & hold_last & (target == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        complete[b]      <= 1'b0;
        shadow_length[b] <= 9'd0;
        active_bank[b]   <= 1'b0;
        active_words[b]  <= 9'd0;
      end else begin
        complete[b] <= close[b] | (complete[b] & ~commit);
        if (close[b]) begin
          shadow_length[b] <= next_count;
        end
        if (commit && complete[b]) begin
          active_bank[b]  <= ~active_bank[b];
          active_words[b] <= shadow_length[b];
        end
      end
    end

    assign active_length[9*b +: 9] = active_words[b];
  end

  assign shadow_full = complete;

  // ------------------------------------------------------------------------
  // Memory ports
  // ------------------------------------------------------------------------

  // u_law_sram 2b and 2b + 1 are the pair of beam b. The sequencer reads the
  // active bank and the loader writes the shadow bank, never the same one.
  for (genvar i = 0; i < 4; i++) begin : g_sram
    logic is_active;
    logic load;

    assign is_active           = active_bank[i / 2] == 1'(i % 2);
    assign load                = write & (target == 1'(i / 2));
    assign sram_en[i]          = is_active ? read_en[i / 2] : load;
    assign sram_we[i]          = ~is_active & load;
    assign sram_addr[8*i +: 8] = is_active ? read_addr : word_addr[7:0];
  end

  assign sram_wdata = hold_data;

endmodule
