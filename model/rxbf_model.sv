// ============================================================================
// rxbf_model.sv : cycle-accurate reference model of rxbf_top
// ============================================================================

module rxbf_model #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic [191:0] adc_data,
  input  logic         adc_valid,
  input  logic [127:0] tx_in,
  input  logic [63:0]  law_data,
  input  logic         law_beam,
  input  logic         law_first,
  input  logic         law_last,
  input  logic         law_valid,
  output logic [127:0] tx_out,
  output logic [15:0]  pix_data,
  output logic         pix_beam,
  output logic         pix_valid,
  output logic         law_ready
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int A     = TAPS / 2 - 1;
  localparam int I_MIN = A;
  localparam int I_MAX = 255 - TAPS + A;

  localparam int VALID_ERR  = 0;
  localparam int LAW_ERR    = 1;
  localparam int DELAY_SAT0 = 2;
  localparam int LAW_END0   = 4;

  localparam logic [31:0] ID_VALUE = 32'h5258_4246;

  // A status event reaches the STATUS register some cycles after the model
  // sees it, so reads accept the model's status from this many cycles before
  // the access started.
  localparam int STATUS_LAG = 8;

  // The access cycle is not fixed by the pins, so a read is judged against
  // every edge that the handshake allows, widened by this many cycles.
  localparam int ACCESS_MARGIN = 1;

  localparam real PCLK_NS  = 20.0;
  localparam int  LOG_SIZE = 256;
  localparam int  PIPE     = 8;

  typedef struct packed {
    logic [16:0][7:0]       coherence;
    logic [15:0][7:0]       apod;
    logic [1:0][15:0][7:0]  coarse;
  } config_t;

  function automatic int coefficient(int phase, int tap);
    int table2 [4][2] = '{'{128, 0}, '{96, 32}, '{64, 64}, '{32, 96}};
    int table3 [4][3] = '{'{128, 0, 0}, '{84, 56, -12}, '{48, 96, -16}, '{20, 120, -12}};
    int table4 [4][4] = '{'{0, 128, 0, 0}, '{-7, 105, 35, -5}, '{-8, 72, 72, -8}, '{-5, 35, 105, -7}};
    case (TAPS)
      2:       return table2[phase][tap];
      3:       return table3[phase][tap];
      default: return table4[phase][tap];
    endcase
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low  = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  initial begin
    if (TAPS < 2 || TAPS > 4)
      $fatal(1, "rxbf_model: TAPS %0d is outside 2 to 4", TAPS);
  end

  // --------------------------------------------------------------------------
  // Clock count, reset synchronizer, transmit bus
  // --------------------------------------------------------------------------

  int unsigned cycle = 0;
  realtime     last_edge_time = 0.0;
  realtime     clk_ns = 7.14;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (last_edge_time > 0.0)
      clk_ns = $realtime - last_edge_time;
    last_edge_time = $realtime;
  end

  logic [1:0] reset_stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_stages <= 2'b00;
    else
      reset_stages <= {reset_stages[0], 1'b1};
  end

  // test_mode bypasses the synchronizer
  wire core_rst_n = test_mode ? rst_n : reset_stages[1];

  realtime rst_fall_time = -1.0e9;
  realtime rst_rise_time = -1.0e9;

  always @(negedge rst_n)
    rst_fall_time = $realtime;

  always @(posedge rst_n)
    rst_rise_time = $realtime;

  realtime preset_rise_time = -1.0e9;

  always @(posedge presetn)
    preset_rise_time = $realtime;

  logic [127:0] tx_stage [6];

  always_ff @(posedge clk) begin
    tx_stage[0] <= tx_in;
    for (int i = 1; i < 6; i++)
      tx_stage[i] <= tx_stage[i-1];
  end

  assign tx_out = tx_stage[5];

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // configuration and status
  config_t     pending;
  config_t     active;
  config_t     before_reset;
  bit          busy;
  logic [3:0]  sticky;
  logic [3:0]  sticky_unknown;
  int          last_event [4];
  logic [1:0]  law_end;
  logic [1:0]  law_end_unknown;
  int          law_end_edge [2];
  int          status_write_latency = -1;
  int          last_commit;
  int          last_status_write;
  bit          in_reset;

  // framing
  int          last_accept;
  int          sample_index;
  int          delay_int [2][16];
  int          delay_phase [2][16];

  // delay lines and tap windows
  int          ring [16][256];
  bit          ring_known [16][256];
  int          write_address;
  int          last_read [16];
  bit          last_read_known [16];
  int          window [2][16][TAPS];
  int          unknown_reads = 0;

  // accepted samples on their way to the SRAMs, indexed by the accepting edge
  bit          stage_valid [PIPE];
  int          stage_edge [PIPE];
  bit          stage_start [PIPE];
  int          stage_address [PIPE];
  int          stage_data [PIPE][16];
  bit          stage_shift [PIPE][2][16];
  bit          stage_read [PIPE][2][16];
  int          stage_read_address [PIPE][2][16];
  int          stage_phase [PIPE][2][16];
  bit          stage_law_read [PIPE][2];
  bit          stage_law_end [PIPE][2];
  int          stage_law_address [PIPE];

  // law banks
  logic [63:0] bank [2][2][256];
  bit          bank_known [2][2][256];
  bit          active_sel [2];
  int          active_len [2];
  int          shadow_len [2];
  bit          shadow_full [2];
  bit          law_open;
  bit          open_beam;
  int          law_count;
  bit          hold_valid;
  logic [63:0] hold_data;
  bit          hold_beam;
  bit          hold_first;
  bit          hold_last;
  int          last_law_activity;
  logic [63:0] law_output [2][2];
  bit          law_output_known [2][2];
  logic [63:0] law_word [2];

  // commit timing checks
  bit          quiet_at [LOG_SIZE];

  // pixel schedule, indexed by the edge that loads the output register
  bit          slot_valid [32];
  bit          slot_beam [32];
  longint      slot_sum [32];
  int          slot_count [32];
  logic [15:0] slot_data [32];

  // status log for reads
  int          log_cycle [LOG_SIZE];
  logic [31:0] log_status [LOG_SIZE];
  logic [31:0] log_unknown [LOG_SIZE];
  logic [31:0] log_control [LOG_SIZE];
  int          log_count = 0;

  // --------------------------------------------------------------------------
  // Register views
  // --------------------------------------------------------------------------

  function automatic logic [31:0] status_word();
    return {22'd0, shadow_full[1], shadow_full[0], 2'd0, law_end, sticky};
  endfunction

  function automatic logic [31:0] unknown_word();
    return {26'd0, law_end_unknown, sticky_unknown};
  endfunction

  function automatic void note_status(int stamp);
    int last = (log_count + LOG_SIZE - 1) % LOG_SIZE;
    logic [31:0] unknown = unknown_word();
    if (log_count > 0 && log_status[last] == status_word() && log_unknown[last] == unknown
        && log_control[last] == {31'd0, busy})
      return;
    log_cycle[log_count % LOG_SIZE]   = stamp;
    log_status[log_count % LOG_SIZE]  = status_word();
    log_unknown[log_count % LOG_SIZE] = unknown;
    log_control[log_count % LOG_SIZE] = {31'd0, busy};
    log_count++;
  endfunction

  function automatic void raise(int bit_index, int stamp);
    sticky[bit_index] = 1'b1;
    sticky_unknown[bit_index] = 1'b0;
    last_event[bit_index] = stamp;
  endfunction

  // The law end bits have exact timing, so they keep the edge of their
  // latest event rather than a stamp.
  function automatic void raise_law_end(int beam, int edge_index);
    law_end[beam] = 1'b1;
    law_end_unknown[beam] = 1'b0;
    law_end_edge[beam] = edge_index;
  endfunction

  // Address decode: 0 none, 1 ID, 2 CONTROL, 3 STATUS, 4 COARSE, 5 APOD, 6 COHERENCE
  function automatic int decode(logic [11:0] addr, output int index);
    int word = int'(addr[11:2]);
    index = 0;
    if (word == 0)
      return 1;
    if (word == 1)
      return 2;
    if (word == 2)
      return 3;
    if (word >= 'h40 && word < 'h48) begin
      index = word - 'h40;
      return 4;
    end
    if (word >= 'h80 && word < 'h84) begin
      index = word - 'h80;
      return 5;
    end
    if (word >= 'hC0 && word < 'hC5) begin
      index = word - 'hC0;
      return 6;
    end
    return 0;
  endfunction

  function automatic logic [31:0] config_word(config_t source, int kind, int index);
    logic [31:0] value = '0;
    for (int j = 0; j < 4; j++) begin
      case (kind)
        4: value[8*j +: 8] = source.coarse[index / 4][4 * (index % 4) + j];
        5: value[8*j +: 8] = source.apod[4 * index + j];
        6: if (4 * index + j < 17) value[8*j +: 8] = source.coherence[4 * index + j];
        default: ;
      endcase
    end
    return value;
  endfunction

  function automatic config_t config_write(config_t source, int kind, int index, logic [31:0] data);
    config_t result = source;
    for (int j = 0; j < 4; j++) begin
      case (kind)
        4: result.coarse[index / 4][4 * (index % 4) + j] = data[8*j +: 8];
        5: result.apod[4 * index + j] = data[8*j +: 8];
        6: if (4 * index + j < 17) result.coherence[4 * index + j] = data[8*j +: 8];
        default: ;
      endcase
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  task automatic clear_core();
    if (!in_reset)
      before_reset = pending;
    in_reset = 1'b1;
    pending = '0;
    active = '0;
    busy = 1'b0;
    sticky = '0;
    sticky_unknown = '0;
    for (int i = 0; i < 4; i++)
      last_event[i] = -1000;
    law_end = '0;
    law_end_unknown = '0;
    for (int b = 0; b < 2; b++)
      law_end_edge[b] = -1000;
    last_commit = -1000;
    last_accept = -1000;
    sample_index = 0;
    for (int b = 0; b < 2; b++) begin
      active_len[b] = 0;
      shadow_len[b] = 0;
      shadow_full[b] = 1'b0;
    end
    law_open = 1'b0;
    law_count = 0;
    hold_valid = 1'b0;
    last_law_activity = -1000;
    for (int i = 0; i < 32; i++)
      slot_valid[i] = 1'b0;
    for (int i = 0; i < PIPE; i++)
      stage_valid[i] = 1'b0;
    write_address = 0;
    note_status(cycle);
  endtask

  // --------------------------------------------------------------------------
  // Focusing bit of one step
  // --------------------------------------------------------------------------

  // The word of the step was read at sample 16 * (step / 4) of the line.
  function automatic bit focus_bit(int beam, int channel, int step);
    int word = step / 4;
    if (step >= 1024 || word >= active_len[beam])
      return 1'b0;
    return law_word[beam][16 * (step % 4) + channel];
  endfunction

  // --------------------------------------------------------------------------
  // One accepted sample: delays, interpolation, sums, pixels
  // --------------------------------------------------------------------------

  task automatic take_sample(bit new_line, int stamp);
    int s = (stamp - 1) % PIPE;

    if (new_line)
      sample_index = 0;
    else
      sample_index++;

    stage_valid[s]   = 1'b1;
    stage_edge[s]    = stamp - 1;
    stage_start[s]   = sample_index == 0;
    stage_address[s] = write_address;
    write_address    = (write_address + 1) % 256;
    for (int c = 0; c < 16; c++)
      stage_data[s][c] = int'($signed(adc_data[12*c +: 12]));

    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 16; c++) begin
        bit wrap = 1'b0;
        int newest;

        // delay
        if (sample_index == 0) begin
          int coarse = int'(active.coarse[b][c]);
          delay_phase[b][c] = 0;
          if (coarse < I_MIN) begin
            delay_int[b][c] = I_MIN;
            raise(DELAY_SAT0 + b, stamp);
          end else if (coarse > I_MAX) begin
            delay_int[b][c] = I_MAX;
            raise(DELAY_SAT0 + b, stamp);
          end else begin
            delay_int[b][c] = coarse;
          end
        end else if (sample_index % 4 == 0 && focus_bit(b, c, sample_index / 4 - 1)) begin
          if (delay_phase[b][c] < 3) begin
            delay_phase[b][c]++;
          end else if (delay_int[b][c] < I_MAX) begin
            delay_phase[b][c] = 0;
            delay_int[b][c]++;
            wrap = 1'b1;
          end else begin
            raise(DELAY_SAT0 + b, stamp);
          end
        end

        // newest tap, read unless the phase wrapped or it precedes the line
        newest = sample_index - delay_int[b][c] + A;
        stage_shift[s][b][c]        = !wrap;
        stage_read[s][b][c]         = !wrap && newest >= 0;
        stage_read_address[s][b][c] = (stage_address[s] - delay_int[b][c] + A + 256) % 256;
        stage_phase[s][b][c]        = delay_phase[b][c];
      end
    end

    // law words, read with the sample that starts each group of four steps
    for (int b = 0; b < 2; b++) begin
      stage_law_read[s][b] = sample_index % 16 == 0 && sample_index < 4096
                             && sample_index / 16 < active_len[b];
      stage_law_end[s][b]  = sample_index % 16 == 0 && !stage_law_read[s][b];
    end
    stage_law_address[s] = sample_index / 16;
  endtask

  // --------------------------------------------------------------------------
  // SRAM accesses and pixels of the samples in flight
  // --------------------------------------------------------------------------

  // A sample accepted at edge t is written and its law word read at t + 2,
  // beam 0 reads at t + 3 and beam 1 at t + 4, and its pixels load the
  // output register at t + 16 and t + 17. test_mode holds every SRAM enable
  // off, and a macro that is not read keeps its last output word. A law
  // word that is not read sets its law end bit at t + 2, in test mode too.
  function automatic int stage_at(int edge_index, int age);
    int s = ((edge_index - age) % PIPE + PIPE) % PIPE;
    if (stage_valid[s] && stage_edge[s] == edge_index - age)
      return s;
    return -1;
  endfunction

  task automatic advance_stages(int edge_index);
    int s;

    // delay line writes and law reads
    s = stage_at(edge_index, 2);
    if (s >= 0) begin
      for (int c = 0; c < 16; c++) begin
        if (!test_mode) begin
          ring[c][stage_address[s]]       = stage_data[s][c];
          ring_known[c][stage_address[s]] = 1'b1;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (stage_law_end[s][b])
          raise_law_end(b, edge_index);
        if (stage_law_read[s][b]) begin
          bit sel = active_sel[b];
          if (!test_mode) begin
            law_output[b][sel]       = bank[b][sel][stage_law_address[s]];
            law_output_known[b][sel] = bank_known[b][sel][stage_law_address[s]];
          end
          if (!law_output_known[b][sel])
            unknown_reads++;
          law_word[b] = law_output[b][sel];
        end
      end
    end

    // tap reads, beam 0 then beam 1
    for (int b = 0; b < 2; b++) begin
      s = stage_at(edge_index, 3 + b);
      if (s >= 0) begin
        for (int c = 0; c < 16; c++) begin
          int value = 0;
          if (stage_start[s])
            for (int j = 0; j < TAPS; j++)
              window[b][c][j] = 0;
          if (stage_read[s][b][c]) begin
            if (!test_mode) begin
              last_read[c]       = ring[c][stage_read_address[s][b][c]];
              last_read_known[c] = ring_known[c][stage_read_address[s][b][c]];
            end
            if (!last_read_known[c])
              unknown_reads++;
            value = last_read[c];
          end
          if (stage_shift[s][b][c]) begin
            for (int j = TAPS - 1; j > 0; j--)
              window[b][c][j] = window[b][c][j - 1];
            window[b][c][0] = value;
          end
        end
      end
    end

    // interpolation, apodization, sums and pixel schedule
    s = stage_at(edge_index, 4);
    if (s >= 0) begin
      for (int b = 0; b < 2; b++) begin
        longint sum = 0;
        int     count = 0;
        int     slot = (stage_edge[s] + 16 + b) % 32;
        for (int c = 0; c < 16; c++) begin
          int accumulator = 0;
          int interpolated;
          int weighted;
          for (int j = 0; j < TAPS; j++)
            accumulator += coefficient(stage_phase[s][b][c], j) * window[b][c][j];
          interpolated = int'(saturate(longint'((accumulator + 64) >>> 7), 12));
          weighted = interpolated * int'(active.apod[c]);
          sum += weighted;
          if (weighted > 0)
            count++;
        end
        slot_valid[slot] = 1'b1;
        slot_beam[slot]  = b[0];
        slot_sum[slot]   = sum;
        slot_count[slot] = count;
      end
      stage_valid[s] = 1'b0;
    end
  endtask

  // The weight is looked up in the cycle before the product register loads,
  // one edge ahead of the pixel register, so it comes from the table that is
  // active before this edge's commit. For beam 1 of the last sample before
  // a commit that edge is the one before the earliest commit.
  task automatic weigh_pixel(int edge_index);
    int     slot = (edge_index + 1) % 32;
    longint product;
    if (slot_valid[slot]) begin
      product = slot_sum[slot] * longint'(active.coherence[slot_count[slot]]);
      slot_data[slot] = 16'(saturate((product + 32768) >>> 16, 16));
    end
  endtask

  // --------------------------------------------------------------------------
  // Clock edge
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_core();
      quiet_at[cycle % LOG_SIZE] = 1'b1;
      pix_valid <= 1'b0;
      pix_beam  <= 1'b0;
      pix_data  <= '0;
      law_ready <= 1'b0;
    end else begin
      int  edge_index;
      int  stamp;
      bit  quiet;
      bit  commit;
      bit  take;
      bit  swap [2];
      bit  process;
      bit  target_beam;
      bit  written;
      int  slot;

      edge_index = int'(cycle);
      stamp      = edge_index + 1;
      quiet      = edge_index - last_accept >= 17;
      commit     = busy && quiet;
      take       = adc_valid && (edge_index - last_accept != 1);
      slot       = edge_index % 32;
      in_reset = 1'b0;
      quiet_at[edge_index % LOG_SIZE] = quiet;

      advance_stages(edge_index);
      weigh_pixel(edge_index);

      // law loader decision, from the state before the edge
      target_beam = hold_first ? hold_beam : open_beam;
      process = hold_valid && !((hold_first || law_open) && shadow_full[target_beam]);
      for (int b = 0; b < 2; b++)
        swap[b] = commit && shadow_full[b];

      // commit
      if (commit) begin
        active = pending;
        busy = 1'b0;
        last_commit = stamp;
        for (int b = 0; b < 2; b++) begin
          if (swap[b]) begin
            active_sel[b]  = !active_sel[b];
            active_len[b]  = shadow_len[b];
            shadow_full[b] = 1'b0;
          end
        end
      end

      // law word processing
      if (process) begin
        written = 1'b0;
        last_law_activity = stamp;
        if (hold_first) begin
          if (law_open)
            raise(LAW_ERR, stamp);
          law_open  = 1'b1;
          open_beam = hold_beam;
          if (!test_mode) begin
            bank[open_beam][!active_sel[open_beam]][0] = hold_data;
            bank_known[open_beam][!active_sel[open_beam]][0] = 1'b1;
          end
          law_count = 1;
          written = 1'b1;
        end else if (law_open && law_count < 256) begin
          if (!test_mode) begin
            bank[open_beam][!active_sel[open_beam]][law_count] = hold_data;
            bank_known[open_beam][!active_sel[open_beam]][law_count] = 1'b1;
          end
          law_count++;
          written = 1'b1;
        end else begin
          law_open = 1'b0;
          raise(LAW_ERR, stamp);
        end
        if (written && hold_last) begin
          law_open = 1'b0;
          shadow_full[open_beam] = 1'b1;
          shadow_len[open_beam]  = law_count;
        end
        hold_valid = 1'b0;
      end else if (hold_valid) begin
        last_law_activity = stamp;
      end

      // samples
      if (adc_valid && !take)
        raise(VALID_ERR, stamp);
      if (take) begin
        take_sample(edge_index - last_accept >= 3, stamp);
        last_accept = edge_index;
      end

      // law transfer
      if (law_valid && law_ready) begin
        hold_valid = 1'b1;
        hold_data  = law_data;
        hold_beam  = law_beam;
        hold_first = law_first;
        hold_last  = law_last;
        last_law_activity = stamp;
      end
      law_ready <= !hold_valid;

      // pixel register
      pix_valid <= slot_valid[slot];
      pix_beam  <= slot_valid[slot] ? slot_beam[slot] : 1'b0;
      pix_data  <= slot_valid[slot] ? slot_data[slot] : 16'd0;
      slot_valid[slot] = 1'b0;

      note_status(stamp);
    end
  end

  // --------------------------------------------------------------------------
  // APB accesses, checked at completion
  // --------------------------------------------------------------------------

  // Edges that can end the access cycle of an access whose setup phase
  // started in model cycle start_cycle. The request rises at a pclk edge
  // after that, and two synchronizer stages pass before the copy, so the
  // earliest is the fourth clk edge after the start. The acknowledge loads
  // at the edge after, passes two pclk stages before apb_pready, and the
  // bench checks 20 ns after it sees apb_pready, so that edge lies at least
  // 50 ns before the check.
  function automatic void access_edges(int start_cycle, output int earliest, output int latest);
    earliest = start_cycle + 4 - ACCESS_MARGIN;
    latest   = int'(cycle) - 2 - $rtoi(50.0 / clk_ns) + ACCESS_MARGIN;
  endfunction

  // status in the cycle of one stamp, from the newest entry at or before it
  function automatic bit status_at(int stamp, output logic [31:0] value, output logic [31:0] unknown);
    int start = (log_count > LOG_SIZE) ? log_count - LOG_SIZE : 0;
    value   = '0;
    unknown = '1;
    for (int i = log_count - 1; i >= start; i--) begin
      int k = i % LOG_SIZE;
      if (log_cycle[k] <= stamp) begin
        value   = log_status[k];
        unknown = log_unknown[k];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Bits 9:8 as they stand in the access cycle and bits 5:4 as they stand
  // in the cycle after it, for one access cycle that the handshake allows.
  function automatic bit law_end_matches(logic [31:0] data, int start_cycle);
    int earliest;
    int latest;
    access_edges(start_cycle, earliest, latest);
    for (int e = earliest; e <= latest; e++) begin
      logic [31:0] during;
      logic [31:0] during_unknown;
      logic [31:0] after;
      logic [31:0] after_unknown;
      if (status_at(e, during, during_unknown) && status_at(e + 1, after, after_unknown)
          && data[9:8] == during[9:8] && ((data[5:4] ^ after[5:4]) & ~after_unknown[5:4]) == 2'b00)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit read_matches(int kind, int index, logic [31:0] data, int first, int start_cycle,
                                      bit allow_before_reset);
    case (kind)
      1: return data == ID_VALUE;
      2, 3: begin
        int start = (log_count > LOG_SIZE) ? log_count - LOG_SIZE : 0;
        // the law end bits have a stricter check of their own below
        logic [31:0] own = (kind == 2) ? 32'hFFFF_FFFF : ~32'h30;
        for (int i = log_count - 1; i >= start; i--) begin
          int          k = i % LOG_SIZE;
          logic [31:0] expected = (kind == 2) ? log_control[k] : log_status[k];
          logic [31:0] care = (kind == 2) ? 32'hFFFF_FFFF : ~log_unknown[k] & own;
          if ((data & care) == (expected & care))
            return kind == 2 || law_end_matches(data, start_cycle);
          if (log_cycle[k] <= first)
            return 1'b0;
        end
        return 1'b0;
      end
      4, 5, 6:
        return data == config_word(pending, kind, index)
               || (allow_before_reset && data == config_word(before_reset, kind, index));
      default:
        return data == 32'd0;
    endcase
  endfunction

  // A law end bit that is still unknown has had no event since the write
  // that left it so, because every event sets it.
  function automatic void learn_unknown(logic [31:0] data, int first);
    for (int i = 0; i < 4; i++) begin
      if (sticky_unknown[i] && last_event[i] < first) begin
        sticky[i] = data[i];
        sticky_unknown[i] = 1'b0;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (law_end_unknown[b]) begin
        law_end[b] = data[LAW_END0 + b];
        law_end_unknown[b] = 1'b0;
      end
    end
    note_status(int'(cycle));
  endfunction

  function automatic string apply_write(int kind, int index, logic [31:0] data, int start_cycle, int latency);
    int now = int'(cycle);
    case (kind)
      2: begin
        last_status_write = now;
        if (data[0]) begin
          bit quiet_seen = 1'b0;
          int first_quiet = now;
          for (int e = start_cycle; e < now; e++) begin
            if (quiet_at[e % LOG_SIZE] && !quiet_seen) begin
              quiet_seen = 1'b1;
              first_quiet = e;
            end
          end
          if (last_commit > start_cycle)
            return "bench discipline: commit requested while one took effect";
          if (quiet_seen && (last_accept >= first_quiet || last_law_activity > first_quiet))
            return "bench discipline: commit requested in idle with traffic inside the access";
          busy = 1'b1;
        end
      end
      3: begin
        int earliest;
        int latest;
        int clear_edge = start_cycle + latency;
        last_status_write = now;
        for (int i = 0; i < 4; i++) begin
          if (data[i]) begin
            if (last_event[i] >= start_cycle - STATUS_LAG) begin
              sticky_unknown[i] = 1'b1;
            end else begin
              sticky[i] = 1'b0;
              sticky_unknown[i] = 1'b0;
            end
          end
        end

        // A law end at the clearing edge or later leaves the bit set. Without
        // a measured access cycle, an event among the allowed clearing edges
        // leaves the bit unknown until the next read.
        access_edges(start_cycle, earliest, latest);
        if (latency >= 0 && (clear_edge < earliest || clear_edge > latest))
          return $sformatf("bench discipline: measured clearing edge %0d outside edges %0d to %0d",
                           clear_edge, earliest, latest);
        for (int b = 0; b < 2; b++) begin
          if (data[LAW_END0 + b]) begin
            if (latency >= 0) begin
              law_end[b] = law_end_edge[b] >= clear_edge;
              law_end_unknown[b] = 1'b0;
            end else if (law_end_edge[b] > latest) begin
              law_end_unknown[b] = 1'b0;
            end else if (law_end_edge[b] < earliest) begin
              law_end[b] = 1'b0;
              law_end_unknown[b] = 1'b0;
            end else begin
              law_end_unknown[b] = 1'b1;
            end
          end
        end
      end
      4, 5, 6:
        pending = config_write(pending, kind, index, data);
      default: ;
    endcase
    note_status(now);
    return "";
  endfunction

  // Checks one completed access and applies a write. The access started its
  // setup phase at start_time (model cycle start_cycle) and completes now.
  // Returns an empty string when the outcome is allowed.
  function automatic string apb_check(bit write, logic [11:0] addr, logic [31:0] wdata,
                                      realtime start_time, int start_cycle,
                                      bit error, logic [31:0] rdata);
    int      index;
    int      kind = decode(addr, index);
    realtime alive_ns = 3.0 * clk_ns + 3.0 * PCLK_NS;
    bit      fell = rst_fall_time >= start_time - 3.0 * PCLK_NS;
    bit      dead = !rst_n && !fell;
    bit      disturbed = fell || !rst_n || rst_rise_time >= start_time - alive_ns
                         || preset_rise_time >= start_time - 5.0 * PCLK_NS;
    int      first = int'(start_cycle) - STATUS_LAG;
    int      latency = status_write_latency;
    bit      refuse;
    bit      either;
    string   what;

    status_write_latency = -1;
    if (write)
      what = $sformatf("write 0x%03h", addr);
    else
      what = $sformatf("read 0x%03h", addr);
    if (last_status_write > first)
      first = last_status_write;

    // core held in reset for the whole access
    if (dead) begin
      if (!error || rdata !== 32'd0)
        return $sformatf("%s during rst_n: expected pslverr and prdata 0, got pslverr %0b prdata 0x%08h",
                         what, error, rdata);
      return "";
    end

    // After rst_n the pclk side sees the core alive only some cycles later,
    // and presetn clears the alive synchronizer too, so an error completion
    // is allowed in both windows.
    if (disturbed && error && rdata === 32'd0)
      return "";

    // reads
    if (!write) begin
      bit expect_error = (kind == 0);
      if (error != expect_error)
        return $sformatf("%s: expected pslverr %0b, got %0b", what, expect_error, error);
      if (!read_matches(kind, index, rdata, first, start_cycle, fell))
        return $sformatf("%s: prdata 0x%08h is not a value that the register held during the access", what, rdata);
      if (kind == 3)
        learn_unknown(rdata, first);
      return "";
    end

    // writes
    if (rdata !== 32'd0)
      return $sformatf("%s: prdata 0x%08h during a write", what, rdata);
    if (kind == 0 || kind == 1) begin
      if (!error)
        return $sformatf("%s: expected pslverr", what);
      return "";
    end
    refuse = (kind >= 4) && busy;
    either = (kind >= 4) && !busy && last_commit > start_cycle;
    if (either)
      refuse = error;
    if (error != refuse)
      return $sformatf("%s: expected pslverr %0b, got %0b (COMMIT_BUSY %0b)", what, refuse, error, busy);
    if (refuse)
      return "";

    // a write acknowledged before rst_n was cleared by it
    if (fell)
      return "";
    return apply_write(kind, index, wdata, start_cycle, latency);
  endfunction

  // A write abandoned by presetn may or may not have taken effect. The bench
  // reads the register back and the model takes the value that it shows.
  function automatic string settle_abandoned(logic [11:0] addr, logic [31:0] wdata, int start_cycle,
                                             logic [31:0] seen);
    int      index;
    int      kind = decode(addr, index);
    config_t written;
    if (kind < 4)
      return "bench discipline: only a configuration write may be abandoned";
    written = config_write(pending, kind, index, wdata);
    if (seen == config_word(pending, kind, index))
      return "";
    if (busy && last_commit < start_cycle)
      return $sformatf("abandoned write 0x%03h took effect while a commit waited: read 0x%08h", addr, seen);
    if (seen == config_word(written, kind, index)) begin
      pending = written;
      return "";
    end
    return $sformatf("abandoned write 0x%03h: read 0x%08h, neither 0x%08h nor 0x%08h", addr, seen,
                     config_word(pending, kind, index), config_word(written, kind, index));
  endfunction

  // A STATUS write abandoned by presetn leaves its bits unknown until a read.
  function automatic void abandon_status(logic [31:0] wdata);
    for (int i = 0; i < 4; i++)
      if (wdata[i])
        sticky_unknown[i] = 1'b1;
    for (int b = 0; b < 2; b++)
      if (wdata[LAW_END0 + b])
        law_end_unknown[b] = 1'b1;
    note_status(int'(cycle));
  endfunction

  // --------------------------------------------------------------------------
  // Views for the testbench
  // --------------------------------------------------------------------------

  function automatic bit law_waiting();
    return hold_valid;
  endfunction

  function automatic bit commit_waiting();
    return busy;
  endfunction

  function automatic int line_sample();
    return sample_index;
  endfunction

  function automatic logic [1:0] law_end_bits();
    return law_end;
  endfunction

  // The bench measures the access cycle at one phase of the two clocks and
  // passes it on for the next STATUS write at that phase.
  function automatic void expect_status_write_latency(int cycles);
    status_write_latency = cycles;
  endfunction

endmodule
