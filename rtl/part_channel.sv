// ==========================================================================
// part_channel.sv : delay line, beam delays and tap windows
// ==========================================================================

module part_channel #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  sample,
  input  logic [7:0]   write_ptr,
  input  logic [8:0]   sample_index,
  input  logic         write_valid,
  input  logic         write_start,
  input  logic [1:0]   grow,
  input  logic [1:0]   read_valid,
  input  logic [1:0]   window_valid,
  input  logic [1:0]   window_start,
  input  logic [15:0]  coarse,
  input  logic [7:0]   apod,
  output logic [19:0]  weighted,
  output logic         positive,
  output logic [1:0]   saturated
);

  localparam int OFFSET    = TAPS / 2 - 1;
  localparam int DELAY_MIN = OFFSET;
  localparam int DELAY_MAX = 255 - TAPS + OFFSET;

  // ------------------------------------------------------------------------
  // Beam delay states
  // ------------------------------------------------------------------------

  logic [1:0][7:0] delay_int;
  logic [1:0][1:0] phase;
  logic [1:0]      read_due;

  for (genvar b = 0; b < 2; b++) begin : g_delay
    logic [7:0] coarse_beam;
    logic       below;
    logic       above;
    logic [7:0] start_int;
    logic       reached;
    logic       last_phase;
    logic       wrap;
    logic       stop;
    logic [7:0] int_part;
    logic [1:0] frac_part;
    logic       due;

    assign coarse_beam = coarse[8*b +: 8];
    assign below       = int'(coarse_beam) < DELAY_MIN;
    assign above       = int'(coarse_beam) > DELAY_MAX;

    always_comb begin
      if (below) begin
        start_int = 8'(DELAY_MIN);
      end else if (above) begin
        start_int = 8'(DELAY_MAX);
      end else begin
        start_int = coarse_beam;
      end
    end

    // Newest tap k(n) = n - I + OFFSET is not negative
    assign reached = {2'b00, int_part} <= {1'b0, sample_index} + 10'(OFFSET);

    // Growth
    assign last_phase = frac_part == 2'd3;
    assign wrap       = grow[b] & last_phase & (int_part != 8'(DELAY_MAX));
    assign stop       = grow[b] & last_phase & (int_part == 8'(DELAY_MAX));

    // A wrap leaves k(n) where it was, so the beam skips its read.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        int_part  <= '0;
        frac_part <= '0;
        due       <= 1'b0;
      end else if (write_start) begin
        int_part  <= start_int;
        frac_part <= '0;
        due       <= coarse_beam <= 8'(OFFSET);
      end else if (write_valid) begin
        if (wrap) begin
          int_part <= int_part + 8'd1;
        end
        if (grow[b] && !stop) begin
          frac_part <= frac_part + 2'd1;
        end
        due <= reached & ~wrap;
      end
    end

    assign delay_int[b] = int_part;
    assign phase[b]     = frac_part;
    assign read_due[b]  = due;
    assign saturated[b] = (write_start & (below | above)) | stop;
  end

  // ------------------------------------------------------------------------
  // Delay line
  // ------------------------------------------------------------------------

  logic [7:0]  read_delay;
  logic [7:0]  read_addr;
  logic        read_enable;
  logic [15:0] read_word;
  logic [11:0] read_sample;
  logic        macro_ready;
  logic        read_ready;

  // Both reads come after the write of sample n, so the pointer is one past it.
  assign read_delay  = read_valid[1] ? delay_int[1] : delay_int[0];
  assign read_addr   = write_ptr + 8'(OFFSET - 1) - read_delay;
  assign read_enable = (read_valid[0] & read_due[0]) | (read_valid[1] & read_due[1]);

  sram_2p_256x16 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (write_valid),
    .wr_addr   (write_ptr),
    .wr_data   ({4'h0, sample}),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_word)
  );

  // No logic in front of this register, because the macro's clock-to-output
  // delay takes most of the period.
  always_ff @(posedge clk) begin
    read_sample <= read_word[11:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      macro_ready <= read_enable;
      read_ready  <= macro_ready;
    end
  end

  // ------------------------------------------------------------------------
  // Tap windows
  // ------------------------------------------------------------------------

  logic [1:0][TAPS-1:0][11:0] window;

  for (genvar b = 0; b < 2; b++) begin : g_window
    logic                  enable;
    logic                  window_clk;
    logic [TAPS-1:0][11:0] taps;

    assign enable = (window_valid[b] & read_ready) | window_start[b];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (window_clk)
    );

    // A line start clears the older taps. A start without a read has k(n) < 0
    // and loads zero into the newest tap as well.
    always_ff @(posedge window_clk) begin
      taps[0] <= read_ready ? read_sample : 12'h000;
      for (int j = 1; j < TAPS; j++) begin
        taps[j] <= window_start[b] ? 12'h000 : taps[j - 1];
      end
    end

    assign window[b] = taps;
  end

  // ------------------------------------------------------------------------
  // Beam and phase to the interpolator
  // ------------------------------------------------------------------------

  logic [1:0] phase_read;
  logic [1:0] phase_wait;

  // The delay state may move on to sample n + 1 before the products of
  // sample n, so each beam's phase is taken in its read cycle.
  always_ff @(posedge clk) begin
    phase_read <= read_valid[1] ? phase[1] : phase[0];
    phase_wait <= phase_read;
  end

  // Beam 0 reaches the products in the cycle in which beam 1 loads its
  // window, so the beam select is window_valid[1] of that cycle. Each tap
  // gets its own copy of the beam select and the phase, because one
  // register for all four taps drove 64 loads through a chain of fanout
  // buffers at the product register (run M1). keep stops synthesis from
  // merging the copies.
  logic [TAPS-1:0]      beam_product;
  logic [TAPS-1:0][1:0] phase_product;

  for (genvar j = 0; j < TAPS; j++) begin : g_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beam_product[j] <= 1'b0;
      end else begin
        beam_product[j] <= window_valid[0];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      phase_product[j] <= phase_wait;
    end
  end

  part_interp #(
    .TAPS (TAPS)
  ) u_interp (
    .clk      (clk),
    .window   (window),
    .beam0    (beam_product),
    .phase    (phase_product),
    .apod     (apod),
    .weighted (weighted),
    .positive (positive)
  );

endmodule
