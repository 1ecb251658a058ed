// ============================================================================
// rxbf_tb.sv : self-checking top-level testbench of rxbf_top
// ============================================================================

module rxbf_tb;

  // --------------------------------------------------------------------------
  // Run options and random numbers
  // --------------------------------------------------------------------------

  string           test = "workload";
  int              seed = 1;
  real             period_ns = 7.14;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  localparam realtime PCLK_HALF_NS = 10.0;
  localparam realtime RST_MIN_NS   = 80.0;
  localparam realtime PRESET_MIN_NS = 40.0;

  localparam logic [11:0] ID_ADDR        = 12'h000;
  localparam logic [11:0] CONTROL_ADDR   = 12'h004;
  localparam logic [11:0] STATUS_ADDR    = 12'h008;
  localparam logic [11:0] COARSE_ADDR    = 12'h100;
  localparam logic [11:0] APOD_ADDR      = 12'h200;
  localparam logic [11:0] COHERENCE_ADDR = 12'h300;

  function automatic int unsigned rnd();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic    clk  = 1'b0;
  logic    pclk = 1'b0;
  realtime clk_half;
  realtime pclk_phase;
  longint  grid_ps;
  longint  quiet_ps;

  function automatic longint gcd(longint a, longint b);
    while (b != 0) begin
      longint r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // Resets change only between the edges of both clocks. The pclk phase is a
  // random multiple of the common time grid plus half a grid step, so the
  // edges of the two clocks never coincide either.
  task automatic start_clocks();
    longint half_ps = longint'(period_ns * 500.0);
    longint phase_ps;
    grid_ps  = gcd(half_ps, 10000);
    quiet_ps = grid_ps / 4;
    phase_ps = grid_ps * pick(0, int'(20000 / grid_ps) - 1) + grid_ps / 2;
    clk_half   = half_ps / 1000.0;
    pclk_phase = phase_ps / 1000.0;
    fork
      forever begin
        #(clk_half);
        clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = ~pclk;
          #(PCLK_HALF_NS);
        end
      end
    join_none
  endtask

  task automatic to_quiet_time();
    longint now_ps = longint'($realtime * 1000.0 + 0.5);
    longint step_ps = (quiet_ps - now_ps % grid_ps + 2 * grid_ps) % grid_ps;
    #(step_ps / 1000.0);
  endtask

  // --------------------------------------------------------------------------
  // Design and model
  // --------------------------------------------------------------------------

  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [191:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [127:0] tx_in = '0;
  logic [63:0]  law_data = '0;
  logic         law_beam = 1'b0;
  logic         law_first = 1'b0;
  logic         law_last = 1'b0;
  logic         law_valid = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         test_mode = 1'b0;

  logic [127:0] tx_out;
  logic [15:0]  pix_data;
  logic         pix_beam;
  logic         pix_valid;
  logic         law_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

  logic [127:0] ref_tx_out;
  logic [15:0]  ref_pix_data;
  logic         ref_pix_beam;
  logic         ref_pix_valid;
  logic         ref_law_ready;

  rxbf_top dut (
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
    .test_mode   (test_mode),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  // The model is held in reset until rst_n is first asserted, because it
  // predicts nothing from the random start and would carry its own random
  // state through the reset.
  bit  reset_applied = 1'b0;
  wire model_rst_n = rst_n && reset_applied;

  rxbf_model model (
    .clk       (clk),
    .rst_n     (model_rst_n),
    .presetn   (presetn),
    .test_mode (test_mode),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .tx_in     (tx_in),
    .law_data  (law_data),
    .law_beam  (law_beam),
    .law_first (law_first),
    .law_last  (law_last),
    .law_valid (law_valid),
    .tx_out    (ref_tx_out),
    .pix_data  (ref_pix_data),
    .pix_beam  (ref_pix_beam),
    .pix_valid (ref_pix_valid),
    .law_ready (ref_law_ready)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int errors = 0;
  int pixels_seen = 0;
  int pixels_nonzero = 0;
  int accesses = 0;
  int access_errors = 0;

  function automatic void mismatch(string message);
    errors++;
    if (errors <= 20)
      $display("[%0t ns] MISMATCH %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (model.unknown_reads != 0)
      mismatch($sformatf("bench discipline: %0d SRAM reads of words not written since power-up",
                         model.unknown_reads));
    $display("checked %0d pixels (%0d not 0) and %0d APB accesses (%0d with pslverr)",
             pixels_seen, pixels_nonzero, accesses, access_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in test %s", errors, test);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d mismatches in test %s", errors, test);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle checks and measurements
  // --------------------------------------------------------------------------

  int  cycle = 0;
  bit  armed = 1'b0;
  bit  apb_armed = 1'b0;

  bit  measuring = 1'b0;
  int  long_line_count = 0;
  int  last_sample_cycle = -100;
  int  line_index = 0;
  int  sample_queue [2][$];
  int  rx_latency [2] = '{0, 0};
  int  tx_latency_low = 1000;
  int  tx_latency_high = 0;
  int  window_start = -1;
  int  window_end = -1;
  int  window_cycles = 0;
  int  window_pixels = 0;
  int  latency;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tx_in <= {rnd(), rnd(), rnd(), 32'(cycle + 1)};

    if (armed) begin
      if ({pix_valid, pix_beam, pix_data} !== {ref_pix_valid, ref_pix_beam, ref_pix_data})
        mismatch($sformatf("cycle %0d pixel: expected valid %0b beam %0b data %0d, seen valid %0b beam %0b data %0d",
                           cycle, ref_pix_valid, ref_pix_beam, $signed(ref_pix_data),
                           pix_valid, pix_beam, $signed(pix_data)));
      if (law_ready !== ref_law_ready)
        mismatch($sformatf("cycle %0d law_ready: expected %0b, seen %0b", cycle, ref_law_ready, law_ready));
      if (pix_valid === 1'b1)
        pixels_seen++;
      if (pix_valid === 1'b1 && pix_data !== 16'd0)
        pixels_nonzero++;
    end

    if (cycle >= 6) begin
      if (tx_out !== ref_tx_out)
        mismatch($sformatf("cycle %0d tx_out: expected %h, seen %h", cycle, ref_tx_out, tx_out));
      if (cycle - int'(tx_out[31:0]) < tx_latency_low)
        tx_latency_low = cycle - int'(tx_out[31:0]);
      if (cycle - int'(tx_out[31:0]) > tx_latency_high)
        tx_latency_high = cycle - int'(tx_out[31:0]);
    end

    // latency and throughput, from the ports alone
    if (measuring) begin
      if (adc_valid === 1'b1 && cycle - last_sample_cycle != 1) begin
        line_index = (cycle - last_sample_cycle >= 3) ? 0 : line_index + 1;
        last_sample_cycle = cycle;
        sample_queue[0].push_back(cycle);
        sample_queue[1].push_back(cycle);
        if (long_line_count > 0 && line_index == 200)
          window_start = cycle + 17;
        if (long_line_count > 0 && line_index == long_line_count - 200)
          window_end = cycle + 18;
      end
      if (pix_valid === 1'b1 && sample_queue[pix_beam].size() > 0) begin
        latency = cycle - sample_queue[pix_beam].pop_front();
        if (latency > rx_latency[pix_beam])
          rx_latency[pix_beam] = latency;
      end
      if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle <= window_end)) begin
        window_cycles++;
        if (pix_valid === 1'b1)
          window_pixels++;
      end
    end
  end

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
  // Resets
  // --------------------------------------------------------------------------

  task automatic pulse_reset(bit core, bit apb, realtime length);
    to_quiet_time();
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length);
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
  endtask

  task automatic power_up();
    // Both resets are held high for two rising edges of each clock before
    // they are asserted. From a 2-state random start a synchronizer output
    // can start low and never fall, and registers whose clocks are gated off
    // in reset would then keep their start values. The design's assertions
    // are off until then, because they would judge the random start state.
    $assertoff;
    repeat (2) @(posedge clk);
    repeat (2) @(posedge pclk);
    to_quiet_time();
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_applied = 1'b1;
    $asserton;

    // checks from the second edge in reset
    repeat (2) @(posedge clk);
    armed = 1'b1;
    repeat (2) @(posedge pclk);
    apb_armed = 1'b1;
    #(pick(100, 140) * 1.0);
    to_quiet_time();
    rst_n = 1'b1;
    presetn = 1'b1;
    #(200.0);
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // Inputs change on the falling edges, so the design and the model sample
  // them at rising edges without a race. A presetn abandons the access at
  // once, as a master in the same reset domain would.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output bit error, output logic [31:0] rdata, output bit abandoned,
                            input bit check = 1'b1);
    realtime start_time;
    int      start_cycle;
    int      waited = 0;
    bit      done = 1'b0;
    bit      dead;
    bit      fell;
    string   message;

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
    start_time  = $realtime;
    start_cycle = int'(model.cycle);

    // access phase, apb_pready seen in access cycle number waited
    while (!done && !abandoned && waited <= 10) begin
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
    if (done) begin
      @(posedge pclk or negedge presetn);
      abandoned = presetn !== 1'b1;
    end
    if (!abandoned)
      @(negedge pclk or negedge presetn);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata  = rnd();
    if (abandoned)
      return;

    accesses++;
    if (error)
      access_errors++;
    if (!done) begin
      mismatch($sformatf("APB access to 0x%03h got no apb_pready within 10 cycles", addr));
      return;
    end

    dead = !rst_n && model.rst_fall_time <= start_time - 6.0 * PCLK_HALF_NS;
    fell = model.rst_fall_time > start_time - 6.0 * PCLK_HALF_NS;
    if (dead && waited != 1)
      mismatch($sformatf("APB access to 0x%03h during rst_n completed in access cycle %0d, not 1", addr, waited));
    else if (!dead && waited > 8 && !(fell && $realtime <= model.rst_fall_time + 8.0 * PCLK_HALF_NS))
      mismatch($sformatf("APB access to 0x%03h completed in access cycle %0d", addr, waited));

    if (check) begin
      message = model.apb_check(write, addr, wdata, start_time, start_cycle, error, rdata);
      if (message != "")
        mismatch(message);
    end
  endtask

  // Accesses from the first allowed cycle after a reset, until one completes
  // without pslverr.
  task automatic read_until_normal(logic [11:0] addr, output logic [31:0] data, input bit check = 1'b1);
    bit error = 1'b1;
    bit abandoned;
    for (int tries = 0; tries < 12 && error; tries++)
      apb_access(1'b0, addr, '0, error, data, abandoned, check);
    if (error)
      mismatch($sformatf("no read of 0x%03h completed without pslverr after a reset", addr));
  endtask

  // A write abandoned by presetn may or may not have taken effect, so the
  // register is read back and the model takes what it shows.
  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    bit          error;
    logic [31:0] rdata;
    bit          abandoned;
    int          start_cycle = int'(model.cycle);
    string       message;
    apb_access(1'b1, addr, data, error, rdata, abandoned);
    if (!abandoned)
      return;
    wait (presetn === 1'b1);
    repeat (2)
      @(posedge pclk);
    if (addr[11:2] == STATUS_ADDR[11:2]) begin
      model.abandon_status(data);
      return;
    end
    if (addr[11:8] == 4'h0)
      return;
    read_until_normal(addr, rdata, 1'b0);
    message = model.settle_abandoned(addr, data, start_cycle, rdata);
    if (message != "")
      mismatch(message);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    bit abandoned;
    apb_access(1'b0, addr, '0, error, data, abandoned);
  endtask

  task automatic apb_read_only(logic [11:0] addr);
    logic [31:0] data;
    bit          error;
    apb_read(addr, data, error);
  endtask

  function automatic logic [11:0] config_addr(int number);
    if (number < 8)
      return COARSE_ADDR + 12'(4 * number);
    if (number < 12)
      return APOD_ADDR + 12'(4 * (number - 8));
    return COHERENCE_ADDR + 12'(4 * (number - 12));
  endfunction

  function automatic logic [31:0] random_bytes(int low, int high);
    logic [31:0] value;
    for (int j = 0; j < 4; j++)
      value[8*j +: 8] = 8'(pick(low, high));
    return value;
  endfunction

  task automatic write_config(int coarse_low, int coarse_high);
    for (int i = 0; i < 8; i++)
      apb_write(config_addr(i), random_bytes(coarse_low, coarse_high));
    for (int i = 8; i < 12; i++)
      apb_write(config_addr(i), random_bytes(0, 255));
    for (int i = 12; i < 17; i++)
      apb_write(config_addr(i), random_bytes(16, 255));
  endtask

  // one random access that keeps the model's predictions exact
  task automatic random_access();
    int choice = pick(0, 99);
    if (choice < 35)
      apb_write(config_addr(pick(0, 16)) | 12'(pick(0, 3)), rnd());
    else if (choice < 70)
      apb_read_only(config_addr(pick(0, 16)));
    else if (choice < 82)
      apb_read_only(STATUS_ADDR);
    else if (choice < 88)
      apb_write(STATUS_ADDR, rnd());
    else if (choice < 92)
      apb_read_only(CONTROL_ADDR);
    else if (choice < 95)
      apb_read_only(ID_ADDR);
    else if (choice < 97)
      apb_write(ID_ADDR, rnd());
    else
      apb_read_only(12'(pick(0, 4095)));
  endtask

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------

  bit keep_line = 1'b0;
  bit line_open = 1'b0;
  int extreme_percent = 5;
  int forced_sign = 0;
  // Channels whose sign is forced_sign; the others take the opposite sign.
  logic [15:0] forced_mask = 16'hFFFF;

  function automatic logic [191:0] random_samples();
    logic [191:0] value;
    for (int c = 0; c < 16; c++) begin
      if (chance(extreme_percent))
        value[12*c +: 12] = rnd() % 2 ? 12'h7FF : 12'h800;
      else
        value[12*c +: 12] = 12'(rnd());
      // The upper half of one sign's range keeps the interpolated value on
      // that sign, whatever the negative taps of the interpolator do.
      if (forced_sign != 0)
        value[12*c + 10 +: 2] = (forced_sign > 0) == forced_mask[c] ? 2'b01 : 2'b10;
    end
    return value;
  endfunction

  task automatic drive_sample(bit valid);
    @(negedge clk);
    adc_valid = valid;
    adc_data  = random_samples();
  endtask

  // A line whose first sample follows the previous one by gap cycles. The
  // line runs on while keep_line is set.
  task automatic line(int count, int gap);
    repeat (gap - 2)
      drive_sample(1'b0);
    for (int i = 0; i < count || keep_line; i++) begin
      drive_sample(1'b1);
      drive_sample(1'b0);
      line_open = 1'b1;
    end
    line_open = 1'b0;
  endtask

  task automatic idle_cycles(int count);
    repeat (count)
      drive_sample(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Law stream
  // --------------------------------------------------------------------------

  bit stop_laws = 1'b0;

  function automatic logic [63:0] law_bits(int percent);
    logic [63:0] value;
    for (int i = 0; i < 64; i++)
      value[i] = chance(percent);
    return value;
  endfunction

  // One word, offered from the falling edge after the previous transfer. The
  // word is taken at the next rising edge once law_ready is seen high.
  task automatic law_word(logic [63:0] data, bit beam, bit first, bit last, int idle, output bit sent);
    @(negedge clk);
    repeat (idle) begin
      law_valid = 1'b0;
      law_data  = {rnd(), rnd()};
      law_first = 1'(rnd());
      law_last  = 1'(rnd());
      law_beam  = 1'(rnd());
      @(negedge clk);
    end
    law_valid = 1'b1;
    law_data  = data;
    law_beam  = first ? beam : 1'(rnd());
    law_first = first;
    law_last  = last;
    while (law_ready !== 1'b1 && !stop_laws)
      @(negedge clk);
    sent = law_ready === 1'b1;
  endtask

  task automatic law_idle();
    @(negedge clk);
    law_valid = 1'b0;
  endtask

  task automatic send_law(bit beam, int length, int percent, bit last = 1'b1, int idle_max = 2);
    bit sent;
    for (int w = 0; w < length && !stop_laws; w++)
      law_word(law_bits(percent), beam, w == 0, last && w == length - 1, pick(0, idle_max), sent);
    law_idle();
  endtask

  task automatic stray_words(int count);
    bit sent;
    for (int w = 0; w < count && !stop_laws; w++)
      law_word(law_bits(50), 1'b0, 1'b0, 1'(rnd()), pick(0, 2), sent);
    law_idle();
  endtask

  // --------------------------------------------------------------------------
  // Commits
  // --------------------------------------------------------------------------

  // The commit is requested while a line runs and the line goes on until the
  // request has completed, so the commit takes effect at the first gap of 17
  // cycles after it. Every later outcome is then exact.
  task automatic request_commit_in_line();
    keep_line = 1'b1;
    wait (line_open);
    apb_write(CONTROL_ADDR, 32'd1);
    keep_line = 1'b0;
  endtask

  task automatic commit_in_line(int count);
    fork
      line(count, 40);
      request_commit_in_line();
    join
    idle_cycles(20);
  endtask

  // Only with both streams idle. The held law word must be processed before
  // the request, or the commit could come before or after it.
  task automatic commit_idle();
    while (model.law_waiting())
      @(posedge clk);
    repeat (4)
      @(posedge clk);
    apb_write(CONTROL_ADDR, 32'd1);
    while (model.commit_waiting())
      @(posedge clk);
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    bit          error;
    apb_read(STATUS_ADDR, data, error);
    if ((data & mask) !== value)
      mismatch($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, data, value, mask));
  endtask

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  bit stop_traffic = 1'b0;

  task automatic law_traffic(int percent);
    while (!stop_traffic) begin
      int choice = pick(0, 99);
      if (choice < 80)
        send_law(1'(rnd()), pick(1, 48), percent, 1'b1, 3);
      else if (choice < 86)
        send_law(1'(rnd()), pick(200, 256), percent, 1'b1, 0);
      else if (choice < 92)
        send_law(1'(rnd()), pick(2, 20), percent, 1'b0, 3);
      else if (choice < 96)
        stray_words(pick(1, 3));
      else
        repeat (pick(10, 200)) @(posedge clk);
    end
  endtask

  task automatic apb_traffic(int commit_percent);
    while (!stop_traffic) begin
      if (chance(commit_percent) && !model.commit_waiting()) begin
        keep_line = 1'b1;
        wait (line_open || stop_traffic);
        if (!stop_traffic)
          apb_write(CONTROL_ADDR, 32'd1);
        keep_line = 1'b0;
      end else begin
        random_access();
      end
      repeat (pick(0, 6)) @(posedge pclk);
    end
  endtask

  task automatic test_workload(int lines, int long_count);
    bit sent;

    power_up();
    write_config(1, 160);

    // full laws whose last word has every bit set, so the long line reaches
    // step 1023 at sample 4096 and no step after it
    for (int beam = 0; beam < 2; beam++) begin
      send_law(1'(beam), 255, 6, 1'b0, 0);
      law_word('1, 1'b0, 1'b0, 1'b1, 0, sent);
      law_idle();
    end
    commit_idle();
    idle_cycles(20);
    measuring = 1'b1;
    fork
      begin
        long_line_count = long_count;
        line(long_count > 0 ? long_count : pick(100, 400), 40);
        long_line_count = 0;
        line(pick(100, 400), 20);
        for (int i = 0; i < lines; i++)
          line(pick(20, 700), chance(50) ? pick(3, 16) : pick(17, 60));
        idle_cycles(40);
        stop_traffic = 1'b1;
        stop_laws = 1'b1;
      end
      law_traffic(20);
      apb_traffic(15);
    join
    idle_cycles(40);
    measuring = 1'b0;
    if (long_count > 0) begin
      if (window_cycles == 0)
        mismatch("no pixels were counted in the long line");
      else
        $display("FIGURE pixels_per_cycle %0.4f", real'(window_pixels) / real'(window_cycles));
      $display("FIGURE rx_latency_cycles %0d", rx_latency[0] > rx_latency[1] ? rx_latency[0] : rx_latency[1]);
      $display("FIGURE tx_latency_cycles %0d", tx_latency_high);
      $display("measured rx latency beam 0 %0d, beam 1 %0d; tx latency %0d to %0d",
               rx_latency[0], rx_latency[1], tx_latency_low, tx_latency_high);
    end
    if (tx_latency_low != tx_latency_high)
      mismatch($sformatf("tx latency varied from %0d to %0d", tx_latency_low, tx_latency_high));
  endtask

  // --------------------------------------------------------------------------
  // Laws
  // --------------------------------------------------------------------------

  task automatic test_laws();
    bit sent;

    power_up();
    write_config(10, 60);
    commit_idle();

    // a complete law waits for a commit
    send_law(1'b0, 24, 50);
    idle_cycles(4);
    expect_status(32'h300, 32'h100, "beam 0 law complete");
    line(300, 40);
    idle_cycles(20);

    // beam 1 loads while beam 0 is complete, then a beam 0 word waits
    send_law(1'b1, 30, 50, 1'b1, 0);
    expect_status(32'h300, 32'h300, "both laws complete");
    write_config(30, 90);
    fork
      send_law(1'b0, 12, 50, 1'b1, 0);
      begin
        repeat (30) @(posedge clk);
        commit_in_line(60);
      end
    join

    // the new laws and coarse values act from the same line
    line(500, 40);
    idle_cycles(20);
    expect_status(32'h300, 32'h100, "beam 0 law loaded after the commit");

    // 257 words, then an exact 256
    apb_write(STATUS_ADDR, 32'hF);
    send_law(1'b1, 257, 30, 1'b1, 0);
    expect_status(32'h302, 32'h102, "law of 257 words");
    apb_write(STATUS_ADDR, 32'h2);
    send_law(1'b1, 256, 30, 1'b1, 0);
    expect_status(32'h302, 32'h300, "law of 256 words");

    // restarted law, and a law_first for the other beam inside an open law
    commit_in_line(40);
    send_law(1'b0, 10, 50, 1'b0);
    send_law(1'b0, 5, 50);
    expect_status(32'h302, 32'h102, "restarted law");
    apb_write(STATUS_ADDR, 32'h2);
    send_law(1'b1, 7, 50, 1'b0);
    fork
      send_law(1'b0, 9, 50);
      begin
        repeat (60) @(posedge clk);
        commit_in_line(30);
      end
    join
    expect_status(32'h302, 32'h102, "law_first for the other beam");

    // words outside a law
    apb_write(STATUS_ADDR, 32'h2);
    stray_words(3);
    idle_cycles(4);
    expect_status(32'h2, 32'h2, "words outside a law");
    send_law(1'b1, 16, 50);
    commit_in_line(40);
    line(1100, 40);
    idle_cycles(20);
    apb_write(STATUS_ADDR, 32'h2);
    send_law(1'b0, 6, 50, 1'b0);
    send_law(1'b1, 8, 50);
    expect_status(32'h302, 32'h202, "law_first for the other beam, no wait");

    // words back to back with the line, and a commit that waits on a word
    fork
      send_law(1'b0, 40, 40, 1'b1, 0);
      line(800, 20);
    join
    fork
      begin
        send_law(1'b0, 3, 40, 1'b1, 0);
        law_word(law_bits(40), 1'b1, 1'b1, 1'b1, 0, sent);
        law_idle();
      end
      begin
        repeat (200) @(posedge clk);
        commit_in_line(50);
      end
    join
    line(300, 40);
    idle_cycles(20);
  endtask

  // --------------------------------------------------------------------------
  // Delay limits and focusing steps
  // --------------------------------------------------------------------------

  function automatic logic [31:0] coarse_word(logic [7:0] values [2][16], int i);
    return {values[i / 4][4 * (i % 4) + 3], values[i / 4][4 * (i % 4) + 2],
            values[i / 4][4 * (i % 4) + 1], values[i / 4][4 * (i % 4)]};
  endfunction

  task automatic set_coarse(logic [7:0] values [2][16]);
    for (int i = 0; i < 8; i++)
      apb_write(config_addr(i), coarse_word(values, i));
  endtask

  task automatic test_limits();
    logic [7:0] coarse [2][16];
    logic [7:0] edge_values [16] = '{0, 1, 2, 3, 248, 249, 250, 251, 252, 253, 254, 255, 0, 1, 252, 253};
    logic [7:0] end_weights [3] = '{8'h55, 8'hAA, 8'hFF};
    logic [15:0] near_masks [4] = '{16'hFFFE, 16'h7FFF, 16'hFDBF, 16'hEFF7};
    bit         sent;

    power_up();

    // smallest, largest and out-of-range coarse values, all bits set
    for (int c = 0; c < 16; c++) begin
      coarse[0][c] = edge_values[c];
      coarse[1][c] = edge_values[15 - c];
    end
    write_config(1, 1);
    set_coarse(coarse);
    send_law(1'b0, 64, 100);
    send_law(1'b1, 64, 100);
    commit_idle();
    line(400, 40);
    idle_cycles(20);
    expect_status(32'hC, 32'hC, "clamped coarse values");

    // every channel and beam above the largest, then below the smallest
    for (int pass = 0; pass < 2; pass++) begin
      apb_write(STATUS_ADDR, 32'hF);
      for (int c = 0; c < 16; c++) begin
        coarse[0][c] = pass == 0 ? 8'(253 + c % 3) : 8'd0;
        coarse[1][c] = pass == 0 ? 8'(255 - c % 3) : 8'd0;
      end
      set_coarse(coarse);
      send_law(1'b0, 64, 100);
      send_law(1'b1, 64, 100);
      commit_idle();
      line(400, 40);
      idle_cycles(20);
      expect_status(32'hC, 32'hC, "every coarse value clamped");
    end

    // in range, growing up to the largest delay and beyond
    apb_write(STATUS_ADDR, 32'hF);
    for (int c = 0; c < 16; c++) begin
      coarse[0][c] = 8'(240 + c % 13);
      coarse[1][c] = 8'(1 + 12 * c);
    end
    set_coarse(coarse);
    send_law(1'b0, 64, 100);
    send_law(1'b1, 64, 60);
    commit_idle();
    expect_status(32'hC, 32'h0, "coarse values in range");
    line(700, 40);
    idle_cycles(20);
    expect_status(32'hC, 32'h4, "beam 0 delay held at its largest");

    // one bit of one step at a time, with one weighted channel
    apb_write(STATUS_ADDR, 32'hF);
    for (int c = 0; c < 16; c++) begin
      coarse[0][c] = 8'(1 + c);
      coarse[1][c] = 8'(20 + c);
    end
    set_coarse(coarse);
    apb_write(APOD_ADDR, 32'h0000_00FF);
    apb_write(APOD_ADDR + 4, 32'h0000_0000);
    apb_write(APOD_ADDR + 8, 32'h00FF_0000);
    apb_write(APOD_ADDR + 12, 32'h0000_0000);
    for (int i = 0; i < 5; i++)
      apb_write(COHERENCE_ADDR + 12'(4 * i), 32'hFFFF_FFFF);
    law_word({63'd0, 1'b1}, 1'b0, 1'b1, 1'b0, 0, sent);
    law_word(64'd1 << 16 * 1 + 10, 1'b0, 1'b0, 1'b0, 0, sent);
    law_word(64'd1 << 16 * 3, 1'b0, 1'b0, 1'b1, 0, sent);
    law_word(64'h0001_0001_0001_0001, 1'b1, 1'b1, 1'b0, 0, sent);
    law_word(64'h0400_0000_0400_0000, 1'b1, 1'b0, 1'b1, 0, sent);
    law_idle();
    commit_idle();
    line(80, 40);
    idle_cycles(20);
    extreme_percent = 50;
    line(80, 40);
    idle_cycles(20);
    extreme_percent = 5;
    expect_status(32'hC, 32'h0, "single focusing bits");

    // the same bits with coarse values at the clamps
    for (int c = 0; c < 16; c++) begin
      coarse[0][c] = c % 2 ? 8'd255 : 8'd0;
      coarse[1][c] = c % 2 ? 8'd0 : 8'd255;
    end
    set_coarse(coarse);
    commit_idle();
    line(120, 40);
    idle_cycles(20);
    expect_status(32'hC, 32'hC, "clamps with single bits");

    // one coarse value out of range at a time, below and then above
    for (int i = 8; i < 17; i++)
      apb_write(config_addr(i), random_bytes(128, 255));
    for (int c = 0; c < 16; c++) begin
      coarse[0][c] = 8'(pick(1, 240));
      coarse[1][c] = 8'(pick(1, 240));
    end
    set_coarse(coarse);
    apb_write(STATUS_ADDR, 32'hF);
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 16; c++) begin
        logic [7:0] kept = coarse[b][c];
        int         word = 4 * b + c / 4;
        for (int above = 0; above < 2; above++) begin
          coarse[b][c] = above ? 8'(pick(253, 255)) : 8'd0;
          apb_write(config_addr(word), coarse_word(coarse, word));
          commit_idle();
          line(pick(4, 12), 3);
          idle_cycles(20);
          expect_status(32'hC, 32'h4 << b, $sformatf("coarse %0d of beam %0d channel %0d clamped alone",
                                                     coarse[b][c], b, c));
          apb_write(STATUS_ADDR, 32'hF);
        end
        coarse[b][c] = kept;
        apb_write(config_addr(word), coarse_word(coarse, word));
      end
    end

    // Coarse values of one set bit, plus 0 or 1, with the ring full of older
    // samples. A read taken before k(n) = 0 would put one of them in a pixel.
    for (int line_number = 0; line_number < 7; line_number++) begin
      for (int c = 0; c < 16; c++) begin
        coarse[0][c] = 8'((2 << (line_number + c) % 7) + pick(0, 1));
        coarse[1][c] = 8'((2 << (line_number + c + 3) % 7) + pick(0, 1));
      end
      set_coarse(coarse);
      commit_idle();
      line(140, 3);
      idle_cycles(20);
    end
    expect_status(32'hC, 32'h0, "coarse values of one set bit");

    // Lines with every channel of one sign, so the sign count is 16 or 0.
    // Random samples almost never give either count with a nonzero sum.
    for (int c = 0; c < 16; c++) begin
      coarse[0][c] = 8'(pick(1, 30));
      coarse[1][c] = 8'(pick(1, 30));
    end
    set_coarse(coarse);
    for (int i = 8; i < 12; i++)
      apb_write(config_addr(i), random_bytes(1, 255));
    foreach (end_weights[k]) begin
      apb_write(COHERENCE_ADDR, {4{end_weights[k]}});
      apb_write(COHERENCE_ADDR + 16, 32'(end_weights[k]));
      commit_idle();
      for (int sign = -1; sign <= 1; sign += 2) begin
        forced_sign = sign;
        line(100, 40);
      end
      forced_sign = 0;
      idle_cycles(20);
    end

    // Lines with one or two channels of the other sign, so the sign count is
    // 1, 2, 14 or 15, each with every weight entry at one pattern.
    foreach (end_weights[k]) begin
      for (int i = 0; i < 4; i++)
        apb_write(COHERENCE_ADDR + 12'(4 * i), {4{end_weights[k]}});
      apb_write(COHERENCE_ADDR + 16, 32'(end_weights[k]));
      commit_idle();
      foreach (near_masks[m]) begin
        forced_mask = near_masks[m];
        for (int sign = -1; sign <= 1; sign += 2) begin
          forced_sign = sign;
          line(60, 40);
        end
      end
      forced_sign = 0;
      forced_mask = 16'hFFFF;
      idle_cycles(20);
    end
  endtask

  // --------------------------------------------------------------------------
  // Line framing, stream errors and commits in a line
  // --------------------------------------------------------------------------

  task automatic burst(int count);
    repeat (count)
      drive_sample(1'b1);
    drive_sample(1'b0);
  endtask

  task automatic test_framing();
    logic [31:0] data;
    bit          error;

    power_up();
    write_config(1, 100);
    send_law(1'b0, 20, 40);
    send_law(1'b1, 20, 40);
    commit_idle();

    // gaps of 2, 3 and more
    line(60, 40);
    line(30, 3);
    line(30, 2);
    line(30, 4);
    line(30, 16);
    line(30, 17);
    line(30, 3);
    line(30, 200);
    idle_cycles(20);
    expect_status(32'h1, 32'h0, "no stream error yet");

    // samples in consecutive cycles
    line(20, 40);
    burst(2);
    drive_sample(1'b0);
    line(20, 2);
    burst(3);
    line(20, 3);
    burst(5);
    line(10, 2);
    idle_cycles(30);
    burst(2);
    idle_cycles(30);
    expect_status(32'h1, 32'h1, "samples in consecutive cycles");
    apb_write(STATUS_ADDR, 32'h1);
    expect_status(32'h1, 32'h0, "VALID_ERR cleared");

    // commit requested in a line: refused writes, COMMIT_BUSY, gaps below 17
    write_config(20, 120);
    fork
      begin
        keep_line = 1'b1;
        line(40, 40);
      end
      begin
        wait (line_open);
        apb_write(CONTROL_ADDR, 32'd1);
        apb_read(CONTROL_ADDR, data, error);
        if (data !== 32'd1)
          mismatch($sformatf("CONTROL read 0x%08h while a commit waits", data));
        apb_write(COARSE_ADDR, 32'h0505_0505);
        apb_write(APOD_ADDR + 4, 32'h0101_0101);
        apb_write(COHERENCE_ADDR + 16, 32'h0000_0001);
        apb_read_only(COARSE_ADDR);
        apb_write(CONTROL_ADDR, 32'd1);
        apb_write(STATUS_ADDR, 32'hF);
        keep_line = 1'b0;
      end
    join
    line(20, 10);
    line(20, 16);
    line(20, 17);
    idle_cycles(30);
    apb_read(CONTROL_ADDR, data, error);
    if (data !== 32'd0)
      mismatch($sformatf("CONTROL read 0x%08h after the commit", data));
    apb_write(COARSE_ADDR, 32'h0505_0505);

    // commit with the stream idle, then the next line at once
    write_config(1, 200);
    commit_idle();
    line(100, 3);
    idle_cycles(20);
  endtask

  // --------------------------------------------------------------------------
  // Reset of one domain during an APB access
  // --------------------------------------------------------------------------

  bit stop_background = 1'b0;

  task automatic background_lines();
    while (!stop_background)
      line(pick(10, 120), pick(2, 30));
  endtask

  task automatic test_apb_rst_n();
    logic [31:0] data;
    bit          error;
    bit          abandoned;

    power_up();
    write_config(1, 120);
    commit_idle();
    fork
      background_lines();
      begin
        for (int write = 0; write < 2; write++) begin
          for (int offset = 0; offset < 26; offset++) begin
            repeat (3)
              apb_write(config_addr(pick(0, 16)), rnd());
            @(posedge pclk);
            fork
              if (write)
                apb_write(config_addr(pick(0, 16)), rnd());
              else
                apb_read_only(config_addr(pick(0, 16)));
              begin
                #(offset * 2.0 * clk_half + 1.0 + pick(0, 5) * 0.1);
                pulse_reset(1'b1, 1'b0, RST_MIN_NS);
              end
            join
            // accesses from the first cycle after the reset
            read_until_normal(config_addr(pick(0, 16)), data);
          end
        end
        stop_background = 1'b1;
      end
    join
    idle_cycles(40);
  endtask

  task automatic test_apb_presetn();
    logic [31:0] data;
    logic [31:0] wdata;
    logic [11:0] target;
    logic [11:0] other;
    int          number;
    bit          error;
    bit          abandoned;
    int          start_cycle;
    string       message;

    power_up();
    write_config(1, 120);
    commit_idle();
    fork
      background_lines();
      begin
        for (int write = 0; write < 2; write++) begin
          for (int offset = 0; offset < 26; offset++) begin
            number = pick(0, 16);
            target = config_addr(number);
            other = config_addr((number + pick(1, 16)) % 17);
            wdata = rnd();
            start_cycle = int'(model.cycle);
            fork
              apb_access(write[0], target, wdata, error, data, abandoned);
              begin
                @(posedge pclk);
                #(offset * 2.0 * clk_half + 1.0 + pick(0, 5) * 0.1);
                pulse_reset(1'b0, 1'b1, PRESET_MIN_NS);
              end
            join
            wait (presetn === 1'b1);
            // the first access may start at the third edge after presetn
            repeat (2)
              @(posedge pclk);
            read_until_normal(other, data);
            if (write && abandoned) begin
              read_until_normal(target, data, 1'b0);
              message = model.settle_abandoned(target, wdata, start_cycle, data);
              if (message != "")
                mismatch(message);
            end
          end
        end
        stop_background = 1'b1;
      end
    join
    idle_cycles(40);
  endtask

  // presetn within one pclk cycle of the edge at which the request rises. The
  // clk side may still copy the held access after the next pclk edge, by
  // which time the master has moved on to other write data.
  task automatic test_abandoned_writes();
    logic [31:0] data;
    logic [31:0] wdata;
    logic [11:0] target;
    int          number;
    bit          error;
    bit          abandoned;
    int          start_cycle;
    string       message;

    power_up();
    for (int i = 0; i < 80; i++) begin
      number = pick(0, 16);
      target = config_addr(number);
      wdata = rnd();
      start_cycle = int'(model.cycle);
      fork
        apb_access(1'b1, target, wdata, error, data, abandoned);
        begin
          wait (apb_penable === 1'b1);
          @(posedge pclk);
          #(pick(1, 190) * 0.1);
          pulse_reset(1'b0, 1'b1, PRESET_MIN_NS);
        end
      join
      wait (presetn === 1'b1);
      repeat (2)
        @(posedge pclk);
      read_until_normal(target, data, 1'b0);
      if (abandoned) begin
        message = model.settle_abandoned(target, wdata, start_cycle, data);
        if (message != "")
          mismatch(message);
      end
      #(pick(0, 71) * 0.1);
    end
    idle_cycles(40);
  endtask

  // --------------------------------------------------------------------------
  // Resets in traffic, both resets together
  // --------------------------------------------------------------------------

  bit control_in_flight = 1'b0;
  bit resetting = 1'b0;

  task automatic test_resets();
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    bit          sent;

    power_up();
    write_config(1, 200);
    send_law(1'b0, 30, 30);
    send_law(1'b1, 30, 30);
    commit_idle();

    // random traffic, then both resets together
    fork
      begin
        repeat (3)
          line(pick(50, 200), pick(3, 40));
        stop_traffic = 1'b1;
        stop_laws = 1'b1;
      end
      law_traffic(30);
      apb_traffic(20);
    join
    stop_traffic = 1'b0;
    stop_laws = 1'b0;

    // Laws wait for ready through the reset, and a lone sample is accepted
    // at the third edge, so it reaches the partitions at the first edge after
    // their own reset, which ends one edge later than the top's. STATUS is
    // read before the next line, so DELAY_SAT (from coarse 0) shows that the
    // partitions took the sample.
    fork
      send_law(1'b1, 5, 50, 1'b1, 0);
      begin
        pulse_reset(1'b1, 1'b1, RST_MIN_NS);
        repeat (2)
          @(posedge clk);
        line(1, 2);
        idle_cycles(30);
      end
      begin
        wait (rst_n === 1'b0);
        wait (presetn === 1'b1);
        repeat (2)
          @(posedge pclk);
        read_until_normal(STATUS_ADDR, data);
      end
    join
    expect_status(32'hC, 32'hC, "lone sample at the third edge after rst_n");
    line(60, 3);
    idle_cycles(20);

    // coarse values near the largest from the first commit after the reset,
    // with a line at the commit edge, so every tap before it is masked
    pulse_reset(1'b1, 1'b0, RST_MIN_NS);
    #(120.0);
    write_config(240, 255);
    fork
      begin
        keep_line = 1'b1;
        line(4, 40);
      end
      begin
        wait (line_open);
        apb_write(CONTROL_ADDR, 32'd1);
        keep_line = 1'b0;
      end
    join
    line(600, 17);
    idle_cycles(20);

    // rst_n in the middle of a law: its tail is dropped
    apb_write(STATUS_ADDR, 32'hF);
    fork
      begin
        send_law(1'b0, 200, 40, 1'b1, 0);
        send_law(1'b0, 20, 40);
      end
      begin
        wait (model.law_count == 100);
        pulse_reset(1'b1, 1'b0, RST_MIN_NS);
      end
    join
    expect_status(32'h302, 32'h102, "tail of a law after rst_n");
    write_config(1, 160);
    commit_in_line(30);
    line(400, 40);
    idle_cycles(20);

    // each reset alone in traffic
    fork
      begin
        for (int i = 0; i < 6; i++)
          line(pick(100, 300), pick(3, 40));
        stop_traffic = 1'b1;
        stop_laws = 1'b1;
      end
      law_traffic(30);
      begin
        while (!stop_traffic) begin
          write_config(1, 160);
          wait (!resetting);
          control_in_flight = 1'b1;
          keep_line = 1'b1;
          wait (line_open || stop_traffic);
          if (!stop_traffic)
            apb_write(CONTROL_ADDR, 32'd1);
          keep_line = 1'b0;
          control_in_flight = 1'b0;
          repeat (4)
            random_access();
        end
      end
      begin
        for (int i = 0; i < 4 && !stop_traffic; i++) begin
          #(pick(600, 2000) * 1.0);
          wait (!control_in_flight);
          resetting = 1'b1;
          pulse_reset(i % 2 == 0, i % 2 == 1, i % 2 == 0 ? RST_MIN_NS : PRESET_MIN_NS);
          #(300.0);
          resetting = 1'b0;
        end
      end
    join
    idle_cycles(40);
  endtask

  // --------------------------------------------------------------------------
  // Test mode with scan_en low
  // --------------------------------------------------------------------------

  // test_mode changes at the first to fourth falling edge after the model
  // accepts the named sample, so its edges fall between every pair of SRAM
  // accesses.
  task automatic test_mode_stretch(int first, int last);
    wait (line_open && model.line_sample() >= first);
    repeat (pick(1, 4))
      @(negedge clk);
    test_mode = 1'b1;
    wait (model.line_sample() >= last || !line_open);
    repeat (pick(1, 4))
      @(negedge clk);
    test_mode = 1'b0;
  endtask

  task automatic line_with_stretch(int count, int first, int last);
    fork
      line(count, 40);
      test_mode_stretch(first, last);
    join
    idle_cycles(20);
  endtask

  task automatic test_mode_lines();
    int first;

    power_up();
    for (int round = 0; round < 2; round++) begin
      // The write address restarts at 0 after rst_n while the SRAMs keep
      // their words, so the words that a stretch leaves behind show it. A
      // lone sample at the third edge after rst_n then moves the write
      // address of each partition that takes it, one edge after its own
      // reset ends.
      if (round == 1) begin
        if (model.write_address == 0)
          line(3, 40);
        pulse_reset(1'b1, 1'b0, RST_MIN_NS);
        repeat (2)
          @(posedge clk);
        line(1, 2);
        idle_cycles(20);
      end
      write_config(10, 60);

      // Each bank that test mode reads is written and read in normal
      // operation first, so every word that it leaves behind is known. After
      // rst_n the ring is only partly written again before the stretches.
      for (int load = round; load < 2; load++) begin
        for (int beam = 0; beam < 2; beam++)
          send_law(1'(beam), 24, 40);
        commit_idle();
        line(round == 0 ? 300 : 60, 40);
        idle_cycles(20);
      end

      // a whole line in test mode, then stretches inside lines
      test_mode = 1'b1;
      line(120, 40);
      idle_cycles(20);
      test_mode = 1'b0;
      for (int i = 0; i < 6; i++) begin
        first = pick(0, 150);
        line_with_stretch(pick(200, 300), first, first + pick(0, 40));
      end

      // a law taken in test mode leaves its bank as it was
      if (round == 0) begin
        test_mode = 1'b1;
        for (int beam = 0; beam < 2; beam++)
          send_law(1'(beam), 20, 60);
        idle_cycles(4);
        test_mode = 1'b0;
        expect_status(32'h300, 32'h300, "laws taken in test mode complete their banks");
        commit_idle();
        line(400, 40);
        idle_cycles(20);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Law end status bits
  // --------------------------------------------------------------------------

  // STATUS read back to back from sample first of the line on, and with
  // clear set a clearing write between the reads
  task automatic line_polled(int count, int first, bit clear = 1'b0);
    fork
      line(count, 40);
      begin
        wait (line_open && model.line_sample() >= first);
        while (line_open) begin
          apb_read_only(STATUS_ADDR);
          if (clear && line_open)
            apb_write(STATUS_ADDR, 32'h30 & {26'd0, 2'(rnd()), 4'd0});
        end
      end
    join
    idle_cycles(20);
  endtask

  // The phase between clk and pclk repeats after the common multiple of
  // their periods, and so does the handshake's timing of an access that
  // starts at the same phase with the handshake idle. Each slot starts at
  // one falling edge of pclk at that phase.
  localparam int OFFSETS = 12;

  realtime slot_ns;
  realtime slot_base;
  int      slot_number = 0;

  task automatic start_slots();
    longint clk_ps = 2 * longint'(period_ns * 500.0);
    longint common_ps = clk_ps / gcd(clk_ps, 20000) * 20000;
    slot_ns = common_ps / 1000.0;
    if (slot_ns > 20000.0)
      mismatch($sformatf("clk and pclk phases repeat only every %0.0f ns", slot_ns));
    @(negedge pclk);
    slot_base = $realtime;
  endtask

  // Waits until 1 ns before the next slot that leaves at least 3 us for the
  // handshake to settle.
  task automatic to_next_slot();
    realtime start;
    do begin
      slot_number++;
      start = slot_base + slot_number * slot_ns;
    end while (start - $realtime < 3000.0);
    #(start - $realtime - 1.0);
  endtask

  // Coarse values in range, committed with no complete law, so that the
  // banks keep length 0 and a line start raises no delay status. The model
  // raises DELAY_SAT some cycles ahead of the design, and a read that sees
  // SHADOW_FULL0 rise in those cycles would match no logged status.
  task automatic coarse_in_range();
    logic [31:0] data;
    read_until_normal(ID_ADDR, data);
    for (int i = 0; i < 8; i++)
      apb_write(config_addr(i), 32'h0A0A_0A0A);
    commit_idle();
  endtask

  // A line start, and with law a one-word law for beam 0, accepted at the
  // edge offset cycles after the model cycle at the start of the access.
  task automatic events_in_access(int offset, bit law);
    int start_cycle;
    wait (apb_psel === 1'b1);
    start_cycle = int'(model.cycle);
    if (offset < 1)
      mismatch($sformatf("bench discipline: event offset %0d in the access", offset));
    while (int'(model.cycle) < start_cycle + offset)
      @(negedge clk);
    adc_valid = 1'b1;
    adc_data  = random_samples();
    if (law) begin
      law_valid = 1'b1;
      law_data  = {rnd(), rnd()};
      law_beam  = 1'b0;
      law_first = 1'b1;
      law_last  = 1'b1;
    end
    @(negedge clk);
    adc_valid = 1'b0;
    law_valid = 1'b0;
  endtask

  // The access cycle of a STATUS read at the slot phase, from SHADOW_FULL0
  // rising at the edge after a law_last transfer. The same edge accepts a
  // line start for banks of length 0, whose law end bits therefore set one
  // edge after SHADOW_FULL0. Bits 5:4 are read one cycle later than bits
  // 9:8, so each read must return the three bits equal. The result is the
  // number of cycles from the start of the access to the edge that ends its
  // access cycle.
  task automatic measure_access_cycle(output int latency);
    logic [31:0] data;
    bit          error;
    bit          full [OFFSETS + 1];
    int          last_full = 0;

    latency = -1;
    for (int offset = 1; offset <= OFFSETS; offset++) begin
      pulse_reset(1'b1, 1'b0, RST_MIN_NS);
      coarse_in_range();
      to_next_slot();
      fork
        apb_read(STATUS_ADDR, data, error);
        events_in_access(offset, 1'b1);
      join
      full[offset] = data[8];
      if (error || data[9] !== 1'b0 || data[5:4] !== {2{data[8]}})
        mismatch($sformatf("read with a law_last transfer and a line start %0d cycles into it: STATUS 0x%08h, pslverr %0b",
                           offset, data, error));
      if (data[8] === 1'b1)
        last_full = offset;
    end
    pulse_reset(1'b1, 1'b0, RST_MIN_NS);
    coarse_in_range();

    for (int offset = 1; offset <= OFFSETS; offset++)
      if (full[offset] !== (offset <= last_full))
        mismatch($sformatf("SHADOW_FULL0 seen at offsets up to %0d but not at %0d", last_full, offset));
    if (last_full == 0 || last_full == OFFSETS)
      mismatch($sformatf("no access cycle found among offsets 1 to %0d", OFFSETS));
    else
      latency = last_full + 2;
    $display("access cycle %0d cycles after the start of the access", latency);
  endtask

  // A write that clears the law end bits given by clear, at the slot phase,
  // with a line start whose law end sets delta edges after the clearing edge.
  task automatic clear_at_event(int latency, int delta, logic [31:0] clear);
    logic [1:0] expected = delta >= 0 ? 2'b11 : ~clear[5:4];
    line(1, 40);
    idle_cycles(4);
    to_next_slot();
    model.expect_status_write_latency(latency);
    fork
      apb_write(STATUS_ADDR, clear);
      events_in_access(latency - 2 + delta, 1'b0);
    join
    idle_cycles(10);
    expect_status(32'h30, {26'd0, expected, 4'd0},
                  $sformatf("write 0x%02h with a law end %0d edges after its clearing edge", clear, delta));
  endtask

  task automatic test_law_end();
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    int          latency;

    power_up();
    write_config(1, 100);
    commit_idle();

    // every bank has length 0 after rst_n, so each line start sets both bits
    expect_status(32'h30, 32'h00, "no line since rst_n");
    line_polled(40, 0);
    expect_status(32'h30, 32'h30, "line with banks of length 0");
    apb_write(STATUS_ADDR, 32'hCF);
    expect_status(32'h30, 32'h30, "write of 0 to the law end bits");
    apb_write(STATUS_ADDR, 32'h10);
    expect_status(32'h30, 32'h20, "LAW_END0 cleared");
    apb_write(STATUS_ADDR, 32'h20);
    expect_status(32'h30, 32'h00, "LAW_END1 cleared");
    line(1, 40);
    line(1, 3);
    line(2, 3);
    idle_cycles(20);
    expect_status(32'h30, 32'h30, "lines of one and two samples");

    // read timing, then clearing writes at and around a law end
    start_slots();
    measure_access_cycle(latency);
    if (latency > 0) begin
      clear_at_event(latency, -1, 32'h30);
      clear_at_event(latency, 0, 32'h30);
      clear_at_event(latency, 1, 32'h30);
      clear_at_event(latency, -1, 32'h10);
      clear_at_event(latency, 0, 32'h10);
      clear_at_event(latency, -1, 32'h20);
      clear_at_event(latency, 0, 32'h20);
    end

    // laws of 3 and 6 words, shorter than the line for one beam or both
    write_config(1, 100);
    send_law(1'b0, 3, 50);
    send_law(1'b1, 6, 50);
    commit_idle();
    apb_write(STATUS_ADDR, 32'h30);
    line(48, 40);
    idle_cycles(20);
    expect_status(32'h30, 32'h00, "line of 48 samples, laws of 3 and 6 words");
    line(49, 40);
    idle_cycles(20);
    expect_status(32'h30, 32'h10, "line of 49 samples, laws of 3 and 6 words");
    apb_write(STATUS_ADDR, 32'h30);
    line(96, 40);
    idle_cycles(20);
    expect_status(32'h30, 32'h10, "line of 96 samples, laws of 3 and 6 words");
    line(97, 40);
    idle_cycles(20);
    expect_status(32'h30, 32'h30, "line of 97 samples, laws of 3 and 6 words");
    apb_write(STATUS_ADDR, 32'h30);
    line_polled(200, 0);
    line_polled(300, 20, 1'b1);

    // rst_n in mid-line with both bits set; the line goes on after it
    fork
      line(300, 40);
      begin
        wait (line_open && model.line_sample() >= 110);
        expect_status(32'h30, 32'h30, "line before rst_n");
        pulse_reset(1'b1, 1'b0, RST_MIN_NS);
        read_until_normal(STATUS_ADDR, data);
      end
    join
    idle_cycles(20);
    expect_status(32'h30, 32'h30, "line after rst_n, banks of length 0");

    // rst_n in mid-line, the line ending in the reset
    keep_line = 1'b1;
    fork
      line(1, 40);
      begin
        wait (line_open && model.line_sample() >= 60);
        fork
          pulse_reset(1'b1, 1'b0, RST_MIN_NS);
          begin
            #(10.0);
            keep_line = 1'b0;
          end
        join
        read_until_normal(STATUS_ADDR, data);
        if (data[5:4] !== 2'b00)
          mismatch($sformatf("STATUS 0x%08h after rst_n in mid-line", data));
      end
    join

    // a clearing write from the first cycle after rst_n, while a lone sample
    // at the third edge sets both bits
    pulse_reset(1'b1, 1'b0, RST_MIN_NS);
    fork
      begin
        repeat (2)
          @(posedge clk);
        line(1, 2);
      end
      apb_access(1'b1, STATUS_ADDR, 32'h30, error, data, abandoned);
    join
    read_until_normal(STATUS_ADDR, data);
    if (error && data[5:4] !== 2'b11)
      mismatch($sformatf("STATUS 0x%08h after a refused clearing write", data));
    idle_cycles(20);

    // a full law for beam 0 and one word for beam 1
    write_config(1, 100);
    send_law(1'b0, 256, 30, 1'b1, 0);
    send_law(1'b1, 1, 30);
    commit_idle();
    apb_write(STATUS_ADDR, 32'h30);
    line(16, 40);
    idle_cycles(20);
    expect_status(32'h30, 32'h00, "line of 16 samples, laws of 256 and 1 words");
    line_polled(100, 0);
    expect_status(32'h30, 32'h20, "line of 100 samples, laws of 256 and 1 words");

    // lines of 4,096 samples and beyond, with full laws
    send_law(1'b1, 256, 30, 1'b1, 0);
    commit_idle();
    apb_write(STATUS_ADDR, 32'h30);
    line(4096, 40);
    idle_cycles(20);
    expect_status(32'h30, 32'h00, "line of 4,096 samples, full laws");
    line_polled(4150, 4060);
    expect_status(32'h30, 32'h30, "line of 4,150 samples, full laws");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    realtime limit = 2.0e6;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    repeat (4)
      void'(rnd());
    start_clocks();
    $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test, seed, 2.0 * clk_half, pclk_phase);

    fork
      begin
        #(limit);
        $display("BENCH FAIL watchdog: test %s still running after %0.0f ns", test, limit);
        $finish;
      end
    join_none

    case (test)
      "workload": test_workload(6, 4200);
      "random":   test_workload(12, 0);
      "laws":     test_laws();
      "limits":   test_limits();
      "framing":  test_framing();
      "apb_rst":  test_apb_rst_n();
      "apb_prst": test_apb_presetn();
      "resets":   test_resets();
      "testmode": test_mode_lines();
      "abandon":  test_abandoned_writes();
      "lawend":   test_law_end();
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
