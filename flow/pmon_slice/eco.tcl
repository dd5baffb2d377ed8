# Slice ECO settings

# Parasitics
# Each round reads the sign-off parasitics of every corner on its own, since
# one SPEF read for several corners left fast-corner hold 6 ps off.
set eco_corners {SS FF}
set eco_spef_dir build/signoff/pmon_slice/parasitics

# Repair
set eco_hold_margin 5
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_setup_margin 0

# Cells that an ECO may move
# Cells that the ECO does not touch stay LOCKED around detailed placement,
# so only new and resized cells move.
set eco_lock_unchanged 1
