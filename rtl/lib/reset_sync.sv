// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  assign rst_n_out = reset_stage2;

endmodule
