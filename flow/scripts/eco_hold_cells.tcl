# HOLD CELLS ON PARTITION PATHS OF A HELD-WIRE TOP ECO
# Sourced by eco_top_repairs.tcl for a stage that names this file in eco_edits_script (the sixth
# top ECO, eco_top_hold_cells.tcl).
#
# Flat timing of both netlists reads hold at the partitions' result registers 2.45 ps worse than
# the top alone with the partitions' timing views (r36: -1.45 ps at res_score0_q[1] against
# +1.0 ps at sign-off), and those paths' top cells are all RVT, the slowest flavour, so no
# flavour swap can slow them. Each path from a partition's output under the margin at FF in this
# session gets its first buffer on the top swapped for the hold cell of the same flavour and
# width (BUFx2 for HB2xp67: both 0.27 um wide in the kit's LEF), where its output keeps the guard
# of setup slack at SS. The swap keeps the cell's place; its two nets are routed again, since
# the pins' shapes differ.

proc hold_cell_for {master} {
  if {![regexp {^BUFx2_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    return ""
  }
  set hold [[ord::get_db] findMaster HB2xp67_ASAP7_75t_$flavour]
  if {$hold eq "NULL" || [$hold getWidth] != [$master getWidth] || [$hold getHeight] != [$master getHeight]} {
    return ""
  }
  return $hold
}

# Returns the number of cells swapped; margin and guard in ps. Each round reads every path first
# and judges and swaps after, since the timer's next search frees the path ends of the last
# (a first form that read setup slack inside the loop stopped on a segmentation fault).
proc hold_cell_swaps {margin guard {rounds 3} {paths 200}} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set chosen [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count $paths -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set end [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      set pins [lreverse [[$path_end path] pins]]
      # The data part of the path starts at a partition's output pin.
      set start ""
      foreach pin $pins {
        if {![sta::is_clock $pin]} {
          set start $pin
          break
        }
      }
      if {$start eq "" || [$start is_top_level_port]} {
        continue
      }
      set start_inst [sta::sta_to_db_inst [$start instance]]
      if {$start_inst eq "NULL" || ![[$start_inst getMaster] isBlock]} {
        continue
      }
      foreach pin $pins {
        if {[sta::is_clock $pin] || [get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set hold [hold_cell_for [$inst getMaster]]
        if {$hold eq ""} {
          continue
        }
        if {![dict exists $chosen [$inst getName]]} {
          dict set chosen [$inst getName] [list $inst $hold $end $slack [get_full_name $start] [get_full_name $pin]]
        }
        break
      }
    }
    set done 0
    dict for {name entry} $chosen {
      lassign $entry inst hold end slack start output
      set setup [get_property [get_pins $output] slack_max]
      if {$setup eq "INF" || $setup < $guard} {
        puts [format "%s: hold %.1f ps at FF, %s keeps %.1f ps of setup, left" $end $slack $name $setup]
        continue
      }
      set old [[$inst getMaster] getName]
      $inst swapMaster $hold
      puts [format "%s: hold %.1f ps at FF from %s; %s from %s to %s" $end $slack $start $name $old [$hold getName]]
      incr swapped
      incr done
    }
    sta::find_timing_cmd 1
    print_slacks "hold cell round $round"
    if {$done == 0} {
      break
    }
  }
  return $swapped
}

free_hold_cells
puts "[hold_cell_swaps $eco_hold_cell_margin $eco_hold_cell_guard] buffers swapped for hold cells"
set_dont_use $place_dont_use
