# SCAN REPLACEMENT
# Every DFFHQN flop takes its SDFH twin of the same size and threshold voltage. The reset
# synchronizers' DFFASRHQN flops have no twin and stay out of the chains.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 10 "[$inst getName] has no scan twin"
    }
    # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    incr count
  }
  utl::info FLW 11 "$count flops replaced by scan flops"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 12 "[$inst getName] has [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one clock are cut into vertical stripes of equal count, one a chain, and each
# stripe is walked in rows of alternating direction.
proc order_chains {flops chain_count row_pitch} {
  set located {}
  foreach inst $flops {
    lappend located [list $inst {*}[inst_center $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set rows [dict create]
    foreach item [lrange $located $first $last] {
      dict lappend rows [expr {-([lindex $item 2] / $row_pitch)}] $item
    }
    set chain {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set items [lsort -integer -index 1 [dict get $rows $row]]
      if {!$forward} {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend chain [lindex $item 0]
      }
      set forward [expr {!$forward}]
    }
    # A chain never ends on a synchronizer's first stage, since crossings checks its fanout.
    if {[string match *stage1_q* [[lindex $chain end] getName]] && [llength $chain] > 1} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 13 "no port $name"
  }
  return [$bterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The scan output's net keeps its port and gets a buffer from the chain's last flop. With a gate
# input, an AND gate on that input comes between them, so that the port stays known while the
# gate input is low.
proc drive_scan_out {net source gate} {
  set block [ord::get_db_block]
  if {$gate ne ""} {
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
    set and [odb::dbInst_create $block $master scan_out_gate_[$net getId]]
    set gated [odb::dbNet_create $block scan_out_gated_[$net getId]]
    [$and findITerm A] connect $source
    [$and findITerm B] connect [port_net $gate]
    [$and findITerm Y] connect $gated
    $and setLocation {*}[[[$source getFirstOutput] getInst] getLocation]
    $and setPlacementStatus PLACED
    set source $gated
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      [$driver findITerm A] connect $source
      return
    }
    $iterm disconnect
    if {[llength [$driver getITerms]] == [llength [lsearch -all -exact [lmap term [$driver getITerms] {$term getNet}] NULL]]} {
      odb::dbInst_destroy $driver
    }
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master scan_out_buffer_[$net getId]]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

# The scan enable reaches each run of consecutive flops of a chain through a buffer of its own,
# placed at the run's centre. repair_design would otherwise string the whole net into one chain
# of buffers.
proc scan_enable_buffer {enable flops} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set first [lindex $flops 0]
  set buffer [odb::dbInst_create $block $master scan_enable_buffer_[$first getId]]
  set net [odb::dbNet_create $block scan_enable_[$first getId]]
  [$buffer findITerm A] connect $enable
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst $flops {
    lassign [inst_center $inst] cx cy
    incr x $cx
    incr y $cy
    [$inst findITerm SE] connect $net
  }
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
}

proc stitch_chains {chains first_port {gate ""} {enable_group 24}} {
  set enable [port_net scan_en]
  set index $first_port
  foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    for {set first 0} {$first < [llength $chain]} {incr first $enable_group} {
      scan_enable_buffer $enable [lrange $chain $first [expr {$first + $enable_group - 1}]]
    }
    drive_scan_out [port_net "scan_out\[$index\]"] $previous $gate
    incr index
  }
}

proc write_chain_report {chains file_name} {
  set report [open $file_name w]
  set index 0
  foreach chain $chains {
    puts $report [format "chain %d clock %s length %d" $index [flop_clock [lindex $chain 0]] [llength $chain]]
    incr index
  }
  set index 0
  foreach chain $chains {
    foreach inst $chain {
      puts $report "$index [$inst getName]"
    }
    incr index
  }
  close $report
}

# CHAIN ORDER BY CLOCK LEAF
# After the tree, each chain is walked again so that the flops of one leaf net follow one
# another, in the order in which the placed chain first reached each leaf. A shift path between
# two leaves carries their skew, and such neighbours gave 659 hold misses at the top's second
# pass. Every chain keeps its members and its last flop, so scan_out and the chain report's
# lengths stay as they were.
proc read_chain_report {file_name} {
  set block [ord::get_db_block]
  set chains [dict create]
  set report [open $file_name]
  while {[gets $report line] >= 0} {
    if {[regexp {^chain } $line]} {
      continue
    }
    if {![regexp {^(\d+) (\S+)$} $line -> index name]} {
      utl::error FLW 14 "unreadable chain report line: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 15 "chain $index lists $name, which is not in the design"
    }
    dict lappend chains $index $inst
  }
  close $report
  return [lmap index [lsort -integer [dict keys $chains]] {dict get $chains $index}]
}

proc order_by_leaf {chains} {
  set ordered {}
  set moved 0
  foreach chain $chains {
    set leaves [dict create]
    foreach inst [lrange $chain 0 end-1] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set order [concat {*}[dict values $leaves] [list [lindex $chain end]]]
    set head [[[lindex $chain 0] findITerm SI] getNet]
    set previous $head
    foreach inst $order old $chain {
      if {$inst ne $old} {
        incr moved
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
    }
    lappend ordered $order
  }
  utl::info FLW 16 "$moved chain positions changed to group each clock leaf"
  return $ordered
}
