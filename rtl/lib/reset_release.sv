// ============================================================================
// reset_release.sv : reset synchronizer with a synchronous release input
// ============================================================================
module reset_release (
  input  logic clk,
  input  logic rst_n_in,
  input  logic release_in,
  output logic rst_n_out
);

  // Drive rst_n_in from reset ports through gates only, and bring every
  // condition held in flops in on release_in. A simulator applies an
  // asynchronous reset on its falling edge, which a flop that starts low
  // never gives.
  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= release_in;
      reset_stage2 <= reset_stage1;
    end
  end

  assign rst_n_out = reset_stage2;

endmodule
