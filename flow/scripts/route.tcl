source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/backend.tcl

read_db $out_dir/5_cts.odb
read_corners
read_built_constraints
set_platform_rc
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# GLOBAL ROUTE
# M2 and M3 carry the cells' pin access, so they keep more room than the platform's 0.25.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.2
# A level may cap the extra iterations (grt_congestion_iterations) and let global routing end
# with overflow left (grt_allow_congestion), which the congestion report then shows.
set grt_args [list -congestion_iterations [expr {[info exists grt_congestion_iterations] ? $grt_congestion_iterations : 30}]]
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  lappend grt_args -allow_congestion
}
pin_access
global_route {*}$grt_args -congestion_report_file $out_dir/5_route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
# A level with hold_buffer_percent 0 leaves hold to a later stage.
if {$hold_buffer_percent > 0} {
  free_hold_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
  set_dont_use $place_dont_use
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_route_congestion_timing.rpt
check_placement -verbose
global_connect

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing unless the LEF changes.
check_antennas -report_file $out_dir/5_route_grt_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
write_guides $out_dir/5_route.guide
write_db $out_dir/5_1_grt.odb

# DETAILED ROUTE
# A level may bound the router's iterations (droute_end_iter), so that a run that does not
# converge ends with its markers reported rather than running on.
set droute_args {}
if {[info exists droute_end_iter]} {
  lappend droute_args -droute_end_iter $droute_end_iter
}
detailed_route -output_drc $out_dir/5_route_drc.rpt -output_maze $out_dir/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1 {*}$droute_args
check_antennas -report_file $out_dir/5_route_antennas.rpt

set markers 0
if {[file exists $out_dir/5_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $out_dir/5_route_drc.rpt]]
}
set report [open $out_dir/5_route.rpt w]
puts $report "drc_markers $markers"
close $report
puts "detailed route leaves $markers markers"

write_db $out_dir/5_route.odb
