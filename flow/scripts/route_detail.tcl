# DETAILED ROUTING
# Sourced at the end of route.tcl, or run alone to start again from the saved global route when
# only the detailed route changes.
if {![info exists grt_in_session]} {
  source [file dirname [info script]]/common.tcl
  source $flow_dir/scripts/backend.tcl
  read_db $out_dir/5_1_grt.odb
  read_guides $out_dir/5_route.guide
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# DETAILED ROUTE
# A level may bound the router's iterations (droute_end_iter), so that a run that does not
# converge ends with its markers reported rather than running on.
set droute_args {}
if {[info exists droute_end_iter]} {
  lappend droute_args -droute_end_iter $droute_end_iter
}
route_thread_count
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
