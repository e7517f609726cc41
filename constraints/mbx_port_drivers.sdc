# ============================================================================
# mbx_port_drivers.sdc : partition input drivers
# ============================================================================

# Left out of the partition's timing views, whose arcs would otherwise count
# this driver twice at the top.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
