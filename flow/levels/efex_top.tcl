set top_module efex_top

# SYNTHESIS
set rtl_dirs {rtl/lib rtl/scorer rtl/top}
set black_boxes {efex_scorer}
set flatten 1

# FLOORPLAN
# Spine of four back-to-back bank pairs with a logic channel between pairs and at both ends.
set bank_width 16.720
set bank_height 84.0
set pin_pitch 0.192
set channel 12.0
set spine_width [expr {8 * $bank_width + 5 * $channel}]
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
# The channels hold the top's cells at about 85% of their free area.
set place_density 0.95
set timing_driven 0
# Setup repair waits for the top to come within reach of its clock.
set repair_setup 0
