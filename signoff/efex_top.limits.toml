# Gwydir-EFEX top level, from the requirements: ASAP7 at SS 0.63 V 100 C for setup,
# FF for hold, the kit's SS, TT and FF corners.
kind = "block"
kit = "asap7"

# about 66,000 cells of the top's own logic at the first synthesis of the full RTL,
# twice that as the ceiling; the first estimate of 15,000 left out the write queues,
# the middle-sum arrays, the gather's tower stores and the port registers
cells = 132000

[limits]
# 3% at 1.25 times the peak workload is 2.4% at the workload's power.
# VDD_AO feeds the top alone and may use all of it. VDD_SC and VSS add the
# partition's own 0.4%, so their drop at the partition pins must stay within 2.0%,
# VSS with the current of both domains, which the project's IR budget script checks.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "iso"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "iso"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# PORTS
# The halo link's flops in the neighbor sit across the die: 65% of the period each way.
[[timing.port]]
name = ["halo_in_*"]
modes = ["func", "iso"]
input_ns = [0.0, 0.612]

[[timing.port]]
name = ["halo_out_*"]
modes = ["func", "iso"]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["link_*"]
modes = ["func", "iso"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["tob_*"]
modes = ["func", "iso"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "iso"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# every other port, and every port in scan shift: half the period of its clock
[[timing.port]]
name = ["*"]
modes = ["func", "iso", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# GOALS
# the sustained workload's mean interval between scored seeds
[[goal]]
figure = "bench_seed_interval_cycles"
max = 9.0

# last window tower at an input port to its TOB at the output port, without contention
[[goal]]
figure = "bench_tob_latency_cycles"
max = 100

# outline at RTL freeze: four partitions at their 54% outline, eight banks, and
# channels and edge strips of 12 um (222.048 x 328.320 um)
[[goal]]
figure = "die_area_um2"
max = 72903.0
