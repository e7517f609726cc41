# ============================================================================
# darkhan_mbx_drivers.sdc : top input drivers
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
