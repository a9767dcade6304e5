source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/backend.tcl

# TOP ECO ON THE ROUTED DATABASE
# The top's tree and its hold repair are judged on placement parasitics. On the routed top the
# clock wires and the detours around the partitions moved the arrivals, and the fourth pass
# (r25) ended with hold -60.5 ps at FF on 828 endpoints and 181 pins over the slew limit at SS.
# This stage repairs them on the extracted parasitics of 6_final: slew and capacitance by
# repair_design, hold by repair_timing with the kit's delay cells, each guarded against setup.
# Unchanged cells are locked while the new and resized ones are legalized, the global route runs
# incrementally, and the detailed route runs again from the guides with every signal wire
# removed. The recipe sets SIGNOFF_MODE to func.
set eco_stage 7_eco

set eco_input 6_final
source $flow_dir/scripts/eco_top_repairs.tcl

# Every signal wire is removed, and the detailed route runs from the guides. A new session's
# router routes the whole top again whatever wires it is given: with the wires of r33's 1,535
# changed nets removed it ended its iteration 0 with 33,623 violations, and the routing stage
# with 46,931. Kept wires only stopped it: twice on DRT-1231, at untouched flops beside new
# cells (bank[1].u_bank.wr_data[51] SI, u_ingest.g_bank[3].u_queue.entry_above[185] D), each
# retry beginning the whole route again.
set removed_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed_wires
  }
}
puts "$removed_wires signal wires removed"
puts "[dict size $changed_cells] cells changed, [dict size $changed_nets] nets to route again"
global_route -end_incremental {*}$eco_grt_args -congestion_report_file $out_dir/${eco_stage}_congestion.rpt
# The incremental global route puts the rerouted nets' guides over the partitions as the
# routing stage's did, and they are mended in the same way.
if {[info exists mend_guides] && $mend_guides} {
  source $flow_dir/scripts/mend_guides.tcl
  mend_partition_guides $out_dir/${eco_stage}_grt.guide $out_dir/${eco_stage}.guide $out_dir/${eco_stage}_mend.rpt
}
write_db $out_dir/${eco_stage}_grt.odb
set droute_args {}
if {[info exists eco_droute_end_iter]} {
  lappend droute_args -droute_end_iter $eco_droute_end_iter
}
route_thread_count
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/${eco_stage}_drc.rpt -output_maze $out_dir/${eco_stage}_maze.log \
    -drc_report_iter_step 5 -verbose 1 {*}$droute_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
    utl::error FLW 45 "detailed route failed: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 46 "detailed route failed on a pin of an unknown instance: $message"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "attempt $attempt: [$net getName] of $inst_name/$pin_name had no access point and is routed again"
}
set markers 0
if {[file exists $out_dir/${eco_stage}_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $out_dir/${eco_stage}_drc.rpt]]
}
puts "detailed route leaves $markers markers"

set changed_cell_count [dict size $changed_cells]
set rerouted_net_count [dict size $changed_nets]
source $flow_dir/scripts/eco_top_finish.tcl
