# ============================================================================
# mbx_port_drive.sdc : partition constraints, drive mode
# ============================================================================

set core_period 1111.1
set port_period 3200.0
source constraints/mbx_port_clocks.sdc

# Functional mode: scan is held off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/mbx_port_ports.sdc
source constraints/mbx_port_drivers.sdc
