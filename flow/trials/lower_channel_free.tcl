# LOWER CHANNEL KEEP-OUT TRIAL (not a stage of the flow)
# Reads the top's power grid stage (3_pdn.odb) and adds a hard placement blockage over the
# channel between the lower partitions, from their north edges to their south edges, so that
# placement puts none of the top's logic there (gather engine 0 among it, r42). Writes the result
# as 3_pdn.odb in OUT_DIR, where the placement and tree stages then run as they do in the flow.
# With KEEPOUT_SOUTH (um), the keep-out begins there instead of at the partitions' south edges,
# so that only the channel's north part, beside the mouth, is kept free.
source [file dirname [info script]]/../scripts/common.tcl
read_db $::env(PDN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "efex_scorer"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [expr {[$block getDieArea] ne "" ? [[$block getDieArea] yMax] / 2 : 0}]} continue
  lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $lower] != 2} {
  utl::error FLW 904 "[llength $lower] lower partitions found, 2 expected"
}
set lower [lsort -integer -index 0 $lower]
lassign [lindex $lower 0] w_x0 w_y0 w_x1 w_y1
lassign [lindex $lower 1] e_x0 e_y0 e_x1 e_y1
set south [expr {max($w_y0, $e_y0)}]
if {[info exists ::env(KEEPOUT_SOUTH)] && $::env(KEEPOUT_SOUTH) ne ""} {
  set south [expr {round($::env(KEEPOUT_SOUTH) * $dbu)}]
}
set north [expr {min($w_y1, $e_y1)}]
odb::dbBlockage_create $block $w_x1 $south $e_x0 $north
# The grid stage put tap and end cells in the channel's rows, which the placement check then
# finds inside the keep-out (DPL-0033 in the second form's first run). The rows there hold no
# logic now, so their physical cells, and those that reach into it, are removed (with only
# those wholly inside removed, four end cells at its north and south rows failed the check).
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP ENDCAP} && ![string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $e_x0 && [$box xMax] > $w_x1 && [$box yMin] < $north && [$box yMax] > $south} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 906 "$removed tap and end cells removed from the keep-out"
utl::info FLW 905 [format "keep-out lower_middle: %.3f %.3f %.3f %.3f um" [expr {$w_x1 / double($dbu)}] \
  [expr {$south / double($dbu)}] [expr {$e_x0 / double($dbu)}] [expr {min($w_y1, $e_y1) / double($dbu)}]]
write_db $out_dir/3_pdn.odb
