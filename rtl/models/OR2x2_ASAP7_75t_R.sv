// ============================================================================
// OR2x2_ASAP7_75t_R.sv : behavioural model of an instantiated kit cell
// ============================================================================
// For the project's own simulator runs only. Sign-off brings its own cell models.
module OR2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule
