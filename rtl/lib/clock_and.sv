// ============================================================================
// clock_and.sv : clock release gate wrapper
// ============================================================================
module clock_and (
  input  logic a,
  input  logic b,
  output logic y
);

  AND2x2_ASAP7_75t_R u_and (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
