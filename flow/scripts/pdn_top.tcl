# ROWS UNDER THE KEEP-OUTS
# The floorplan's placement keep-outs (floorplan_top.tcl) hold no cell. Every row that reaches
# into one goes, with the taps and end caps on it, before the grid follows the rows: the
# legalizer counted 1,692 such taps under a hard blockage as outside every row and failed its
# check, and 10 more on a row that only its top edge crossed.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set removed_rows 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] && [$rbox xMax] > [$box xMin] &&
        [$rbox yMin] < [$box yMax] && [$rbox yMax] > [$box yMin]} {
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
  set removed_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} &&
        ![string match TAPCELL* [$master getName]]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin] &&
        [$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
  utl::info FLW 44 [format "keep-out %.2f %.2f %.2f %.2f um: %d rows and %d taps removed" \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $removed_rows $removed_cells]
}

# SUPPLY NETS
# The top's cells and banks are on VDD_AO. Each partition's own VDD pin joins VDD_SC, and VSS
# is shared.
add_global_connection -net $power_net -inst_pattern {^(?!u_scorer[0-3]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net $switched_net -inst_pattern {^u_scorer[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $switched_net

# STANDARD CELL GRID
# M8 and M9 straps are spaced for the 50 um bump array. The M6 to M7 and M8 to M9 vias take a
# cut pitch of their own, since the default arrays break the deck's via spacing.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins \
  -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins \
  -nets [list $power_net $ground_net]
# M5 runs at half the M6 pitch, so that the 4 um of rows inside each bank pair always meet a
# VDD_AO and VSS pair. At 5.4 um some of them were left without one (PSM-0069).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300 \
  -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 \
  -nets [list $power_net $ground_net]
# M8 and M9 straps are at the deck's widest, 2 um, since each bump feeds about 50 um of grid
# around it. At 1.6 um VDD_SC dropped 2.13% and VSS 2.00% at the partitions (r16).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 12.5 -offset 3.0 \
  -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 12.5 -offset 3.0 \
  -nets [list $power_net $ground_net]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

# PARTITION GRIDS
# Over a partition only VDD_SC and VSS run on M7 to M9, and M7 meets the partition's M6 pins.
# Each VSS strap continues a VSS strap of the core grid across the partition edge, which joins
# the two grounds in metal. VDD_SC straps sit half a pitch away, clear of the VDD_AO straps that
# end at the same edge.
set core [$block getCoreArea]
set strap_plan {
  M7 x 10.8 2.0 0.544 1.088
  M8 y 12.5 3.0 2.0 3.2
  M9 x 12.5 3.0 2.0 3.2
}
foreach inst [instances_of efex_scorer] {
  set name [$inst getName]
  set box [$inst getBBox]
  define_pdn_grid -name grid_$name -voltage_domains CORE -macro -instances $name \
    -halo {0 0 0 0} -grid_over_boundary
  foreach {layer axis pitch offset width ground_shift} $strap_plan {
    if {$axis eq "x"} {
      set start [expr {[microns [$core xMin]] - [microns [$box xMin]]}]
    } else {
      set start [expr {[microns [$core yMin]] - [microns [$box yMin]]}]
    }
    set ground_offset [expr {fmod($start + $offset + $ground_shift + 100 * $pitch, $pitch)}]
    set power_offset [expr {fmod($ground_offset + $pitch / 2.0, $pitch)}]
    add_pdn_stripe -grid grid_$name -layer $layer -width $width -pitch $pitch \
      -offset $ground_offset -nets $ground_net
    add_pdn_stripe -grid grid_$name -layer $layer -width $width -pitch $pitch \
      -offset $power_offset -nets $switched_net
  }
  add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid grid_$name -layers {M7 M8}
  add_pdn_connect -grid grid_$name -layers {M8 M9} -cut_pitch 0.114
}

# pdngen stops both grids short of a partition edge. Each VSS strap of a partition grid is
# bridged to the core strap that it continues, and the four VDD_SC grids are joined across the
# channel between partitions (M8) and across the spine (M9), where no other strap shares their
# tracks.
proc join_straps {net_name layers max_gap} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set segments [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      if {[$layer getDirection] eq "VERTICAL"} {
        dict lappend segments [list $layer V [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      } else {
        dict lappend segments [list $layer H [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set bridge_wire [odb::dbSWire_create $net ROUTED]
  set bridges 0
  dict for {key spans} $segments {
    lassign $key layer direction low high
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set end [lindex $spans [expr {$i - 1}] 1]
      set start [lindex $spans $i 0]
      if {$start > $end && $start - $end <= $max_gap} {
        if {$direction eq "V"} {
          odb::dbSBox_create $bridge_wire $layer $low $end $high $start STRIPE
        } else {
          odb::dbSBox_create $bridge_wire $layer $end $low $start $high STRIPE
        }
        incr bridges
      }
    }
  }
  utl::info FLW 50 "$bridges $net_name straps bridged on $layers"
}

# A macro grid makes no block pins, so the switched supply gets its own on its top straps.
proc add_supply_pins {net_name layer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType POWER
  $bterm setIoType INOUT
  set pins 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  utl::info FLW 51 "$pins $net_name pins on $layer_name"
}
