# ============================================================================
# mbx_port.toml : sign-off of the port partition
# ============================================================================

include = "signoff/mbx_port.limits.toml"
design  = "designs/mbx_port.json"

[files]
synth = "build/mbx_port/1_synth.v"
def   = "build/mbx_port/final.def"
gds   = "build/mbx_port/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "drive"
sdc  = ["constraints/mbx_port_drive.sdc"]

[[mode]]
name = "parked"
sdc  = ["constraints/mbx_port_parked.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mbx_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# The stream pins get 45% of the port period outside the top plus the top's
# own 5%. Beat and configuration pins leave the top 60% of the core period,
# and scan pins take half of their domain's period.
[[timing.port]]
name       = ["rx_t*", "wake"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["beat_*", "cfg_*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Crossings between core_clk and port_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["ack_toggle", "port_running", "u_fifo.rd_gray", "u_fifo.wr_gray", "u_out.port_release", "u_out.req_toggle"]
reason = "staging FIFO Gray pointers, configuration handshake toggles and the port release, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_release"]
reason = "the core domain's release from the top, taken on the first stage's data pin of the partition's core reset synchronizers, one on each clock"

[[crossing]]
scheme = "reset"
from   = ["port_rst_n", "core_rst_n"]
reason = "raw resets of the two domains, asserted asynchronously and released through a reset synchronizer in each domain that they clear"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry[*].lower_q", "u_fifo.g_entry[*].upper_q", "u_fifo.mark"]
reason = "staging FIFO words, read on the core clock only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["resp_rdata", "resp_err"]
reason = "configuration response, held in the port domain while the acknowledge toggle passes its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_out.hold_we", "u_out.hold_wdata", "u_out.hold_addr"]
reason = "configuration request, held in the core domain while the request toggle passes its synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Inputs that no cell reads
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["rx_tkeep[0]"]
reason = "tkeep is contiguous from bit 0, so every beat holds byte 0 and its byte count follows from bits 3 to 1"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition has no test mux or clock bypass; scan_mode is a port of the scan plan that the top also routes to its own roots"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "id_filter"
text   = ["default: begin"]
reason = "the partition raises cfg_write only for words 0 to 2 of an entry, so the staging case never sees word 3"

[[coverage.exclude]]
module = "mbx_port"
text   = ["default: begin"]
reason = "the configuration responder moves only between its three named states, so the fourth code of its two-bit state never occurs"
