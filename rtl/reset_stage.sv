// ==========================================================================
// reset_stage.sv : registered reset branch with test bypass
// ==========================================================================

module reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_sync,
  input  logic test_mode,
  output logic rst_n_branch
);

  logic stage;

  // Every branch is alike, so keep stops synthesis from merging the
  // branches into one register again.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // In test mode the reset pin drives the branch directly, as it does at
  // the synchronizer.
  assign rst_n_branch = test_mode ? rst_n : stage;

endmodule
