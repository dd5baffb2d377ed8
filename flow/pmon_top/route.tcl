# Top routing settings

# Global routing
set route_adjustment 0.25

# Repair after global routing
set route_setup_margin 5
set route_hold_margin 2

# Fill
# Each threshold voltage has its own implant, so each needs its own fillers.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
