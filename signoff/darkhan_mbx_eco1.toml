# ============================================================================
# darkhan_mbx_eco1.toml : sign-off of ECO 1 on the released top
# ============================================================================

include = ["signoff/darkhan_mbx.limits.toml", "signoff/darkhan_mbx_bumps.toml", "signoff/darkhan_mbx_common.toml"]
design  = "build/eco1/design.json"

# as for the released top
patience = 4

[files]
synth = "build/darkhan_mbx_eco1/1_synth.v"
def   = "build/darkhan_mbx_eco1/final.def"
gds   = "build/darkhan_mbx_eco1/final.gds"

# ----------------------------------------------------------------------------
# Frozen against the released top
# ----------------------------------------------------------------------------
[frozen]
start  = "build/darkhan_mbx/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds one gate beside the routed top's cells and keeps every start cell, pin and clock tree cell where it is"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# One AND gate in front of the output buffer of pcie_tx_valid. Its nets are
# the gate's output, the valid net that loses the buffer and gains the gate,
# and the synchronized PCIe reset net that gains the gate, and the router
# may mend one neighbour of the long reset branch.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4
