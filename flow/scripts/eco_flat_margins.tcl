# EDITS OF THE SIXTH TOP ECO (eco_top_flat_margins.tcl): scan stages where a scan port's setup at
# sign-off's budget is under the stage's setup margin, then hold cells on the partitions' paths.
source $flow_dir/scripts/eco_scan_stages.tcl
source $flow_dir/scripts/eco_hold_cells.tcl
