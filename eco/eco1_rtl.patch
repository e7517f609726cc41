--- a/rtl/darkhan_mbx.sv
+++ b/rtl/darkhan_mbx.sv
@@ -320,6 +320,7 @@
   logic [7:0][1:0]          cmd_kind_table;
   logic [3:0]               cmd_done_gray;
   logic                     pcie_flush_ack;
+  logic                     pcie_tx_offered;
 
   // branch gate enables
   logic [PORTS-1:0]         wake_seen;
@@ -1239,7 +1240,7 @@
     .data_raddr    (data_raddr),
     .data_rdata    (data_rdata),
     .data_done_gray(data_done_gray),
-    .pcie_tx_valid (pcie_tx_valid),
+    .pcie_tx_valid (pcie_tx_offered),
     .pcie_tx_ready (pcie_tx_ready),
     .pcie_tx_data  (pcie_tx_data),
     .pcie_tx_first (pcie_tx_first),
@@ -1250,4 +1251,9 @@
     .pcie_flush_ack(pcie_flush_ack)
   );
 
+  // The valid register clears only on a pcie_clk edge, and that clock can be
+  // stopped in reset. The synchronized reset asserts without a clock, so it
+  // holds the stream's valid low from the reset's first instant.
+  assign pcie_tx_valid = pcie_tx_offered && pcie_domain_rst_n;
+
 endmodule
