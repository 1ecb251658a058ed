// ============================================================================
// apb_abandon_tb.sv : APB writes abandoned by presetn
// ============================================================================

module apb_abandon_tb;

  // --------------------------------------------------------------------------
  // Run options and random numbers
  // --------------------------------------------------------------------------

  int              seed = 1;
  int              grade = 0;
  real             period_ns = 7.14;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  localparam realtime PCLK_HALF_NS  = 10.0;
  localparam realtime PRESET_MIN_NS = 40.0;
  localparam realtime WATCHDOG_NS   = 3.0e6;

  localparam int      PHASES         = 16;
  localparam int      OFFSETS        = 56;
  localparam realtime OFFSET_STEP_NS = 2.0;

  localparam int          REGISTERS   = 12;
  localparam logic [11:0] COARSE_ADDR = 12'h100;
  localparam logic [11:0] APOD_ADDR   = 12'h200;

  function automatic int unsigned rnd();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic    clk  = 1'b0;
  logic    pclk = 1'b0;
  longint  clk_half_ps;
  longint  clk_period_ps;
  realtime pclk_slip = 0.0;

  // A slip stretches one low half of pclk, which moves pclk against clk
  // without ever shortening a pclk cycle.
  task automatic start_clocks();
    clk_half_ps   = longint'(period_ns * 500.0);
    clk_period_ps = 2 * clk_half_ps;
    fork
      forever begin
        #(clk_half_ps / 1000.0);
        clk = ~clk;
      end
      begin
        #(3.3);
        forever begin
          pclk = 1'b1;
          #(PCLK_HALF_NS);
          pclk = 1'b0;
          #(PCLK_HALF_NS);
          if (pclk_slip > 0.0)
            #(pclk_slip);
          pclk_slip = 0.0;
        end
      end
    join_none
  endtask

  // Called at a falling edge of pclk. The access that starts at the next
  // falling edge then has its first access-phase rising edge phase_ps after a
  // rising edge of clk.
  task automatic set_phase(longint phase_ps);
    longint now_ps = longint'($realtime * 1000.0 + 0.5);
    longint edge_ps = now_ps + 50000;
    longint slip_ps = ((phase_ps + clk_half_ps - edge_ps) % clk_period_ps + clk_period_ps) % clk_period_ps;
    pclk_slip = slip_ps / 1000.0;
  endtask

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  logic [127:0] tx_out;
  logic [15:0]  pix_data;
  logic         pix_beam;
  logic         pix_valid;
  logic         law_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

  rxbf_top dut (
    .adc_data    (192'd0),
    .adc_valid   (1'b0),
    .tx_in       (128'd0),
    .tx_out      (tx_out),
    .pix_data    (pix_data),
    .pix_beam    (pix_beam),
    .pix_valid   (pix_valid),
    .law_data    (64'd0),
    .law_beam    (1'b0),
    .law_first   (1'b0),
    .law_last    (1'b0),
    .law_valid   (1'b0),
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void mismatch(string message);
    errors++;
    if (errors <= 20)
      $display("[%0.3f ns] MISMATCH %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d mismatches", errors);
      $finish;
    end
  endfunction

  function automatic string note_if(bit condition, string text);
    if (condition)
      return text;
    return "";
  endfunction

  bit apb_armed = 1'b0;

  always @(posedge pclk) begin
    if (apb_armed) begin
      if (apb_pready !== 1'b1 && (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0))
        mismatch($sformatf("apb_prdata 0x%08h, apb_pslverr %0b outside the cycle of apb_pready", apb_prdata, apb_pslverr));
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        mismatch("apb_pready high outside an access phase");
      if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
        mismatch("apb_pready unknown");
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // Inputs change on the falling edges of pclk. A presetn ends the access at
  // once, and the reset process then drives the bus.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output bit error, output logic [31:0] rdata, output bit abandoned);
    int waited = 0;
    bit done = 1'b0;

    error = 1'b0;
    rdata = '0;
    abandoned = 1'b0;

    // setup phase
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : rnd();

    // access phase
    while (!done && !abandoned && waited <= 8) begin
      @(negedge pclk or negedge presetn);
      if (presetn !== 1'b1) begin
        abandoned = 1'b1;
      end else begin
        apb_penable = 1'b1;
        if (apb_pready === 1'b1) begin
          error = apb_pslverr;
          rdata = apb_prdata;
          done = 1'b1;
        end else begin
          waited++;
        end
      end
    end

    // apb_pready is taken at the next rising edge unless presetn comes first
    if (done) begin
      @(posedge pclk or negedge presetn);
      abandoned = presetn !== 1'b1;
    end
    if (abandoned)
      return;
    @(negedge pclk or negedge presetn);
    if (presetn === 1'b1) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
    if (!done)
      mismatch($sformatf("APB access to 0x%03h got no apb_pready within 8 cycles of its access phase", addr));
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    bit          error;
    bit          abandoned;
    logic [31:0] rdata;
    apb_access(1'b1, addr, data, error, rdata, abandoned);
    if (error || rdata !== 32'd0)
      mismatch($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %0b, apb_prdata 0x%08h",
                         data, addr, error, rdata));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit abandoned;
    apb_access(1'b0, addr, '0, error, data, abandoned);
    if (error)
      mismatch($sformatf("read of 0x%03h completed with apb_pslverr", addr));
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // COARSE[0..7] and APOD[0..3]: pending copies, every bit readable
  logic [31:0] expected [REGISTERS];

  function automatic logic [11:0] register_addr(int number);
    if (number < 8)
      return COARSE_ADDR + 12'(4 * number);
    return APOD_ADDR + 12'(4 * (number - 8));
  endfunction

  task automatic check_all_registers(string when);
    logic [31:0] data;
    for (int number = 0; number < REGISTERS; number++) begin
      apb_read(register_addr(number), data);
      if (data !== expected[number])
        mismatch($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h",
                           when, register_addr(number), data, expected[number]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic power_up();
    // Both resets stay high for two rising edges of each clock first, so
    // that a synchronizer that starts low sees them fall.
    $assertoff;
    repeat (2) @(posedge clk);
    repeat (2) @(posedge pclk);
    #(1.7);
    rst_n = 1'b0;
    presetn = 1'b0;
    $asserton;
    repeat (2) @(posedge pclk);
    apb_armed = 1'b1;
    #(103.3);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(200.0);
    for (int number = 0; number < REGISTERS; number++)
      expected[number] = '0;
  endtask

  // --------------------------------------------------------------------------
  // Abandoned writes
  // --------------------------------------------------------------------------

  int abandoned_count = 0;
  int abandoned_taken = 0;
  int completed_count = 0;

  // Write first_data to one register and assert presetn offset_ns after the
  // first rising edge of the access phase. At presetn the master leaves the
  // access and drives the bus with a write of other data to another register.
  // After the reset it reads that register, which must still be unchanged,
  // and then writes it. The abandoned write may or may not take effect, but
  // only ever with its own address and data.
  task automatic abandoned_write(longint phase_ps, realtime offset_ns);
    int          first;
    int          second;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    bit          second_abandoned;
    int          tries;

    first = pick(0, REGISTERS - 1);
    second = pick(0, REGISTERS - 2);
    if (second >= first)
      second++;
    do
      first_data = rnd();
    while (first_data == expected[first] || first_data == expected[second]);
    do
      second_data = rnd();
    while (second_data == first_data || second_data == expected[first] || second_data == expected[second]);

    @(negedge pclk);
    set_phase(phase_ps);
    fork
      apb_access(1'b1, register_addr(first), first_data, error, data, abandoned);
      begin
        wait (apb_penable === 1'b1);
        @(posedge pclk);
        #(offset_ns);
        presetn = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b1;
        apb_paddr   = register_addr(second);
        apb_pwdata  = second_data;
        #(PRESET_MIN_NS);
        presetn = 1'b1;
      end
    join

    if (!abandoned && (error || data !== 32'd0))
      mismatch($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %0b, apb_prdata 0x%08h",
                         first_data, register_addr(first), error, data));

    // the first access can start at the third rising edge after presetn
    repeat (2) @(posedge pclk);
    error = 1'b1;
    for (tries = 0; tries < 6 && error; tries++)
      apb_access(1'b0, register_addr(second), '0, error, data, second_abandoned);
    if (error)
      mismatch($sformatf("no read of 0x%03h completed without apb_pslverr after presetn", register_addr(second)));
    else if (tries < 2)
      mismatch($sformatf("read of 0x%03h in the first cycle after presetn completed without apb_pslverr",
                         register_addr(second)));
    else if (data !== expected[second])
      mismatch($sformatf("0x%03h reads 0x%08h before it is written, expected 0x%08h%s",
                         register_addr(second), data, expected[second],
                         note_if(data === second_data, ", the data of the next write")));
    apb_write(register_addr(second), second_data);
    expected[second] = second_data;

    apb_read(register_addr(first), data);
    if (abandoned) begin
      abandoned_count++;
      if (data === first_data) begin
        abandoned_taken++;
        expected[first] = first_data;
      end else if (data !== expected[first]) begin
        mismatch($sformatf("abandoned write of 0x%08h to 0x%03h, presetn %0.2f ns into the access phase: %s",
                           first_data, register_addr(first), offset_ns,
                           $sformatf("reads 0x%08h, expected 0x%08h or 0x%08h%s", data, expected[first], first_data,
                                     note_if(data === second_data, ", the data of the next write"))));
      end
    end else begin
      completed_count++;
      if (data !== first_data)
        mismatch($sformatf("completed write of 0x%08h to 0x%03h: reads 0x%08h", first_data, register_addr(first), data));
      expected[first] = first_data;
    end

    apb_read(register_addr(second), data);
    if (data !== second_data)
      mismatch($sformatf("write of 0x%08h to 0x%03h after presetn: reads 0x%08h%s",
                         second_data, register_addr(second), data,
                         note_if(data === first_data, ", the data of the abandoned write")));
  endtask

  // Every presetn offset in the access is tried at every phase of pclk
  // against clk, in a grid that the seed shifts by a fraction of a step.
  task automatic test_abandon();
    longint phase_shift_ps = (2 * pick(0, 98) + 1) * clk_period_ps / (200 * PHASES);
    realtime offset_shift_ns = 0.2 + pick(0, 15) * 0.1;

    power_up();
    check_all_registers("after reset");
    for (int number = 0; number < REGISTERS; number++) begin
      expected[number] = rnd();
      apb_write(register_addr(number), expected[number]);
    end
    check_all_registers("after the first writes");

    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        abandoned_write(phase * clk_period_ps / PHASES + phase_shift_ps,
                        offset * OFFSET_STEP_NS + offset_shift_ns);
      end
      check_all_registers($sformatf("after offset %0d", offset));
    end

    $display("%0d writes abandoned (%0d took effect), %0d completed before presetn",
             abandoned_count, abandoned_taken, completed_count);
    if (abandoned_taken == 0 || abandoned_taken == abandoned_count)
      mismatch("abandoned writes did not show both outcomes that the interface allows");
    if (completed_count == 0)
      mismatch("no write completed before presetn");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    // A run of one speed grade takes that grade's clk period. Only in the
    // 140 MHz grade can the clk side copy a held access after the next pclk
    // edge, so only there can the bus that the master drives at presetn reach
    // an abandoned write.
    void'($value$plusargs("grade=%d", grade));
    if (grade == 140)
      period_ns = 7.14;
    else if (grade == 160)
      period_ns = 6.25;
    else if (grade != 0) begin
      $display("BENCH FAIL unknown speed grade %0d", grade);
      $finish;
    end
    random_state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    repeat (4)
      void'(rnd());
    start_clocks();
    $display("seed %0d, clk %0.3f ns, pclk 20 ns", seed, clk_period_ps / 1000.0);

    fork
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL watchdog: still running after %0.0f ns", WATCHDOG_NS);
        $finish;
      end
    join_none

    test_abandon();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
