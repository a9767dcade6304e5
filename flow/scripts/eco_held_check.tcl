source [file dirname [info script]]/common.tcl

# RULE CHECK OF A HELD-WIRE ROUTE
# The held routes' router sees every unchanged net as special wiring, and does not check corner
# spacing against it: the second to fourth top ECOs left 35 corner-spacing markers on M2 and M3
# between their rerouted nets and held wires that sign-off's routing check found and their
# router had not reported (r36c). This session reads the spliced database, in which every wire
# is regular again, runs the router's rule check over a box round each rerouted net's pins (2 um
# larger on each side), and writes the markers that name a rerouted net, in the router's report
# format, to CHECK_REPORT, with their count as "check_markers N" in CHECK_REPORT.count. Markers
# between two held nets are the input stage's and are left out. ECO_STAGE names the stage;
# CHECK_ODB and CHECK_LIST give the database and the list of rerouted nets. On 10_eco, over the
# nets that the second to fourth ECOs routed, it found sign-off's 35 corner spacings and six
# markers more (r37).
set eco_stage $::env(ECO_STAGE)
set check_odb $::env(CHECK_ODB)
set check_list $::env(CHECK_LIST)
set check_report $::env(CHECK_REPORT)

read_db $check_odb
set block [ord::get_db_block]
set handle [open $check_list]
set rerouted [dict create]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    dict set rerouted $name 1
  }
}
close $handle

# One box for each rerouted net with pins, from its pins' boxes; overlapping boxes merge.
set grow [dbu 2.0]
set boxes {}
dict for {name _} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 61 "rerouted net $name is not in $check_odb"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    continue
  }
  lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]]
}
set merged 1
while {$merged} {
  set merged 0
  set out {}
  foreach box $boxes {
    set joined 0
    for {set i 0} {$i < [llength $out]} {incr i} {
      lassign [lindex $out $i] x0 y0 x1 y1
      lassign $box a0 b0 a1 b1
      if {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} {
        lset out $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend out $box
    }
  }
  set boxes $out
}
puts "[dict size $rerouted] rerouted nets, [llength $boxes] boxes to check"

set kept {}
set seen 0
set index 0
foreach box $boxes {
  set file $check_report.box$index
  file delete $file
  drt::check_drc -box $box -output_file $file -marker_name held_check_$index
  incr index
  if {![file exists $file]} {
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  # Each marker is a "violation type" line followed by its srcs and bbox lines.
  set marker {}
  foreach line [concat [split $text "\n"] [list "violation type: end"]] {
    if {[string match "violation type:*" [string trim $line]]} {
      if {[llength $marker] > 0} {
        incr seen
        set names {}
        foreach item [join [lmap entry $marker {string trim $entry}] " "] {
          if {[string match net:* $item]} {
            lappend names [string range $item 4 end]
          }
        }
        if {[llength [lmap name $names {expr {[dict exists $rerouted $name] ? $name : [continue]}}]] > 0} {
          lappend kept [join $marker "\n"]
        }
      }
      set marker [list $line]
    } elseif {[string trim $line] ne ""} {
      lappend marker $line
    }
  }
}
set handle [open $check_report w]
foreach marker $kept {
  puts $handle $marker
}
close $handle
set handle [open $check_report.count w]
puts $handle "check_markers [llength $kept]"
close $handle
puts "rule check: $seen markers in the boxes, [llength $kept] naming a rerouted net"
