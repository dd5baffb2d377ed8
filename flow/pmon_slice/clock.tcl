# Slice clock plan

# Sinks
# About 12,000 scan flops hang on clk_core, most of them behind the 206 clock
# gates that the RTL instantiates, and the six memories take rclk and wclk
# straight from the port.
set clock_port clk_core
set clock_macro_pins {rclk wclk}

# Tree
# LVT buffers keep the insertion delay near 280 ps at SS, where the RVT tree
# of the platform reached about 480. Leaves drive at most 20 pins within
# 40 um, which keeps their slew near 40 ps at SS, under the kit's 60 ps clock
# limit at the typical corner.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40

# Targets at SS, on placement wires
# The mean flop latency sets what the top must balance, and the spread must
# stay well inside the 44 ps (5% of the period) in which sign-off wants the
# registers on port paths around the mean.
set clock_latency_target 300
set clock_spread_target 40

# Wires
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5
# at 19. Price the tree by its layer so that insertion delay is not overbuilt.
set clock_wire_layer M5
set clock_min_layer M4
set clock_max_layer M6

# Macro clock pins
# The tree builder would put the memories on a tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net before the tree is
# built, and each memory then gets a buffer of its own, fed from the net one
# level above the nearest ungated leaf and placed in front of its pin edge.
set clock_macro_buffer BUFx12_ASAP7_75t_L
set clock_macro_buffer_offset 2.0

# Repair
# Hold is repaired here only where it misses on placement wires, and again
# after global routing with the margin that flat timing needs. Margins
# beyond that padded thousands of ends that already met hold.
set clock_setup_margin 5
set clock_hold_margin 0

# Memory inputs
# The memories need about 50 ps of hold at every corner. Each data, address
# and enable input gets a buffer of its own before hold repair, so that the
# padding stays on that branch instead of the net it shares with logic. On
# the counter bank's add loop it had cost 164 ps at SS (run budget-1).
set memory_input_buffer BUFx2_ASAP7_75t_R

