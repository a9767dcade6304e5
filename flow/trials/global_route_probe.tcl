# GLOBAL ROUTE PROBE (not a stage of the flow)
# The top's first global route from its clock tree stage (5_cts.odb), with the route stage's
# layer adjustments and two extra iterations, as flow/scripts/route.tcl runs it, in one of three
# forms (PROBE_FORM):
# - flow: as the route stage;
# - partitions_blocked: every partition's M2 to M6 capacity taken away by region adjustments,
#   to see whether the global router's overflow over the partitions comes from capacity that
#   it thought it had there;
# - m8_signals: M8 open to signal wires as well. The requirements keep M8 and M9 for power, so
#   this form only measures how much east-west capacity the top lacks; no stage uses it.
# It writes the congestion report and the guides to OUT_DIR and ends there.
source [file dirname [info script]]/../scripts/common.tcl
source $flow_dir/scripts/backend.tcl
set form $::env(PROBE_FORM)
if {$form ni {flow partitions_blocked m8_signals}} {
  utl::error FLW 901 "unknown PROBE_FORM $form"
}
read_db $::env(CTS_ODB)
read_corners
read_built_constraints
set_platform_rc
set_dont_use $place_dont_use
if {$form eq "m8_signals"} {
  set signal_layers M2-M8
}
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "GLOBAL ROUTE PROBE form $form, signal layers $signal_layers"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "efex_scorer"} continue
  set box [$inst getBBox]
  set coords [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  puts "PARTITION [$inst getName] $coords"
  if {$form eq "partitions_blocked"} {
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $coords -layer $layer -adjustment 1.0
    }
  }
}
pin_access
global_route -congestion_iterations 2 -allow_congestion -verbose \
  -congestion_report_file $out_dir/congestion.rpt
write_guides $out_dir/probe.guide
puts "GLOBAL ROUTE PROBE DONE"
