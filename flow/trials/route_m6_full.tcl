# ROUTE STAGE WITH M6 AT FULL CAPACITY TRIAL (not a stage of the flow)
# The top's route stage (flow/scripts/route.tcl, unchanged) with the global router's M6
# adjustment set to M6_ADJUSTMENT (default 0.0) instead of the stage's 0.2, just before the
# stage's global route. Over the banks M6 is the only east-west layer and carries no pin, and
# the global route probe's m6_full form read the spine band's overflow at 269 against 6,122,
# and that of the channel mouth below the spine at 118 against 506 (r46). With CUT_BANK_M6=1
# the power grid's M6 straps over the banks are cut away first as well (flow/trials/
# bank_m6_straps.tcl; the probe's both_m6 form). The stage runs in OUT_DIR from the 5_cts.odb
# there, to its detailed route's iteration 3, as in the flow.
set m6_adjustment [expr {[info exists ::env(M6_ADJUSTMENT)] ? $::env(M6_ADJUSTMENT) : 0.0}]
set cut_bank_m6 [expr {[info exists ::env(CUT_BANK_M6)] && $::env(CUT_BANK_M6) eq "1"}]
source [file dirname [info script]]/bank_m6_straps.tcl
rename global_route global_route_of_the_stage
proc global_route {args} {
  if {$::cut_bank_m6} {
    lassign [cut_bank_m6_straps [ord::get_db_block]] cut vias
    puts "ROUTE TRIAL $cut M6 straps cut over the banks, $vias vias to M6 removed"
  }
  set_global_routing_layer_adjustment M6 $::m6_adjustment
  puts "ROUTE TRIAL M6 adjustment $::m6_adjustment"
  global_route_of_the_stage {*}$args
}
source [file dirname [info script]]/../scripts/route.tcl
