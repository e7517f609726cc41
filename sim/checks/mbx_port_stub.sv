// ============================================================================
// mbx_port_stub.sv : empty partition for runs of the top alone
// ============================================================================
`timescale 1ns/1ps

module mbx_port (
  input  wire         port_clk,
  input  wire         core_clk,
  input  wire         port_rst_n,
  input  wire         core_rst_n,
  input  wire         core_release,
  input  wire [31:0]  rx_tdata,
  input  wire [3:0]   rx_tkeep,
  input  wire         rx_tvalid,
  input  wire         rx_tlast,
  input  wire         rx_tuser,
  output wire         rx_tready,
  output wire         beat_valid,
  output wire [127:0] beat_data,
  output wire [3:0]   beat_chan,
  output wire         beat_head,
  output wire [3:0]   beat_len,
  output wire         beat_end,
  output wire         beat_good,
  output wire         beat_abort,
  input  wire         beat_credit,
  input  wire         cfg_req,
  input  wire         cfg_we,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire         cfg_err,
  output wire [31:0]  cfg_rdata,
  output wire         wake,
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  assign rx_tready  = 1'b0;
  assign beat_valid = 1'b0;
  assign beat_data  = '0;
  assign beat_chan  = '0;
  assign beat_head  = 1'b0;
  assign beat_len   = '0;
  assign beat_end   = 1'b0;
  assign beat_good  = 1'b0;
  assign beat_abort = 1'b0;
  assign cfg_ack    = 1'b0;
  assign cfg_err    = 1'b0;
  assign cfg_rdata  = '0;
  assign wake       = 1'b0;
  assign scan_out   = '0;

endmodule
