# Slice ECO settings

# Parasitics
# Each corner's sign-off SPEF is read for that corner alone, since one SPEF
# read for several corners left fast-corner hold 6 ps off. A sign-off run
# holds the parasitics of the layout it was given, so FLOW_ECO_SPEF_DIR is
# set only for a run on this same routed layout. Without it the ECO
# extracts its own, which has found the same repairs as sign-off parasitics.
set eco_corners {SS FF}
set eco_spef_dir [flow_env FLOW_ECO_SPEF_DIR ""]

# Nets held constant in every mode
# scan_en and scan_mode are fixed by case analysis in both modes, so no
# timer walks their buffer trees and repair leaves them alone, while their
# slew still counts against the libraries' limits.
set eco_constant_ports {scan_en scan_mode}

# Cells that an ECO may move
# Cells that the ECO does not touch stay LOCKED around detailed placement,
# so only new and resized cells move.
set eco_lock_unchanged 1

# Repair
# Hold inside the slice reads 4 to 6 ps worse in flat timing than alone.
set eco_hold_margin 6
