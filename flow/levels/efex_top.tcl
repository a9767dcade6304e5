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
# A bump's pad is taken as a 16 um square, which lands on the top-layer straps under it.
set bump_pad 16.0

# SCAN
# Chains 0 to 23 are on clk and chain 24 on fab_clk. With seven core chains each held about 2,307
# flops (r19); 24 hold about 675 each.
set scan_chains 25
set scan_chain_clocks [concat [lrepeat 24 clk] fab_clk]
set scan_max_length 700
# After the tree, each chain is ordered by clock leaf (cts.tcl).
set scan_order_by_leaf 1
# The top's chains end on flops without reset, so scan_out would be unknown in func and iso after
# reset. Each chain reaches its port through an AND gate on test_mode.
set scan_out_gate test_mode

# PLACEMENT
# The seed finder's window scan fetches three grid rows at once. Placed at a density of 0.70 with
# only the upper channel kept free, its logic, the sum registers and the halo transmitter's FIFO
# spread along the north strip, and the rest of the top was pushed out with them: 0.926 m of
# half-perimeter wirelength and 60,854 of global overflow on the placed database, against 0.691 m
# and 24,792 for release 1.0's finder placed the same way. With the north strip kept free as
# well, this netlist gave 26,441, and 18,400 at a density of 0.78 (0.689 m). A trial netlist
# whose fetch took the array first (equal registers, not kept) gave 30,620, 18,671, 20,313 and
# 16,610 at 0.65, 0.78, 0.84 and 0.90, with placement timing in func of -26.2, -20.1 and
# -18.4 ps at the upper three (r48). With the bank's read-ahead added (r49), the tree stage at 0.78
# could not legalize 828 of its 4,195 hold buffers (DPL-0036), nor at 0.76 those of its 5,924 (r50
# trial). At 0.70 the route left 15,011 markers, 13,704 of them at the mouth of the channel
# between the lower partitions (r50): the lower the density, the more logic the placer spread
# into the south strip (9,217 cells at 0.70, 7,397 at 0.78), whose nets reach the spine through
# that mouth. The placed database's global overflow in the 44 um box around the mouth was 6,650,
# 4,396, 3,673 and 3,032 at 0.70, 0.72, 0.74 and 0.76; 0.74 is the densest at which the tree
# stage placed all of its hold buffers (3,091, r50 trials).
# PLACE_DENSITY sets another for a trial run (flow/trials/placement_trial.sh).
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.74}]
# The channel between the upper partitions serves no pin, and the logic spread there crossed the
# partitions east to west to reach the spine and the side strips (about 80 of r25's 112 such
# nets). Placed and globally routed with the changed seed finder, the nets over the partitions
# were 178 (82 east to west) with no keep-out (r29), 124 (39) with that channel kept free (r30),
# and 235 (172) and 222 (195) with the north strip and the side strips kept free as well (r27,
# r28), which moved the logic to the lower strips (floorplan_top.tcl). The north strip alone is
# kept free as well since r48 (above).
set place_keepouts {upper_middle north}
# The AHB inputs met logic straight from their pins (32 ports, second pass, sign-off
# electrical), and so did the resets and the partitions' scan inputs at the third (r21): each
# takes a buffer.
set port_buffer_ports {ahb_* rst_n fab_rst_n scan_in*}
set timing_driven 1
# 192 pins were over the 0.32 ns slew limit at SS after extraction (r21): repair_design keeps a
# margin under it.
set repair_slew_margin 15
set repair_setup 1
# One tie cell drove 133 constant loads across the die, 2.36 ns of slew at SS (r16).
set tie_separation 1.0
# These ports' registers go onto their pins after global placement. The placer had left 20 of
# the halo output registers 10 to 110 um inside the east edge, 80 ps over the budget (r17).
# Three quarters of the formatter's queue cells lie in the south strip beside the TOB registers,
# so that the partitions' results and the engines' words run down the channel between the lower
# partitions, where 450 of r33's 1,073 router markers lay in the 20 um square at its mouth
# (100-120, 100-120 um). Two ways to move them were tried at placement (r34) and are not used:
# cells moved into a box at the foot of the spine after global placement left 1,594 slew misses
# for the repair and 208 of its buffers that the legalizer could not place (DPL-0036), and with
# the TOB registers left free the queues stayed in the south strip (295 of 320 um2, against 301)
# and the global route's overflow with them (25,298 against 25,204).
set pin_register_ports {link_* halo_in_* halo_out_* tob_*}

