set top_module efex_scorer

# SYNTHESIS
set rtl_dirs {rtl/lib rtl/scorer}
set black_boxes {}
set flatten 1

# FLOORPLAN
# The width lets two partitions and one channel span the top's spine, so it follows the bank
# size and the channel width of the top's settings.
set bank_width 16.720
set channel 12.0
set spine_width [expr {8 * $bank_width + 5 * $channel}]
set utilization 0.54
# Taps, repair buffers and resizing grew the scan netlist by about 5% at the first placement.
set repair_allowance 1.05
set die_width [expr {($spine_width - $channel) / 2.0}]
set core_margin 2.16
set macro_halo 2.0
set pin_edge top
set pin_pitch 0.288
set top_routing_layer M6
set power_pin_layer M6

# POWER
set power_net VDD
set ground_net VSS
# M5 runs at half the M6 pitch, so that the top rows beside the window buffers' halos meet a
# strap within 1.4 um. At 5.4 um these rows dropped 2.0 mV.
set core_strap_pitch 2.7
# Each window buffer draws about 5 mA over its M4 rails. A single M5 strap above one dropped
# 11 mV, so the buffers get a grid of their own with wide M5 straps at a fine pitch.
set window_ram fakeram_32x46
set window_strap_width 0.216
set window_strap_pitch 1.08

# SCAN
set scan_chains 4
set scan_chain_clocks {clk clk clk clk}
set scan_max_length 600

# PLACEMENT
set place_density 0.62
set timing_driven 0
set repair_setup 1

# CLOCK TREE AND ROUTING
# Extraction took about 8 ps of a 10 ps hold margin at the fast corner, and flat timing reads
# hold inside the partition 4 to 6 ps worse than the partition alone. At this margin nearly every
# scan link needs a hold buffer, which is more than the repair's default share of 20% of the cells.
set hold_margin 15
set hold_buffer_percent 40
