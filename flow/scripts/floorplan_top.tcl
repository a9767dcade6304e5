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

