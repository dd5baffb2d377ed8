# Slice clock plan

# Tree
set clock_port clk_core
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 30
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40

# Wires
# The platform prices clock wires at 51 ohm/um, while the trunk runs on M5
# at 19. Price the tree by its layer so that insertion delay is not overbuilt.
set clock_wire_layer M5
set clock_min_layer M4
set clock_max_layer M6

# Macro clock pins
# The tree builder puts the memories on a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net before the tree is built
# and join the register tree after it.
set clock_macro_pins {rclk wclk}

# Hold
# A flop that drives a memory input misses its 50 ps hold by about 18 ps at
# the fast corner, so hold repair needs room for about five buffers an input.
set hold_margin 5
set hold_buffer BUFx2_ASAP7_75t_R
