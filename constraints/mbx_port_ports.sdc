# ============================================================================
# mbx_port_ports.sdc : partition port budgets and crossings
# ============================================================================

source /opt/signoff/sdc.tcl

set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so this file
# follows the clocks, the mode's case analysis and the loads.
set core_clock [at_mean_arrival core_clk]
set port_clock [at_mean_arrival port_clk]

# ----------------------------------------------------------------------------
# Port stream (port_clk)
# ----------------------------------------------------------------------------
# The top spends 45% of the port period outside its rx pins. Its own share
# is 5% more (160 ps in drive mode), for the short wire from its die-edge pin
# to the partition pin beside it and the port clock root's offset, so the
# partition sees 50% outside and keeps the other half.
set stream_budget [expr {0.50 * $port_period}]
set stream_inputs [get_ports {rx_tdata* rx_tkeep* rx_tvalid rx_tlast rx_tuser}]

set_input_delay  {*}$port_clock -max $stream_budget $stream_inputs
set_input_delay  {*}$port_clock -min 0              $stream_inputs
set_output_delay {*}$port_clock -max $stream_budget [get_ports rx_tready]
set_output_delay {*}$port_clock -min 0              [get_ports rx_tready]

# wake leaves a port-domain flop and is synchronized by the top on the core
# clock; it is timed here as a port-clock output.
set_output_delay {*}$port_clock -max $stream_budget [get_ports wake]
set_output_delay {*}$port_clock -min 0              [get_ports wake]

# ----------------------------------------------------------------------------
# Beat and configuration interfaces (core_clk)
# ----------------------------------------------------------------------------
# beat_* and cfg_* run register to register between port_out and the column
# buffers of the top. Of the core period (1111 ps in drive mode) the top
# keeps 60% (667 ps): about 60 ps of clock to output or 30 ps of setup at
# its register, 150 ps for up to 120 um of channel wire with two repeaters,
# 100 ps of skew allowed between partition and column registers and 33 ps
# of uncertainty, which leaves it some 300 ps of margin. The partition keeps
# 40% (444 ps) for its own clock to output, or for the logic behind the
# cfg_* and beat_credit pins.
set core_budget [expr {0.60 * $core_period}]
set core_inputs  [get_ports {beat_credit cfg_req cfg_we cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {beat_valid beat_data* beat_chan* beat_head beat_len*
                             beat_end beat_good beat_abort cfg_ack cfg_err cfg_rdata*}]

set_input_delay  {*}$core_clock -max $core_budget $core_inputs
set_input_delay  {*}$core_clock -min 0            $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0            $core_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 and 1 run in the port domain, chains 2 and 3 in the core domain.
# Scan pins take half of their domain's period. The mode files constrain
# scan_en and scan_mode.
set port_half [expr {0.50 * $port_period}]
set core_half [expr {0.50 * $core_period}]

set_input_delay  {*}$port_clock -max $port_half [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$port_clock -min 0          [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$port_clock -max $port_half [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$port_clock -min 0          [get_ports {scan_out[0] scan_out[1]}]
set_input_delay  {*}$core_clock -max $core_half [get_ports {scan_in[2] scan_in[3]}]
set_input_delay  {*}$core_clock -min 0          [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$core_clock -max $core_half [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -min 0          [get_ports {scan_out[2] scan_out[3]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# port_rst_n and core_rst_n assert asynchronously and are released through
# reset synchronizers in the partition, so they carry no input delay.
set reset_inputs [get_ports {port_rst_n core_rst_n core_release}]
set reset_bound  [expr {0.40 * $core_period}]

# Assertion reaches every reset synchronizer within the partition's core share.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
# Reset assertion is asynchronous, so it has no hold requirement.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between core_clk and port_clk
# ----------------------------------------------------------------------------
# The staging FIFO's Gray pointers and words, the configuration handshake and
# the reset acknowledge cross between the two clocks. Each path is held to
# the shorter period, so that pointer bits skew by less than one receiving
# cycle. In drive and parked the two ends are asynchronous and hold is not
# checked. In shift both pins carry scan_clk, so the mode file sets
# crossings_synchronous, and hold is checked against the top's skew.
set crossing_bound [expr {min($core_period, $port_period)}]
set crossings_synchronous [expr {[info exists crossings_synchronous] && $crossings_synchronous}]

# Staging FIFO pointers and words, port to core, within one core cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# Handshake toggles and the read pointer, core to port, within one cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]

if {!$crossings_synchronous} {
    # No hold relation exists between the asynchronous port and core clocks.
    set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
    # No hold relation exists between the asynchronous core and port clocks.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
}
