// ==========================================================================
// reg_group.sv : configuration slots with their own access station
// ==========================================================================

module reg_group #(
  parameter int                  SLOTS      = 3,
  parameter logic [SLOTS*10-1:0] ADDRESSES  = '0,
  parameter int                  LAST_WIDTH = 32
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               copy,
  input  logic                               held_write,
  input  logic [9:0]                         held_addr,
  input  logic [31:0]                        held_wdata,
  input  logic                               access,
  input  logic                               commit_busy,
  input  logic                               commit,

  output logic [(SLOTS-1)*32+LAST_WIDTH-1:0] active,
  output logic [31:0]                        read_value,
  output logic [31:0]                        station_wdata
);

  // ------------------------------------------------------------------------
  // Access station
  // ------------------------------------------------------------------------

  // Each group takes its own copy of the held access, in the same cycle as
  // every other group, so that the address decode and the write data start
  // beside the slots. Like the held registers, the copy has no reset. The
  // copies of all groups are alike, so keep stops synthesis from merging
  // them into one register that drives the whole strip again.
  logic        write;
  logic [9:0]  addr;
  logic [31:0] wdata;

  (* keep *)
  always_ff @(posedge clk) begin
    if (copy) begin
      write <= held_write;
      addr  <= held_addr;
      wdata <= held_wdata;
    end
  end

  assign station_wdata = wdata;

  // ------------------------------------------------------------------------
  // Pending and active copies
  // ------------------------------------------------------------------------

  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] slot_write;
  logic [31:0]      pending [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    localparam int WIDTH = (i == SLOTS - 1) ? LAST_WIDTH : 32;

    logic             pending_clk;
    logic             active_clk;
    logic [WIDTH-1:0] pending_value;
    logic [WIDTH-1:0] active_value;

    assign hit[i]        = addr == ADDRESSES[10*i +: 10];
    assign slot_write[i] = hit[i] & access & write & ~commit_busy;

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
        pending_value <= '0;
      end else begin
        pending_value <= wdata[WIDTH-1:0];
      end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_value <= '0;
      end else begin
        active_value <= pending_value;
      end
    end

    assign pending[i]            = 32'(pending_value);
    assign active[32*i +: WIDTH] = active_value;
  end

  // ------------------------------------------------------------------------
  // Read value
  // ------------------------------------------------------------------------

  logic [31:0] read_next;

  always_comb begin
    read_next = 32'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (hit[i]) begin
        read_next = pending[i];
      end
    end
  end

  // The read value has no reset, like the read data that it feeds.
  always_ff @(posedge clk) begin
    if (access) begin
      read_value <= {32{~write}} & read_next;
    end
  end

endmodule
