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
# A level may route globally with the three-dimensional router (grt_cugr). The default
# router's layer assignment put the top's wires across the partitions on M2 to M5, where the
# partitions' obstructions leave no track, and none on M7, which is free there: 252 nets on
# the placed top of the second pass, and the detailed router then shorted them to the
# partitions on M3 to M6. The three-dimensional router put every such wire on M7.
if {[info exists grt_cugr] && $grt_cugr} {
  set grt_args [list -use_cugr]
} else {
  set grt_args [list -congestion_iterations [expr {[info exists grt_congestion_iterations] ? $grt_congestion_iterations : 30}] \
    -congestion_report_file $out_dir/5_route_congestion.rpt]
}
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  lappend grt_args -allow_congestion
}
pin_access
global_route {*}$grt_args -verbose

# REPAIR ON GLOBAL ROUTES
# A level may leave these repairs out (route_repair 0).
if {![info exists route_repair] || $route_repair} {
  estimate_parasitics -global_routing
  repair_design {*}[expr {[info exists repair_slew_margin] ? [list -slew_margin $repair_slew_margin] : {}}]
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
}

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing unless the LEF changes.
check_antennas -report_file $out_dir/5_route_grt_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
write_guides $out_dir/5_route.guide

# GUIDES OVER THE PARTITIONS
# A level with hardened partitions may have the guides that lie over them on layers that the
# partitions own moved onto the top routing layer or routed again around them (mend_guides,
# flow/scripts/mend_guides.tcl). The router's own guides stay in 5_route_grt.guide.
if {[info exists mend_guides] && $mend_guides} {
  source $flow_dir/scripts/mend_guides.tcl
  mend_partition_guides $out_dir/5_route_grt.guide $out_dir/5_route.guide $out_dir/5_route_mend.rpt
}
write_db $out_dir/5_1_grt.odb

# The detailed route follows in a script of its own, which can also start again from the saved
# global route (5_1_grt.odb and its guides).
set grt_in_session 1
source $flow_dir/scripts/route_detail.tcl
