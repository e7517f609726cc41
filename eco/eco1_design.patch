--- a/design.json
+++ b/design.json
@@ -57,7 +57,9 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=formats", "+test=workload", "+test=vectors", "+test=random +seed=1",
                  "+test=resets", "+test=modes", "+test=registers", "+test=idle", "+test=brief",
-                 "+test=flush", "+test=pcie", "+test=single"]
+                 "+test=flush", "+test=pcie", "+test=single", "+test=pcie_reset",
+                 "+test=single +verilator+seed+4 +verilator+rand+reset+2",
+                 "+test=resets +verilator+seed+4 +verilator+rand+reset+2"]
   },
   "spec": "doc/specification.rst",
   "model": "model/mbx_model.py",
