// ==========================================================================
// part_sum.sv : four-channel sum, alignment and partial-sum add
// ==========================================================================

module part_sum (
  input  logic             clk,
  input  logic [1:0]       pos,
  input  logic [3:0][19:0] weighted,
  input  logic [3:0]       positive,
  input  logic [23:0]      sum_w,
  input  logic [4:0]       cnt_w,
  output logic [23:0]      sum_e,
  output logic [4:0]       cnt_e
);

  // ------------------------------------------------------------------------
  // Four-channel sum and count
  // ------------------------------------------------------------------------

  logic [21:0] sum_own;
  logic [2:0]  count_own;

  always_ff @(posedge clk) begin
    sum_own   <= 22'(signed'(weighted[0])) + 22'(signed'(weighted[1]))
               + 22'(signed'(weighted[2])) + 22'(signed'(weighted[3]));
    count_own <= 3'(positive[0]) + 3'(positive[1]) + 3'(positive[2]) + 3'(positive[3]);
  end

  // ------------------------------------------------------------------------
  // Alignment by position
  // ------------------------------------------------------------------------

  logic [24:0] stage1;
  logic [24:0] stage2;
  logic [24:0] stage3;
  logic [24:0] aligned;

  // Instance k waits k cycles so that its sum meets the chain from the west.
  always_ff @(posedge clk) begin
    stage1 <= {count_own, sum_own};
    stage2 <= stage1;
    stage3 <= stage2;
  end

  always_comb begin
    case (pos)
      2'd0:    aligned = {count_own, sum_own};
      2'd1:    aligned = stage1;
      2'd2:    aligned = stage2;
      default: aligned = stage3;
    endcase
  end

  // ------------------------------------------------------------------------
  // Partial-sum chain
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    sum_e <= sum_w + 24'(signed'(aligned[21:0]));
    cnt_e <= cnt_w + 5'(aligned[24:22]);
  end

endmodule
