# SPINE
# Bank pair k, k-th from the west, holds banks (k + 1) mod 4 and (k + 1) mod 4 + 4, the western
# one facing west and its partner mirrored to face east across the gap inside the pair.

set banks [dict create]
foreach inst [instances_of fakeram_256x128] {
  if {![regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 40 "cannot tell the bank of [$inst getName]"
  }
  dict set banks $index $inst
}
set spine_y [expr {$core_lly + $channel + $partition_height + $channel}]
# place_at rounds each bank down to a site. The gap inside a pair takes two sites more, so that
# the rounding never widens a channel, the strip at the east end included.
set x [expr {$core_llx + $channel}]
for {set k 0} {$k < 4} {incr k} {
  set west_bank [expr {($k + 1) % 4}]
  set west_inst [dict get $banks $west_bank]
  set east_inst [dict get $banks [expr {$west_bank + 4}]]
  place_at $west_inst $x $spine_y R0
  set x [expr {[microns [[$west_inst getBBox] xMax]] + $pair_gap + 2 * $site_width}]
  place_at $east_inst $x $spine_y MY
  set x [expr {[microns [[$east_inst getBBox] xMax]] + $channel}]
}

# PARTITIONS
# Two rows of two, pin edges toward the spine. The eastern pair is rounded east to a track, so
# that the strip east of it stays within a channel.
set lower_y [expr {$core_lly + $channel}]
set upper_y [expr {$spine_y + $bank_height + $channel}]
set west_x [expr {$core_llx + $channel}]
set east_x [expr {ceil(($core_urx - $channel - $partition_width) / 0.048 - 1e-6) * 0.048}]
foreach {name x y orientation} [list \
    u_scorer0 $west_x $lower_y R0 \
    u_scorer1 $east_x $lower_y R0 \
    u_scorer2 $west_x $upper_y MX \
    u_scorer3 $east_x $upper_y MX] {
  place_macro -macro_name $name -location [list $x [snap $y 0.048]] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# The link enters at the west end of the spine and the halo at the east end. Everything else
# leaves by the south strip.
set link_ports {}
set halo_ports {}
set south_ports {}
foreach name $signal_ports {
  if {[string match link_* $name]} {
    lappend link_ports $name
  } elseif {[string match halo_* $name]} {
    lappend halo_ports $name
  } else {
    lappend south_ports $name
  }
}
set spine_low [expr {$spine_y - $channel}]
set spine_high [expr {$spine_y + $bank_height + $channel}]
set_io_pin_constraint -region left:$spine_low-$spine_high -pin_names [join $link_ports " "]
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [join $halo_ports " "]
set_io_pin_constraint -region bottom:* -pin_names [join $south_ports " "]


# PLACEMENT KEEP-OUTS
# The upper partitions' pins face the spine, so nothing in the strips around them serves a pin.
# Logic that the placer spread there reached the spine and the other strips across a partition,
# where the top has no horizontal layer: of the 170 nets over a partition in r25, about 100 had a
# pin in the channel between the upper partitions, the strip east of them or the north strip.
# A level lists the strips it keeps free of cells (place_keepouts), and PLACE_KEEPOUTS sets them
# for a trial run. Each becomes a hard placement blockage, which the later legalizations keep.
if {[info exists ::env(PLACE_KEEPOUTS)]} {
  set place_keepouts $::env(PLACE_KEEPOUTS)
}
if {[info exists place_keepouts]} {
  set upper_top [expr {$upper_y + $partition_height}]
  set strips [dict create \
    upper_west   [list $core_llx $upper_y $west_x $upper_top] \
    upper_middle [list [expr {$west_x + $partition_width}] $upper_y $east_x $upper_top] \
    upper_east   [list [expr {$east_x + $partition_width}] $upper_y $core_urx $upper_top] \
    north        [list $core_llx $upper_top $core_urx $core_ury]]
  foreach name $place_keepouts {
    if {![dict exists $strips $name]} {
      utl::error FLW 41 "unknown keep-out strip $name"
    }
    lassign [dict get $strips $name] x0 y0 x1 y1
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    utl::info FLW 42 [format "keep-out %s: %.2f %.2f %.2f %.2f um" $name $x0 $y0 $x1 $y1]
  }
}
