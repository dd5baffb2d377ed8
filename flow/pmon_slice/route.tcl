# Slice routing settings

# Global routing
set route_adjustment 0.25

# Memory pins
# Left to itself the router climbs to M5 just inside a memory's pin edge
# and stretches the M4 pin inward to reach it, onto the memory's own supply
# strips. A strip of M5 blockage over each pin edge keeps those vias outside.
set macro_pin_blockage_layer M5
set macro_pin_blockage_width 0.3

# Repair after global routing
# Hold inside the slice reads 4 to 6 ps worse in flat timing than alone,
# and the routed slice read 3.3 ps worse than on global routes.
set route_setup_margin 5
set route_hold_margin 10

# Fill
# Each threshold voltage has its own implant, so each needs its own fillers.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
