// ==========================================================================
// reg_file.sv : configuration, commit and status registers
// ==========================================================================

module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access,
  input  logic         write,
  input  logic [9:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,
  output logic         error,

  input  logic         sample_valid,
  input  logic         valid_error,
  input  logic         law_error,
  input  logic [7:0]   delay_sat,
  input  logic [1:0]   shadow_full,

  output logic         commit,
  output logic [255:0] coarse,
  output logic [127:0] apod,
  output logic [135:0] weights
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4246;

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  // configuration slots: COARSE 0 to 7, APOD 8 to 11, COHERENCE 12 to 16
  logic [16:0] slot_hit;
  logic        id_hit;
  logic        control_hit;
  logic        status_hit;
  logic        config_hit;
  logic        mapped;

  assign id_hit      = addr == 10'h000;
  assign control_hit = addr == 10'h001;
  assign status_hit  = addr == 10'h002;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      slot_hit[i] = addr == 10'h040 + 10'(i);
    end
    for (int i = 0; i < 4; i++) begin
      slot_hit[8 + i] = addr == 10'h080 + 10'(i);
    end
    for (int i = 0; i < 5; i++) begin
      slot_hit[12 + i] = addr == 10'h0c0 + 10'(i);
    end
  end

  assign config_hit = |slot_hit;
  assign mapped     = id_hit | control_hit | status_hit | config_hit;

  // ------------------------------------------------------------------------
  // Commit
  // ------------------------------------------------------------------------

  logic       commit_request;
  logic       commit_busy;
  logic [3:0] quiet;

  assign commit_request = access & write & control_hit & wdata[0];
  assign commit         = commit_busy & ~sample_valid & (&quiet);

  // The quiet count starts full because no sample is accepted during reset.
  // A request that arrives at the commit edge stays pending for a second commit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
      quiet       <= 4'hf;
    end else begin
      commit_busy <= commit_request | (commit_busy & ~commit);
      if (sample_valid) begin
        quiet <= 4'h0;
      end else if (!(&quiet)) begin
        quiet <= quiet + 4'h1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pending and active copies
  // ------------------------------------------------------------------------

  logic        config_write;
  logic [16:0] slot_write;
  logic [31:0] pending [16];
  logic [31:0] active [16];
  logic [7:0]  pending_last;
  logic [7:0]  active_last;

  assign config_write = access & write & ~commit_busy;
  assign slot_write   = slot_hit & {17{config_write}};

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic        pending_clk;
    logic        active_clk;
    logic [31:0] pending_value;
    logic [31:0] active_value;

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gclk        (pending_clk)
    );

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (commit),
      .test_enable (scan_en),
      .gclk        (active_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_value <= 32'd0;
      end else begin
        pending_value <= wdata;
      end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_value <= 32'd0;
      end else begin
        active_value <= pending_value;
      end
    end

    assign pending[i] = pending_value;
    assign active[i]  = active_value;
  end

  // COHERENCE[4], entry 16 only
  logic last_pending_clk;
  logic last_active_clk;

  clock_gate u_last_pending_gate (
    .clk         (clk),
    .enable      (slot_write[16]),
    .test_enable (scan_en),
    .gclk        (last_pending_clk)
  );

  clock_gate u_last_active_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gclk        (last_active_clk)
  );

  always_ff @(posedge last_pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_last <= 8'd0;
    end else begin
      pending_last <= wdata[7:0];
    end
  end

  always_ff @(posedge last_active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_last <= 8'd0;
    end else begin
      active_last <= pending_last;
    end
  end

  // per-partition configuration
  for (genvar k = 0; k < 4; k++) begin : g_part
    assign coarse[64*k +: 64] = {active[4 + k], active[k]};
    assign apod[32*k +: 32]   = active[8 + k];
  end

  assign weights = {active_last, active[15], active[14], active[13], active[12]};

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  logic [3:0] sticky;
  logic [3:0] events;
  logic [3:0] clear;

  assign events[0] = valid_error;
  assign events[1] = law_error;
  assign events[2] = delay_sat[0] | delay_sat[2] | delay_sat[4] | delay_sat[6];
  assign events[3] = delay_sat[1] | delay_sat[3] | delay_sat[5] | delay_sat[7];
  assign clear     = {4{access & write & status_hit}} & wdata[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 4'd0;
    end else begin
      sticky <= (sticky & ~clear) | events;
    end
  end

  // ------------------------------------------------------------------------
  // Read data and error
  // ------------------------------------------------------------------------

  // The read takes two cycles. In the access cycle each group register takes
  // the registers that lie beside it in the strip (the slots of one
  // partition, the coherence table, the control and status words), and in
  // the next cycle the groups are combined. A single read mux spanning the
  // whole strip missed the period by 1.5 ns at placement.
  logic [5:0][31:0] group_next;
  logic [5:0][31:0] group_value;
  logic             error_value;

  for (genvar k = 0; k < 4; k++) begin : g_group
    always_comb begin
      if (slot_hit[k]) begin
        group_next[k] = pending[k];
      end else if (slot_hit[4 + k]) begin
        group_next[k] = pending[4 + k];
      end else if (slot_hit[8 + k]) begin
        group_next[k] = pending[8 + k];
      end else begin
        group_next[k] = 32'd0;
      end
    end
  end

  always_comb begin
    group_next[4] = 32'd0;
    for (int i = 0; i < 4; i++) begin
      if (slot_hit[12 + i]) begin
        group_next[4] = pending[12 + i];
      end
    end
    if (slot_hit[16]) begin
      group_next[4] = {24'd0, pending_last};
    end
  end

  always_comb begin
    if (id_hit) begin
      group_next[5] = ID_VALUE;
    end else if (control_hit) begin
      group_next[5] = {31'd0, commit_busy};
    end else if (status_hit) begin
      group_next[5] = {22'd0, shadow_full, 4'd0, sticky};
    end else begin
      group_next[5] = 32'd0;
    end
  end

  // Result registers have no reset, like the read data they feed.
  always_ff @(posedge clk) begin
    if (access) begin
      for (int g = 0; g < 6; g++) begin
        group_value[g] <= {32{~write}} & group_next[g];
      end
      error_value <= ~mapped | (write & id_hit) | (write & config_hit & commit_busy);
    end
  end

  assign rdata = group_value[0] | group_value[1] | group_value[2] | group_value[3] | group_value[4] | group_value[5];
  assign error = error_value;

endmodule
