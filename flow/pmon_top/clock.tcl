# Top clock plan

# Trees
# The core tree enters at the centre of the south edge and runs up the
# centre channel to the eight slices and the north region. The fabric tree
# stays in the north region.
set clock_ports {clk_core clk_fab}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 30

# Wires
set clock_wire_layer M5
set clock_min_layer M4
set clock_max_layer M7

# Slice latency
# The slices' timing views carry their own insertion delay. The top's tree
# is balanced to the routed views, never to views of an earlier stage,
# whose latency differs by about 40 ps.
set slice_view_stage routed

# Hold
set hold_margin 5
set hold_buffer BUFx2_ASAP7_75t_R
