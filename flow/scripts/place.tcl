source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/scan.tcl

read_db $out_dir/3_pdn.odb
if {$level eq "efex_top"} {
  read_libraries $partition_lib
} else {
  read_libraries
}
read_constraints
set_platform_rc
set_dont_use $place_dont_use
set block [ord::get_db_block]

# SCAN REPLACEMENT
replace_scan_flops

# GLOBAL PLACEMENT
if {$timing_driven} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}

# SCAN STITCHING
set by_clock [dict create]
foreach inst [scan_flops] {
  dict lappend by_clock [flop_clock $inst] $inst
}
foreach clock [dict keys $by_clock] {
  if {$clock ni $scan_chain_clocks} {
    utl::error FLW 30 "flops on $clock have no chain"
  }
}
# Chains are numbered in the order of the level's clock list, which groups each clock's chains.
set chains {}
set clocks_done {}
foreach clock $scan_chain_clocks {
  if {$clock in $clocks_done} {
    continue
  }
  lappend clocks_done $clock
  set count [llength [lsearch -all -exact $scan_chain_clocks $clock]]
  lappend chains {*}[order_chains [dict get $by_clock $clock] $count [dbu 5.4]]
}
stitch_chains $chains 0
write_chain_report $chains $out_dir/4_place_chains.rpt
global_connect

# REPAIR
# repair_design strings high-fanout nets into buffer chains, which the setup repair then rebuilds.
estimate_parasitics -placement
repair_design
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}

write_db $out_dir/4_place_global.odb

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/4_place_hold.rpt

set cells 0
set cell_area 0.0
set macro_area 0.0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

set report [open $out_dir/4_place.rpt w]
puts $report [format "wns_ps %.1f" [expr {min($wns, 0.0)}]]
puts $report [format "worst_slack_ps %.1f" $wns]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $vt_counts {
  puts $report [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / $cells}]]
}
puts $report "scan_chains [llength $chains] longest [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]]"
close $report
puts [exec cat $out_dir/4_place.rpt]

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
write_verilog $out_dir/4_place.v

if {$setup_log ne "" && !([info exists ::env(STRICT_SDC)] && $::env(STRICT_SDC) eq "0")} {
  utl::error FLW 31 "check_setup reports problems:\n$setup_log"
}
