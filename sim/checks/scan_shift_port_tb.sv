// ============================================================================
// scan_shift_port_tb.sv : scan shift through the partition netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_port_tb;

  localparam real SCAN_PERIOD = 10.0;

  logic       scan_clk = 1'b0;
  logic       reset_n  = 1'b1;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       done;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Shift mode at the partition: both of its clocks are scan_clk
  mbx_port dut (
    .port_clk   (scan_clk),
    .core_clk   (scan_clk),
    .port_rst_n (reset_n),
    .core_rst_n (reset_n),
    .core_release(reset_n),
    .rx_tdata   (32'h0),
    .rx_tkeep   (4'h0),
    .rx_tvalid  (1'b0),
    .rx_tlast   (1'b0),
    .rx_tuser   (1'b0),
    .rx_tready  (),
    .beat_valid (),
    .beat_data  (),
    .beat_chan  (),
    .beat_head  (),
    .beat_len   (),
    .beat_end   (),
    .beat_good  (),
    .beat_abort (),
    .beat_credit(1'b0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'h0),
    .cfg_wdata  (32'h0),
    .cfg_ack    (),
    .cfg_err    (),
    .cfg_rdata  (),
    .wake       (),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shifter #(.CHAINS(4)) u_shifter (
    .clk     (scan_clk),
    .scan_in (scan_in),
    .scan_out(scan_out),
    .done    (done)
  );

  // Reset pulse
  // Each reset is driven high first and then low, so that the asynchronous
  // reset flops see a falling edge.
  initial begin
    #1   reset_n = 1'b0;
    #100 reset_n = 1'b1;
  end

  initial begin
    wait (done);
    $display("SCAN SHIFT DONE at %0t", $time);
    $finish;
  end

endmodule
