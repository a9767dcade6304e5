# MIDDLE TRAFFIC PROBE (not a stage of the flow)
# For each net in NETS (one name a line), the registers and ports at the start of the fan-in of
# its driver and at the end of the fan-out of its loads, on the top's tree stage (CTS_ODB).
# Writes one line a net to TRACE_OUT: the name, START, the start points, END, the end points.
source [file dirname [info script]]/../scripts/common.tcl
source $flow_dir/scripts/backend.tcl
read_db $::env(CTS_ODB)
read_corners
read_built_constraints
set file [open $::env(NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {[llength $names] == 0} {
  utl::error FLW 902 "no net named in $::env(NETS)"
}
set out [open $::env(TRACE_OUT) w]
set missing 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr missing
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net]
  }
  set starts {}
  if {$driver ne ""} {
    foreach point [get_fanin -to $driver -startpoints_only -flat] {
      lappend starts [get_full_name $point]
    }
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set ends {}
  if {$loads ne ""} {
    foreach point [get_fanout -from $loads -endpoints_only -flat] {
      lappend ends [get_full_name $point]
    }
  }
  puts $out "$name\tSTART\t$starts\tEND\t$ends"
}
close $out
if {$missing > 0} {
  utl::error FLW 903 "$missing nets of $::env(NETS) are not in the database"
}
puts "MIDDLE TRAFFIC DONE [llength $names] nets"
