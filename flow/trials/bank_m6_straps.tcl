# M6 STRAPS CUT OVER THE BANKS (for trials only, record r46)
# Cuts the power grid's M6 straps of the block away over each bank (fakeram_256x128) and removes
# the vias to M6 there, so that M6 over a bank carries signals alone. Over a bank the grid then
# reaches M7 from its M5 straps only in the channels beside it. Returns the number of straps cut
# and of vias removed; fails unless it finds the eight banks.
proc cut_bank_m6_straps {block} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $banks] != 8} {
    utl::error FLW 907 "[llength $banks] banks found, 8 expected"
  }
  set cut 0
  set vias 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set x0 [$sbox xMin]
        set y0 [$sbox yMin]
        set x1 [$sbox xMax]
        set y1 [$sbox yMax]
        set over {}
        foreach bank $banks {
          lassign $bank bx0 by0 bx1 by1
          if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            lappend over $bank
          }
        }
        if {[llength $over] == 0} continue
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "M6" || [[$via getTopLayer] getName] eq "M6"} {
            odb::dbSBox_destroy $sbox
            incr vias
          }
          continue
        }
        if {[$sbox getTechLayer] ne $m6} continue
        # A horizontal strap: keep its pieces between the banks.
        set pieces [list [list $x0 $x1]]
        foreach bank [lsort -integer -index 0 $over] {
          lassign $bank bx0 by0 bx1 by1
          set next {}
          foreach piece $pieces {
            lassign $piece a b
            if {$bx0 > $a} {lappend next [list $a [expr {min($b, $bx0)}]]}
            if {$bx1 < $b} {lappend next [list [expr {max($a, $bx1)}] $b]}
          }
          set pieces $next
        }
        set shape [$sbox getWireShapeType]
        foreach piece $pieces {
          lassign $piece a b
          if {$b > $a} {
            odb::dbSBox_create $swire $m6 $a $y0 $b $y1 $shape
          }
        }
        odb::dbSBox_destroy $sbox
        incr cut
      }
    }
  }
  return [list $cut $vias]
}
