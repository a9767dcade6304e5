# THE PARTITION'S CLOCK GATE TRIALS: SESSION AND SUMMARY (record r44)
# Sourced by clock_gate_leaves.tcl and clock_gate_rebalance.tcl. Reads the tree stage database
# TREE_ODB as the tree stage reads it (placement parasitics, the clock wire as M5), and gives
# the register clock-pin arrivals at SS and a summary line of them with the skew reports.
source [file dirname [info script]]/../scripts/common.tcl
source $flow_dir/scripts/backend.tcl
read_db $::env(TREE_ODB)
read_corners
set_platform_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use
read_built_constraints
estimate_parasitics -placement

# Register clock-pin arrivals at SS, by instance name; the SRAMs and the clock gates are left out
proc register_arrivals {} {
  set arr [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {^(fakeram|ICG)} $ref]} continue
    set a [get_property $pin arrival_max_rise]
    if {![string is double -strict $a]} continue
    dict set arr [[sta::sta_to_db_inst $cell] getName] $a
  }
  if {[dict size $arr] == 0} {
    utl::error FLW 912 "no register arrival"
  }
  return $arr
}
# Prints FLOPS (count, earliest, median, latest and mean arrival) and the setup and hold skew
# reports; returns the arrivals and their mean.
proc summary {tag} {
  set arr [register_arrivals]
  set values [lsort -real [dict values $arr]]
  set n [llength $values]
  set sum 0.0
  foreach v $values {set sum [expr {$sum + $v}]}
  puts [format "FLOPS %s %d min %.1f p50 %.1f max %.1f mean %.1f" $tag $n [lindex $values 0] \
    [lindex $values [expr {$n / 2}]] [lindex $values end] [expr {$sum / $n}]]
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  return [list $arr [expr {$sum / $n}]]
}
