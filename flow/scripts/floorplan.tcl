source [file dirname [info script]]/common.tcl

if {$level eq "efex_top"} {
  read_platform $partition_lef
  read_liberty $partition_lib
  puts "partition views $partition_lef $partition_lib"
} else {
  read_platform
}
read_verilog $out_dir/1_synth.v
link_design $top_module
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# AREA
# Flops are counted as their scan twins, which replace them at placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_ASAP7_* [$master getName]]} {
      set master [$db findMaster [string map [list $plain $scan] [$master getName]]]
    }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area [expr {$cell_area * $repair_allowance}]
puts [format "standard cells %.1f um2 with scan and repair, macros %.1f um2" $cell_area $macro_area]

# OUTLINE
if {$level eq "efex_scorer"} {
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
} else {
  set partition [lindex [instances_of efex_scorer] 0]
  set partition_width [microns [[$partition getMaster] getWidth]]
  set partition_height [microns [[$partition getMaster] getHeight]]
  # Both sizes are rounded down to whole sites and rows, so that no gap grows past a channel.
  set core_width [expr {floor([expr $core_width_sum] / $site_width + 1e-6) * $site_width}]
  set core_height [expr {floor([expr $core_height_sum] / $row_height + 1e-6) * $row_height}]
  set pair_gap [expr $pair_gap_sum]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]

# Macro origins sit on the M4 track pitch in y, so that the SRAM pins meet their tracks.
proc place_at {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list [snap $x 0.054] [snap $y 0.048]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# PINS AND MACROS
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

if {$level eq "efex_scorer"} {
  # Pins on the north edge, centred
  set pin_span [expr {[llength $signal_ports] * $pin_pitch}]
  set pin_west [expr {($die_width - $pin_span) / 2.0}]
  set pin_east [expr {$pin_west + $pin_span}]
  set_io_pin_constraint -region top:$pin_west-$pin_east -pin_names [join $signal_ports " "]

  # Weight store in the south-east corner, its pins facing the MAC array
  foreach inst [instances_of fakeram7_64x256] {
    set width [microns [[$inst getMaster] getWidth]]
    place_at $inst [expr {$core_urx - $width}] $core_lly R0
  }

  # Window buffers beside the pins, pins facing the pin registers between them
  set buffers [instances_of fakeram_32x46]
  set width [microns [[[lindex $buffers 0] getMaster] getWidth]]
  set height [microns [[[lindex $buffers 0] getMaster] getHeight]]
  place_at [lindex $buffers 0] [expr {$pin_west - $width}] [expr {$core_ury - $height}] MY
  place_at [lindex $buffers 1] $pin_east [expr {$core_ury - $height}] R0
} else {
  source $flow_dir/scripts/floorplan_top.tcl
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_pitch

# TAPS AND KEEP-OUTS
# Rows are cut around every macro by the halo, which is the keep-out for standard cells.
set ::env(TAP_CELL_NAME) $tap_master
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "utilization %.2f%% expected after scan, taps and repair" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

check_macros

write_db $out_dir/2_floorplan.odb
