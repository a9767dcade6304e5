source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/backend.tcl

# FIFTH TOP ECO, WITH HELD WIRES: SCAN STAGES
# On the fourth round's database (10_eco) and its extraction, the chains that fail sign-off at
# their ports get a stage flop near the mean clock arrival (flow/scripts/eco_scan_stages.tcl):
# scan_out[39], 26.0 ps late at SS, and scan_in[0] to scan_in[7], whose first flops are port
# registers 64 to 67 ps after the mean (r36c). Every other repair of eco_top_repairs.tcl is off
# but the flavour swaps, which judge what the stages leave. The cut nets and the stages' nets
# alone are routed again, with every other wire held, as in 8_eco to 10_eco. The recipe sets
# SIGNOFF_MODE to func, ECO_STAGE and ECO_INPUT.
set eco_stage $::env(ECO_STAGE)
set eco_input $::env(ECO_INPUT)
set eco_setup_repair flavour
set eco_buffer_repairs 0
set eco_clock_moves 0
set eco_incremental_grt 0
set eco_port_budgets 1
set eco_edits_script $flow_dir/scripts/eco_scan_stages.tcl
# A stage is due where the port path's setup at sign-off's budget is under 5 ps, or where a
# register on it is clocked within 5 ps of the skew limit (5% of the period) off the mean at SS
# or FF. Its clock comes from a leaf within 40 um that keeps at most 16 clock pins: the tree's
# leaves were built for 12, and a BUFx8 leaf driver with four more flops stays well inside the
# clock slew limit.
# A first form took any leaf within the skew limit: scan_in[7]'s stage landed on a leaf 36.5 ps
# after the mean and its hold read -89.7 ps. A leaf must now lie within 20 ps of the mean, and
# a scan input's stage gets hold cells until its hold at FF keeps 15 ps as sign-off reads it:
# that first form's stages read -47.7 to -60.0 ps in the flow's timing without them.
set eco_stage_flop DFFHQNx2_ASAP7_75t_L
set eco_stage_hold_cell HB4xp67_ASAP7_75t_L
set eco_stage_setup_margin 5.0
set eco_stage_hold_margin 15.0
set eco_stage_skew_margin 5.0
set eco_stage_leaf_cost 20.0
set eco_stage_reach 40.0
set eco_stage_leaf_sinks 16
source $flow_dir/scripts/eco_top_repairs.tcl

source $flow_dir/scripts/eco_held_lists.tcl
