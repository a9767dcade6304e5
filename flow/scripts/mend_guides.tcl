# GUIDES OVER THE PARTITIONS
# Writes the global router's guides to raw, has flow/scripts/mend_guides.py move or route again
# every net whose guides lie over a partition on a layer that the partition owns, writes the
# result to mended with its report, and has the detailed router read it. The routing stage and
# the top's ECO call it after their global routes.
proc mend_partition_guides {raw mended report} {
  global out_dir flow_dir black_boxes
  set block [ord::get_db_block]
  write_guides $raw
  set boxes {}
  set pin_file [file rootname $report]_partition_pins.txt
  set pins [open $pin_file w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $black_boxes} {
      set box [$inst getBBox]
      lappend boxes [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
      # The guides in the gcells of the partition's signal pins stay, since the pins lie there.
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          set pin [$iterm getBBox]
          puts $pins "[$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
        }
      }
    }
  }
  close $pins
  if {[llength $boxes] == 0} {
    utl::error FLW 43 "no partition instance to mend the guides over"
  }
  puts [exec python3 $flow_dir/scripts/mend_guides.py $raw $mended $report $pin_file {*}$boxes]
  read_guides $mended
}
