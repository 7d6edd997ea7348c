# ----------------------------------------------------------------------------
# drivers.sdc  Input drivers of mekong_sf
# ----------------------------------------------------------------------------

# Kept apart from the budgets because the timing views are written without
# them, so that the driver's delay is not counted twice at the level above.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
