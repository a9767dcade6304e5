source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/backend.tcl

# SIXTH TOP ECO, WITH HELD WIRES: MARGINS FOR FLAT TIMING
# Flat timing of both netlists reads the paths out of the partitions worse than the top alone
# with the partitions' timing views: on r37's fifth ECO (11_eco) setup -0.39 ps at scan_out[38]
# (u_scorer3's chain 1) and hold -1.45 ps at res_score0_q[1], where sign-off at the top met
# both. On 11_eco and its extraction this stage gives a scan stage (eco_scan_stages.tcl) to each
# scan port whose setup at sign-off's budget is under 15 ps, and swaps the first top buffer of
# each path from a partition's output under 5 ps of hold at FF for the hold cell of its width
# (eco_hold_cells.tcl). Every other repair of eco_top_repairs.tcl is off but the flavour swaps,
# which judge what the edits leave. The changed nets alone are routed again, with every other
# wire held. The recipe sets SIGNOFF_MODE to func, ECO_STAGE and ECO_INPUT.
set eco_stage $::env(ECO_STAGE)
set eco_input $::env(ECO_INPUT)
set eco_setup_repair flavour
set eco_buffer_repairs 0
set eco_clock_moves 0
set eco_incremental_grt 0
set eco_port_budgets 1
set eco_edits_script $flow_dir/scripts/eco_flat_margins.tcl
# Scan stages as in 11_eco (eco_top_scan_stages.tcl), with 15 ps of setup margin.
set eco_stage_flop DFFHQNx2_ASAP7_75t_L
set eco_stage_hold_cell HB4xp67_ASAP7_75t_L
set eco_stage_setup_margin 15.0
set eco_stage_hold_margin 15.0
set eco_stage_skew_margin 5.0
set eco_stage_leaf_cost 20.0
set eco_stage_reach 40.0
set eco_stage_leaf_sinks 16
set eco_hold_cell_margin 5.0
set eco_hold_cell_guard 30.0
source $flow_dir/scripts/eco_top_repairs.tcl

source $flow_dir/scripts/eco_held_lists.tcl