# CLOCK TREE AND ROUTING
# The tree stage repairs hold to 0 ps on placement parasitics, and the ECOs repair it again on
# extracted ones with their own margin. At 10 ps the repair inserted 6,044 buffers on the
# present RTL placed at 0.78 and the legalizer could not place them all (DPL-0036, r49).
set hold_margin 0
# With the tree of r15 the hold repair inserted 12,023 buffers, and with the delay cells freed
# 12,420, and legalization failed both times (DPL-0036 on 80 and 133 cells in the west strip,
# where the link registers needed about 90 ps each). With every port register on a branch at
# the mean less its lead (r17), 5% of the cells (4,356 buffers) did not cover the 4,843
# endpoints: the port registers still came 30 to 80 ps after the mean, and 5% OCV on 470 ps of
# insertion costs about 47 ps more at every input. The repair may take 15%.
set hold_buffer_percent 15
# The top's flops sit in 12 um strips and channels. Left to itself, the tree builder chose
# clusters of 10 sinks and 50 um, which in a strip are 50 um of leaf wire, and one leaf buffer
# took 121 ps at FF against about 40 for the rest (r09). Clusters of 20 um fit a strip.
set cts_args {-sink_clustering_size 12 -sink_clustering_max_diameter 20}
# The tree is built of SLVT buffers. With LVT ones its insertion was about 470 ps at SS, and 5%
# OCV on both sides of it cost every input port register about 47 ps of hold (r18).
set clock_buffer_vt SL
# Routing the top is most of its run: it takes eight threads, the partition four. Its detailed
# routes take fourteen of the machine's fifteen cores, since nothing else of size runs beside them:
# at eight, the route stage's four iterations took most of 6,410 s and the first ECO's sixteen
# about 14 minutes each (r51, r52).
set flow_threads 8
set route_threads 14
# Port registers hang on the tree this far ahead of the mean arrival (cts.tcl).
# Sign-off counts the scan chains' first and last flops as port registers too, and eight of them
# (u_ingest.sums) came 72 to 92 ps after the mean (r33f). Hung on branches of their own on r33's
# placement (r34), they took 5,938 hold buffers in the tree stage a lead ahead of the mean and
# 5,560 at the mean, against 4,795, and the global route read hold -54.6 and -124.6 ps at FF
# against -41.7: they stay on the tree, and the top's ECO moves those far off the mean.
set port_register_pattern {^(link_|halo_in_|halo_out_|tob_)}
set port_register_lead 30.0
# The banks' SRAMs are clocked this far ahead of the mean register arrival (cts.tcl).
set sram_clock_lead 60.0
# The router stops after its iteration of this number (counted from 0) and reports what is
# left. With 46,561 of global overflow, r16's iterations 0 and 1 took 61 minutes and left 26,174
# markers. The second pass ran iterations 0 to 3. Since the first ECO removes every signal wire
# and routes the whole top again from the guides, the route stage's wires serve only the finish
# stage's extraction and the ECO's repairs on it, and iteration 0 gives their lengths: r51's
# iterations 1 to 3 took its markers from 69,757 to 6,620, all of which the ECO's route then
# discarded. The route stage runs iteration 0 alone.
set droute_end_iter 0
# The repairs on global routes are left out in this pass: after repair_design the incremental
# global route of the congested top ran for more than ten minutes without an end in sight.
set route_repair 0
# Port registers share a clock buffer in runs of this many along an edge, and SRAM and port
# register branches are taken from tree nets whose driver lies within the reach (um).
set port_group_size 16
set branch_reach 25.0
# A branch that comes no nearer its target than this (ps) is sought over the whole tree.
set branch_tolerance 15.0
# Hold repair at the top may use the kit's delay cells: with buffers alone, the clock tree's
# repair inserted 12,023 of them and legalization failed on 80 (r15).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Global routing of the top had not removed its overflow after nine extra iterations of about
# 90 s each, and with ten it began them again after taking the non-default rule off a clock net.
# This pass ends global routing after two, with what is left in the congestion report, and
# leaves the rest to the detailed router.
set grt_congestion_iterations 2
set grt_allow_congestion 1
# The three-dimensional global router (grt_cugr, route.tcl) keeps every wire over a partition
# on M7, but it found no room in the channels and detoured: 1.44 m of wire against 1.11 m,
# setup -871 ps and hold -221 ps on the global routes (r20). The default router stays, with
# its wires over the partitions.
set grt_cugr 0
# The default router's layer assignment left 58 of r25's 170 nets over the partitions with only
# vertical guides there, on M3 and M5, and 49 of them ran from one side of a partition to the
# other. Such runs go to M7 over the partitions, with a stack at each edge, before the detailed
# route (route.tcl, mend_guides.py).
set mend_guides 1

# TOP ECO
# Hold, slew and setup repairs on the routed database (eco_top.tcl). Hold takes a 5 ps margin at
# FF and at most 5% new buffers. The router in a new session routes the whole top again (r33's
# ECO ended its iteration 0 with 33,623 violations, the routing stage with 46,931). The ECO's
# route stops after its iteration 7, so that the stage ends within about five hours on a machine
# of 15 cores at 2.0 GHz: there, at fourteen threads, its iterations 0 to 3 took 32, 38, 28 and
# 33 minutes (74,337, 18,963, 16,219 and 6,596 violations, r55), and sixteen iterations would have
# taken about eight hours with the repairs; a make that is stopped inside a stage begins that
# stage again. On r51's layout the count fell 3 to 8% an iteration after iteration 4 (5,519;
# 4,690 after iteration 7 and 4,130 after iteration 10, r52).
set eco_hold_margin 5
set eco_hold_buffer_percent 5
set eco_droute_end_iter 7
