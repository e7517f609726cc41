// ============================================================================
// scan_shifter.sv : pseudo-random scan shift source and recorder
// ============================================================================
`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  int unsigned  cycles;
  int           record;
  string        record_path;
  logic [31:0]  lfsr [CHAINS];

  initial begin
    done    = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    if (!$value$plusargs("record=%s", record_path)) begin
      record_path = "scan_shift.rec";
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    end
    record = $fopen(record_path, "w");
    if (record == 0) begin
      $fatal(1, "cannot write %s", record_path);
    end
  end

  // Shift, one bit per chain a cycle
  // The new bit goes in on the falling edge, and the outputs read there
  // are the chains' state after the rising edge before it.
  int unsigned cycle = 0;

  always @(negedge clk) begin
    if (cycles != 0 && cycle < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04C1_1DB7 : 32'h0);
        scan_in[chain] = lfsr[chain][0];
      end
      $fwrite(record, "%b %b\n", scan_in, scan_out);
      cycle <= cycle + 1;
    end else if (!done && cycles != 0) begin
      $fclose(record);
      done <= 1'b1;
    end
  end

endmodule
