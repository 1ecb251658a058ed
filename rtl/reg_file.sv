// ==========================================================================
// reg_file.sv : configuration, commit and status registers
// ==========================================================================

module reg_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         copy,
  input  logic         held_write,
  input  logic [9:0]   held_addr,
  input  logic [31:0]  held_wdata,
  input  logic         access,
  output logic [31:0]  rdata,
  output logic         error,

  input  logic         sample_valid,
  input  logic         valid_error,
  input  logic         law_error,
  input  logic [7:0]   delay_sat,
  input  logic [1:0]   shadow_full,
  input  logic [1:0]   law_end,

  output logic         commit,
  output logic [255:0] coarse,
  output logic [127:0] apod,
  output logic [135:0] weights
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4246;

  // ------------------------------------------------------------------------
  // Control station and decode
  // ------------------------------------------------------------------------

  // The control and status words have a station of their own, like each
  // group of configuration slots, and decode the whole map for the error.
  logic       write;
  logic [9:0] addr;
  logic [3:0] wdata;

  (* keep *)
  always_ff @(posedge clk) begin
    if (copy) begin
      write <= held_write;
      addr  <= held_addr;
      wdata <= held_wdata[3:0];
    end
  end

  // configuration slots: COARSE 0x040 to 0x047, APOD 0x080 to 0x083,
  // COHERENCE 0x0c0 to 0x0c4
  logic id_hit;
  logic control_hit;
  logic status_hit;
  logic config_hit;
  logic mapped;

  assign id_hit      = addr == 10'h000;
  assign control_hit = addr == 10'h001;
  assign status_hit  = addr == 10'h002;
  assign config_hit  = (addr >= 10'h040 && addr <= 10'h047) ||
                       (addr >= 10'h080 && addr <= 10'h083) ||
                       (addr >= 10'h0c0 && addr <= 10'h0c4);
  assign mapped      = id_hit | control_hit | status_hit | config_hit;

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
  // Configuration groups
  // ------------------------------------------------------------------------

  // One group beside each partition's configuration pins holds its COARSE
  // pair and its APOD word, and one beside the coherence weighting holds
  // the COHERENCE table.
  logic [4:0][31:0] group_value;
  logic [3:0][31:0] station_wdata;

  for (genvar k = 0; k < 4; k++) begin : g_part
    logic [95:0] active;

    reg_group #(
      .SLOTS     (3),
      .ADDRESSES ({10'h080 + 10'(k), 10'h044 + 10'(k), 10'h040 + 10'(k)})
    ) u_group (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .copy          (copy),
      .held_write    (held_write),
      .held_addr     (held_addr),
      .held_wdata    (held_wdata),
      .access        (access),
      .commit_busy   (commit_busy),
      .commit        (commit),
      .active        (active),
      .read_value    (group_value[k]),
      .station_wdata (station_wdata[k])
    );

    assign coarse[64*k +: 64] = active[63:0];
    assign apod[32*k +: 32]   = active[95:64];
  end

  logic [135:0] coherence_active;

  reg_group #(
    .SLOTS      (5),
    .ADDRESSES  ({10'h0c4, 10'h0c3, 10'h0c2, 10'h0c1, 10'h0c0}),
    .LAST_WIDTH (8)
  ) u_coherence_group (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .copy          (copy),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .access        (access),
    .commit_busy   (commit_busy),
    .commit        (commit),
    .active        (coherence_active),
    .read_value    (group_value[4]),
    .station_wdata ()
  );

  assign weights = coherence_active;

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

  // Law end bits
  // The control station holds write data bits 3:0 only, so the clear of
  // LAW_END0 and LAW_END1 takes bits 5:4 from the station of the group
  // beside partition 2, which copies every access in the same cycle.
  logic [1:0] law_end_sticky;
  logic [1:0] law_end_clear;

  assign law_end_clear = {2{access & write & status_hit}} & station_wdata[2][5:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      law_end_sticky <= 2'd0;
    end else begin
      law_end_sticky <= (law_end_sticky & ~law_end_clear) | law_end;
    end
  end

  // ------------------------------------------------------------------------
  // Read data and error
  // ------------------------------------------------------------------------

  // The read takes two cycles. In the access cycle each group registers
  // the value of its own slots, and in the next cycle the groups are
  // combined. A single read mux spanning the whole strip missed the period
  // by 1.5 ns at placement.
  logic [31:0] control_next;
  logic [31:0] control_value;
  logic        error_value;

  always_comb begin
    if (id_hit) begin
      control_next = ID_VALUE;
    end else if (control_hit) begin
      control_next = {31'd0, commit_busy};
    end else if (status_hit) begin
      control_next = {22'd0, shadow_full, 4'd0, sticky};
    end else begin
      control_next = 32'd0;
    end
  end

  // Result registers have no reset, like the read data they feed.
  always_ff @(posedge clk) begin
    if (access) begin
      control_value <= {32{~write}} & control_next;
      error_value    <= ~mapped | (write & id_hit) | (write & config_hit & commit_busy);
    end
  end

  logic [31:0] read_value;
  logic        status_read;

  assign read_value = group_value[0] | group_value[1] | group_value[2] | group_value[3] | group_value[4] | control_value;

  // The law end bits are not registered for the read. In the cycle after a
  // STATUS read every group's read value is 0 and the station still holds
  // the access, so its decode selects the sticky bits themselves. They are
  // one cycle newer than bits 3:0.
  assign status_read = status_hit & ~write;

  assign rdata[31:6] = read_value[31:6];
  assign rdata[5:4]  = status_read ? law_end_sticky : read_value[5:4];
  assign rdata[3:0]  = read_value[3:0];
  assign error       = error_value;

endmodule
