set top_module efex_top

# SYNTHESIS
set rtl_dirs {rtl/lib rtl/scorer rtl/top}
set black_boxes {efex_scorer}
set flatten 1

# FLOORPLAN
# No gap between macros, or between a macro and the core edge, is wider than one channel.
# Logic strips line all four core edges. The partition level sets the partition's width, so the
# spine keeps a full channel at both ends and between pairs, and the rest, about 6 um, goes
# between the two banks of each pair, whose pins face away from it.
set bank_width 16.720
set bank_height 84.0
set pin_pitch 0.192
set channel 12.0
set core_width_sum {$channel + $partition_width + $channel + $partition_width + $channel}
set core_height_sum {$channel + $partition_height + $channel + $bank_height + $channel + $partition_height + $channel}
set pair_gap_sum {($core_width - 8 * $bank_width - 5 * $channel) / 4}
set core_margin 2.16
set repair_allowance 1.0
set macro_halo 1.0
set partition_halo 1.0
set top_routing_layer M7
set power_pin_layer M9

# POWER
set power_net VDD_AO
set switched_net VDD_SC
set ground_net VSS
set bump_pitch 50.0

# SCAN
# Chains 0 to 6 are on clk and chain 7 on fab_clk.
set scan_chains 8
set scan_chain_clocks {clk clk clk clk clk clk clk fab_clk}
set scan_max_length 600

# PLACEMENT
set place_density 0.70
set timing_driven 1
set repair_setup 1

# CLOCK TREE AND ROUTING
set hold_margin 10
set hold_buffer_percent 20
