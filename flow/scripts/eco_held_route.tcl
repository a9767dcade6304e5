source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/backend.tcl

# ROUTE OF AN ECO'S CHANGED NETS, WITH EVERY OTHER WIRE HELD
# A scratch session: it reads the DEF that flow/scripts/held_wires.py wrote, in which every
# unchanged net is a special net whose shapes are its old wire, so that the global and detailed
# routers route only the changed nets around them. The routed database goes back to the ECO's
# patched database by held_wires.py splice. Reading that DEF is what the router was seen to
# take; special wiring made in the session's own database stopped it.
set eco_stage $::env(ECO_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $partition_lef]] {
  read_lef $lef
}
read_def $out_dir/${eco_stage}_held.def
set block [ord::get_db_block]
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr to_route
  }
}
puts "$to_route regular nets to route"

set markers 0
if {$to_route > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.2
  set grt_args {}
  if {[info exists grt_congestion_iterations]} {
    lappend grt_args -congestion_iterations $grt_congestion_iterations
  }
  if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
    lappend grt_args -allow_congestion
  }
  global_route {*}$grt_args -congestion_report_file $out_dir/${eco_stage}_congestion.rpt
  if {[info exists mend_guides] && $mend_guides} {
    source $flow_dir/scripts/mend_guides.tcl
    mend_partition_guides $out_dir/${eco_stage}_grt.guide $out_dir/${eco_stage}.guide $out_dir/${eco_stage}_mend.rpt
  }

  # The router stops after eco_held_droute_end_iter iterations (20 unless the level sets it), so
  # that markers it cannot mend among the held wires end in its report rather than running on.
  set droute_args [list -droute_end_iter [expr {[info exists eco_held_droute_end_iter] ? $eco_held_droute_end_iter : 20}]]
  route_thread_count
  detailed_route -output_drc $out_dir/${eco_stage}_drc.rpt -output_maze $out_dir/${eco_stage}_maze.log \
    -drc_report_iter_step 5 -verbose 1 {*}$droute_args
  set markers 0
  if {[file exists $out_dir/${eco_stage}_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $out_dir/${eco_stage}_drc.rpt]]
  }
  puts "detailed route of the changed nets leaves $markers markers"
} else {
  puts "no net to route"
}
set report [open $out_dir/${eco_stage}_route.rpt w]
puts $report "routed_nets $to_route"
puts $report "drc_markers $markers"
close $report
write_db $out_dir/${eco_stage}_routed_scratch.odb
