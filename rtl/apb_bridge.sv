// ==========================================================================
// apb_bridge.sv : APB slave and handshake into the core clock
// ==========================================================================

module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_copy,
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // ------------------------------------------------------------------------
  // pclk side
  // ------------------------------------------------------------------------

  logic        request;
  logic        acknowledge;
  logic        alive;
  logic        ack_seen;
  logic        core_alive;
  logic        access;
  logic        launch;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        held_write;
  logic [31:0] read_data;
  logic        read_error;

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  sync_2ff u_alive_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (alive),
    .q     (core_alive)
  );

  assign access = apb_psel & apb_penable & ~apb_pready;
  assign launch = access & core_alive & ~request & ~ack_seen;

  // access completion
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      if (!core_alive) begin
        request     <= 1'b0;
        apb_pready  <= access;
        apb_pslverr <= access;
      end else if (request && ack_seen) begin
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= read_error;
        apb_prdata  <= read_data;
      end else if (launch) begin
        request <= 1'b1;
      end
    end
  end

  // The held access has no reset, so that presetn alone never changes the
  // address or data that the clk side may be sampling.
  always_ff @(posedge pclk) begin
    if (launch) begin
      held_addr  <= apb_paddr;
      held_wdata <= apb_pwdata;
      held_write <= apb_pwrite;
    end
  end

  // ------------------------------------------------------------------------
  // clk side
  // ------------------------------------------------------------------------

  logic        request_seen;
  logic        taken;
  logic        performed;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The register file copies the held access into stations beside its
  // register groups one cycle before the access is performed, so the decode
  // and read mux start in the clk domain and only the copy crosses from
  // pclk.
  assign reg_copy   = request_seen & ~taken;
  assign reg_access = taken & ~performed;
  assign reg_write  = held_write;
  assign reg_addr   = held_addr;
  assign reg_wdata  = held_wdata;

  // acknowledge and alive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken       <= 1'b0;
      performed   <= 1'b0;
      acknowledge <= 1'b0;
      alive       <= 1'b0;
    end else begin
      taken       <= request_seen;
      performed   <= request_seen & taken;
      acknowledge <= request_seen & performed;
      alive       <= 1'b1;
    end
  end

  // Read data and error have no reset. An acknowledge that is already in
  // the pclk synchronizer when rst_n arrives still completes its access, and
  // it must return that access's own result.
  always_ff @(posedge clk) begin
    if (performed && !acknowledge) begin
      read_data  <= reg_rdata;
      read_error <= reg_error;
    end
  end

endmodule
