# ============================================================================
# mbx_port_views.sdc : partition constraints for its timing views
# ============================================================================

# Drive-mode clocks and budgets, without the input drivers, whose delay the
# view would otherwise carry into every arc.

set core_period 1111.1
set port_period 3200.0
source constraints/mbx_port_clocks.sdc
source constraints/mbx_port_ports.sdc

# The top derates the block's arcs with its own cells, so none are built in.
unset_timing_derate
