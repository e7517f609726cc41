# ============================================================================
# darkhan_mbx_common.toml : top sign-off settings shared with its ECOs
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "drive"
sdc  = ["constraints/darkhan_mbx_drive.sdc"]

[[mode]]
name = "parked"
sdc  = ["constraints/darkhan_mbx_parked.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/darkhan_mbx_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "mbx_port"
lef   = "build/mbx_port/mbx_port.lef"
gds   = "build/mbx_port/final.gds"
lib   = { slow = "build/mbx_port/mbx_port_SS.lib", typical = "build/mbx_port/mbx_port_TT.lib", fast = "build/mbx_port/mbx_port_FF.lib" }
model = ["rtl/mbx_pkg.sv", "rtl/lib/clock_gate.sv", "rtl/lib/sync_bits.sv", "rtl/lib/reset_sync.sv",
         "rtl/lib/reset_release.sv",
         "rtl/rx_intake.sv", "rtl/rx_parser.sv", "rtl/id_filter.sv", "rtl/msg_packer.sv",
         "rtl/stage_fifo.sv", "rtl/port_out.sv", "rtl/mbx_port.sv"]

# ----------------------------------------------------------------------------
# Functional clocks in shift
# ----------------------------------------------------------------------------
# The functional clocks keep running in shift, on the roots' own
# synchronizers and the clock watch, with their drive-mode figures.
[[timing.clock]]
name           = ["core_pll*"]
modes          = ["shift"]
period_ns      = 1.1111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name           = ["core_aon*"]
modes          = ["shift"]
period_ns      = 4.4444
uncertainty_ns = [0.010, 0.133]

[[timing.clock]]
name           = ["pcie_clk*"]
modes          = ["shift"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = ["eth10g_clk*"]
modes          = ["shift"]
period_ns      = 3.2
uncertainty_ns = [0.010, 0.096]

[[timing.clock]]
name           = ["eth1g_clk*"]
modes          = ["shift"]
period_ns      = 8.0
uncertainty_ns = [0.010, 0.240]

# The roots' scan legs keep their own flops on scan_clk in every mode, so
# scan_clk also captures in drive and parked.
[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["drive", "parked"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Partition chains keep half of their clock's period inside the partition
# and 10% for the top's wire to it; top chains take half of the period.
[[timing.port]]
name       = ["scan_in_port*", "scan_out_port*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_in_top*", "scan_out_top*", "scan_en"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# In shift every interface runs on scan_clk with its functional budget.
[[timing.port]]
name       = ["rx*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name      = ["pcie_tx_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.78]
output_ns = [0.0, 1.78]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Entries with a destination come first, since the first entry that matches
# takes a crossing.
[[crossing]]
scheme = "other"
from   = ["port_clk_sel", "scan_mode", "u_clock_watch.g_watch[*].release_q", "u_port_root*.g_leg[*].enable_q"]
to     = ["rx*_tready", "u_port*.rx_tvalid"]
reason = "the port root's open leg masks the stream, so rx_tready is low and rx_tvalid held off while the root does not pass the selected clock's next edge; port_clk_sel changes only between frames, when the MAC holds rx_tvalid low, a release only while its leg's clock is stopped, scan_mode only in a mode change, and the leg that port_clk_sel does not select reaches the stream only through the select"

[[crossing]]
scheme = "other"
from   = ["u_clock_watch.g_watch[*].release_q"]
to     = ["u_core_root.u_leg_release_*.u_and", "u_pcie_root.u_leg_release_*.u_and",
          "u_port_root*.u_leg_release_*.u_and", "u_port_root*.g_alternate.u_leg_release_*.u_and"]
reason = "a leg release gates the leg's clock after its gate and changes only while that clock is stopped, as the clock watch declares it after 16 register-clock cycles without a toggle"

[[crossing]]
scheme = "other"
from   = ["u_core_domain_reset.reset_stage2", "core_rst_n", "port_rst_n_*"]
to     = ["u_port*.core_release", "u_port*.core_rst_n", "u_port*.port_rst_n"]
reason = "each partition synchronizes its core and port resets in every domain that they clear; those synchronizers are checked at the partition's own level"

[[crossing]]
scheme = "synchroniser"
from   = ["port_rst_n_*", "u_core_domain_reset.reset_stage2"]
to     = ["u_reg_block.u_state_sync.sync_stage1"]
reason = "the status register samples each port reset and the core domain's reset through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "aon_rst_n", "pcie_rst_n", "port_rst_n_*", "core_up", "u_core_reset.reset_stage2", "u_pcie_reset.reset_stage2"]
reason = "resets assert asynchronously and are released through a reset synchronizer in each domain that they clear"

[[crossing]]
scheme = "synchroniser"
from   = ["core_clk_sel", "port_clk_sel"]
reason = "clock selects change at any time and are synchronized in every leg that reads them and in the clock watch"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_watch.g_watch[*].divider", "u_clock_watch.g_watch[*].release_q", "u_core_root.g_leg[*].busy_q",
          "u_pcie_root.g_leg[0].busy_q", "u_port_root*.g_leg[*].busy_q", "u_pcie_fifo.cmd_wgray_q",
          "u_pcie_tx.cmd_done_gray", "u_pcie_tx.data_done_gray", "u_pcie_tx.pcie_flush_ack", "u_port*.rx_tready",
          "u_port*.wake", "u_reg_block.ack_toggle", "u_reg_block.req_toggle", "u_clock_watch.port_stopped",
          "u_aon_root.g_leg[0].busy_q", "u_aon_root.scan_busy_q", "u_core_root.scan_busy_q", "u_pcie_root.scan_busy_q",
          "u_port_root*.scan_busy_q"]
reason = "clock watch dividers, stopped-clock flags, leg enables and releases, Gray pointers of the PCIe FIFOs, handshake toggles, partition status and wake flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.cross_we", "u_reg_block.cross_wdata", "u_reg_block.cross_addr"]
reason = "register request, held on the register clock while the request toggle passes its synchronizer into the core clock"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.resp_rdata", "u_reg_block.resp_err"]
reason = "register response, held on the core clock while the acknowledge toggle passes its synchronizer into the register clock"

[[crossing]]
scheme = "qualified"
from   = ["u_pcie_fifo.cmd_kind_table", "u_pcie_fifo.cmd_addr_table", "u_pcie_fifo.cmd_len_table"]
reason = "command FIFO entries, read on the PCIe clock only after the write pointer that covers them has passed its synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in_top*", "scan_out_top*"]
stage  = "layout"
reason = "top flops are swapped to scan flops after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Inputs that no cell reads
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, so its two low bits are always 0 and are not decoded"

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

[[coverage.exclude]]
module = "chan_state"
text   = ["timeout <= (flush_timeout < 16'd4)"]
reason = "the register block already raises a flush timeout below 4 to 4, so chan_state never receives one"
