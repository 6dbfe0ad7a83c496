# Scan chains stitched by placement, sourced after global placement
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Clock port of a register, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$term eq "NULL"} {
      return ""
    }
    set net [$term getNet]
  }
  return ""
}

# Position along a Hilbert curve over the die, so that neighbours along the
# order are neighbours in the layout
proc hilbert_index {x y} {
  set side 1024
  set index 0
  for {set span [expr {$side / 2}]} {$span > 0} {set span [expr {$span / 2}]} {
    set right [expr {($x & $span) > 0}]
    set up [expr {($y & $span) > 0}]
    incr index [expr {$span * $span * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc curve_order {insts} {
  set die [[ord::get_db_block] getDieArea]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(1023.0 * ($x - [$die xMin]) / [$die dx])}]
    set row [expr {int(1023.0 * ($y - [$die yMin]) / [$die dy])}]
    lappend keyed [list [hilbert_index $column $row] $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Scan flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}
set core_flops [curve_order $core_flops]
set ring_flops [curve_order $ring_flops]

# Lengths: the flops are shared out evenly, and chain 7 takes every ring flop
# before its share of core flops
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set last [expr {$chain_count - 1}]
if {[llength $ring_flops] > [lindex $lengths $last]} {
  error "[llength $ring_flops] ring flops do not fit in one chain of [lindex $lengths $last]"
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set core_share [expr {$chain == $last ? [lindex $lengths $chain] - [llength $ring_flops] : [lindex $lengths $chain]}]
  set members [lrange $core_flops $start [expr {$start + $core_share - 1}]]
  incr start $core_share
  # A chain runs from the end nearer the west edge, where its ports are
  if {[lindex [[lindex $members end] getLocation] 0] < [lindex [[lindex $members 0] getLocation] 0]} {
    set members [lreverse $members]
  }
  lappend chains $members
}

# No chain ends on a synchroniser's first stage, whose output must feed its
# second stage alone
proc keep_off_end {members} {
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a scan chain holds only synchroniser first stages"
  }
  if {$index < $end} {
    set keep [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $keep
  }
  return $members
}

# Nets
proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Scan outputs are tied low in the RTL: the tie cell goes, and the port
# joins the last flop's output net.
# The port's old net is left with no load, so its drivers go with it: the
# synthesis port buffer and the tie behind it. A buffer kept on the old net
# would drive a net of the port's name, which the netlist writer joins to the
# port, and the port would have two drivers.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unloaded $old
  }
  $bterm connect $net
}

# Stitching
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [keep_off_end [lindex $chains $chain]]
  set net [port_net "scan_in\[$chain\]"]
  if {$chain == $last && [llength $ring_flops]} {
    # The ring flops end at the lockup latch, which no synchroniser's first
    # stage may feed either
    foreach inst [keep_off_end $ring_flops] {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    # The lockup latch holds the ring's bit through ring_clk high, so the
    # first core flop cannot take it early whatever the skew between trees.
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LOCKUP_LATCH)] scan_lockup_latch]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[[lindex $ring_flops end] findITerm CLK] getNet]
    lassign [[lindex $members 0] getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set net [output_net $latch Q]
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  drive_port "scan_out\[$chain\]" $net
  set length [expr {[llength $members] + ($chain == $last ? [llength $ring_flops] : 0)}]
  puts $report "chain $chain: $length flops, ends on [[lindex $members end] getName]"
}
close $report
puts [exec cat $report_dir/scan_chains.txt]
