# Gwydir-EFEX scorer partition, from the requirements: ASAP7 at SS 0.63 V 100 C for setup,
# FF for hold, the kit's SS, TT and FF corners. Port budgets follow the top's floorplan.
kind = "block"
kit = "asap7"

# about 21,000 cells at 24 MAC lanes, twice that as the ceiling
cells = 42000

[limits]
# the partition's share of VDD_SC's 2.4% at the workload's power; the top's grid takes 2.0%
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 2.0
fakeram_32x46 = 0.5

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "iso"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# GOALS
# outline at RTL freeze, 54% utilization (90.880 x 96.120 um)
[[goal]]
figure = "die_area_um2"
max = 8736.0
