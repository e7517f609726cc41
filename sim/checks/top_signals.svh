// ============================================================================
// top_signals.svh : every port of darkhan_mbx as a harness signal
// ============================================================================

// Clocks and selects
logic         core_pll     = 1'b0;
logic         core_aon     = 1'b0;
logic         pcie_clk     = 1'b0;
logic         scan_clk     = 1'b0;
logic         eth10g_clk_0 = 1'b0;
logic         eth10g_clk_1 = 1'b0;
logic         eth10g_clk_2 = 1'b0;
logic         eth10g_clk_3 = 1'b0;
logic         eth10g_clk_4 = 1'b0;
logic         eth10g_clk_5 = 1'b0;
logic         eth10g_clk_6 = 1'b0;
logic         eth10g_clk_7 = 1'b0;
logic         eth1g_clk_0  = 1'b0;
logic         eth1g_clk_1  = 1'b0;
logic         eth1g_clk_2  = 1'b0;
logic         eth1g_clk_3  = 1'b0;
logic         eth1g_clk_4  = 1'b0;
logic         eth1g_clk_5  = 1'b0;
logic         eth1g_clk_6  = 1'b0;
logic         eth1g_clk_7  = 1'b0;
logic         core_clk_sel = 1'b1;
logic [7:0]   port_clk_sel = 8'hFF;

// Resets
logic         core_rst_n   = 1'b1;
logic         aon_rst_n    = 1'b1;
logic         pcie_rst_n   = 1'b1;
logic         port_rst_n_0 = 1'b1;
logic         port_rst_n_1 = 1'b1;
logic         port_rst_n_2 = 1'b1;
logic         port_rst_n_3 = 1'b1;
logic         port_rst_n_4 = 1'b1;
logic         port_rst_n_5 = 1'b1;
logic         port_rst_n_6 = 1'b1;
logic         port_rst_n_7 = 1'b1;

// Port streams, idle
logic [31:0]  rx0_tdata  = '0, rx1_tdata  = '0, rx2_tdata  = '0, rx3_tdata  = '0;
logic [31:0]  rx4_tdata  = '0, rx5_tdata  = '0, rx6_tdata  = '0, rx7_tdata  = '0;
logic [3:0]   rx0_tkeep  = '0, rx1_tkeep  = '0, rx2_tkeep  = '0, rx3_tkeep  = '0;
logic [3:0]   rx4_tkeep  = '0, rx5_tkeep  = '0, rx6_tkeep  = '0, rx7_tkeep  = '0;
logic         rx0_tvalid = 1'b0, rx1_tvalid = 1'b0, rx2_tvalid = 1'b0, rx3_tvalid = 1'b0;
logic         rx4_tvalid = 1'b0, rx5_tvalid = 1'b0, rx6_tvalid = 1'b0, rx7_tvalid = 1'b0;
logic         rx0_tlast  = 1'b0, rx1_tlast  = 1'b0, rx2_tlast  = 1'b0, rx3_tlast  = 1'b0;
logic         rx4_tlast  = 1'b0, rx5_tlast  = 1'b0, rx6_tlast  = 1'b0, rx7_tlast  = 1'b0;
logic         rx0_tuser  = 1'b0, rx1_tuser  = 1'b0, rx2_tuser  = 1'b0, rx3_tuser  = 1'b0;
logic         rx4_tuser  = 1'b0, rx5_tuser  = 1'b0, rx6_tuser  = 1'b0, rx7_tuser  = 1'b0;
wire          rx0_tready, rx1_tready, rx2_tready, rx3_tready;
wire          rx4_tready, rx5_tready, rx6_tready, rx7_tready;

// PCIe stream
wire          pcie_tx_valid;
logic         pcie_tx_ready = 1'b1;
wire  [255:0] pcie_tx_data;
wire          pcie_tx_first;
wire          pcie_tx_last;
wire  [63:0]  pcie_tx_addr;
wire  [3:0]   pcie_tx_len;
wire  [1:0]   pcie_tx_kind;

// Register port
logic         reg_req   = 1'b0;
logic         reg_we    = 1'b0;
logic [15:0]  reg_addr  = '0;
logic [31:0]  reg_wdata = '0;
wire          reg_ack;
wire          reg_err;
wire  [31:0]  reg_rdata;

// Scan
logic         scan_mode    = 1'b0;
logic         scan_en      = 1'b0;
logic [31:0]  scan_in_port = '0;
wire  [31:0]  scan_out_port;
logic [7:0]   scan_in_top  = '0;
wire  [7:0]   scan_out_top;
