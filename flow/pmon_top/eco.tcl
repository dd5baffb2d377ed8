# Top ECO settings

# Parasitics
set eco_corners {SS FF}
set eco_spef_dir build/signoff/pmon_top/parasitics

# Repair
# Hold inside a slice read 4 to 6 ps worse in flat timing than alone, so the
# top keeps the same margin at the slice pins.
set eco_hold_margin 6
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_setup_margin 0
set eco_lock_unchanged 1
