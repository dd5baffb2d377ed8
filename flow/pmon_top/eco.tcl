# Top ECO settings

# Parasitics
# FLOW_ECO_SPEF_DIR names the parasitics of a sign-off run on this same
# routed layout. Without it the ECO extracts its own.
set eco_corners {SS FF}
set eco_spef_dir [flow_env FLOW_ECO_SPEF_DIR ""]

# Nets held constant in every mode
# Case analysis hides the scan_en and scan_mode trees from every timer,
# while their slew still counts against the libraries' limits.
set eco_constant_ports {scan_en scan_mode}

# Cells that an ECO may move
set eco_lock_unchanged 1

# Repair
# Routing the repaired nets again cost about 3 ps of hold, and flat timing
# reads the top's own ends up to 1.4 ps worse than the top alone.
set eco_setup_margin 0
set eco_hold_margin 6
set eco_rounds 3
