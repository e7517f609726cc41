// ============================================================================
// stage_gray_fault.sv : bad read-side Gray step after a core reset
// ============================================================================
// Bound into the top testbench by the fault run only. The sign-off bench must
// not reach into the design, so this file is not one of its sources.
module stage_gray_fault;

  initial begin
    if ($test$plusargs("gray_fault")) begin
      wait (darkhan_mbx_tb.core_resets > 0);
      @(negedge darkhan_mbx_tb.dut.u_port0.u_fifo.rd_clear);

      // Gray code of 4: two bits away from a hold at 0 and three from a step to 1
      force darkhan_mbx_tb.dut.u_port0.u_fifo.rd_gray = 6'b000110;
      $display("NOTE %0.1f ns: read-side Gray pointer of port 0 forced to 000110", $realtime);
      @(posedge darkhan_mbx_tb.dut.u_port0.u_fifo.rd_clk);
      #0.1;
      release darkhan_mbx_tb.dut.u_port0.u_fifo.rd_gray;
      $display("NOTE %0.1f ns: read-side Gray pointer of port 0 released", $realtime);
    end
  end

endmodule

bind darkhan_mbx_tb stage_gray_fault u_gray_fault ();
