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
# - m6_full: M6 without the 20% of its capacity that the route stage holds back, since over the
#   banks it is the only east-west layer (r46);
# - banks_m6_free: the power grid's M6 straps cut away over the banks, with the vias to them, in
#   this session only, so that M6 over a bank carries signals alone (r46). Over a bank the grid
#   then reaches M7 from the M5 straps only in the channels beside it; its IR is not read here;
# - both_m6: the two forms above together (r46).
# It writes the congestion report and the guides to OUT_DIR and ends there.
source [file dirname [info script]]/../scripts/common.tcl
source $flow_dir/scripts/backend.tcl
set form $::env(PROBE_FORM)
if {$form ni {flow partitions_blocked m8_signals m6_full banks_m6_free both_m6}} {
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
if {$form in {m6_full both_m6}} {
  set_global_routing_layer_adjustment M6 0.0
}
if {$form in {banks_m6_free both_m6}} {
  source [file dirname [info script]]/bank_m6_straps.tcl
  lassign [cut_bank_m6_straps $block] cut vias
  puts "GLOBAL ROUTE PROBE $form: $cut M6 straps cut over the banks, $vias vias to M6 removed"
}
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
