# Clock gates and macro clock pins: taken off the register tree before it is
# built, then hung back on the tree where it arrives at the mean flop time at
# both corners

proc clock_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The tree builder's dummy loads drive nothing
proc is_dummy_load {inst} {
  return [expr {![[$inst getMaster] isBlock] && [output_net $inst] eq "NULL"}]
}

# Sinks below a net, through buffers, and through clock gates if asked
proc clock_sinks {net {through_gates 0}} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_dummy_load $inst]} {
        continue
      }
      if {[is_buffer $inst] || ($through_gates && [is_clock_gate $inst])} {
        lappend pending [output_net $inst]
      } else {
        lappend sinks [iterm_name $iterm]
      }
    }
  }
  return $sinks
}

# Groups: each clock gate, and each macro with its clock pins on a net of
# their own. A group has one root pin that the attachment drives.
proc detach_clock_groups {clock_name} {
  set block [ord::get_db_block]
  set clock_net [$block findNet $clock_name]
  set groups {}
  set macro_pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macro_pins $inst $iterm
    } elseif {[is_clock_gate $inst]} {
      set macros_only 1
      foreach sink [clock_sinks [output_net $inst]] {
        if {![[[[find_iterm $sink] getInst] getMaster] isBlock]} {
          set macros_only 0
        }
      }
      $iterm disconnect
      lappend groups [dict create kind [expr {$macros_only ? "macro gate" : "gate"}] \
        name [$inst getName] net [[output_net $inst] getName] root [iterm_name $iterm]]
    }
  }
  set index 0
  dict for {inst pins} $macro_pins {
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    lappend groups [dict create kind macro name [$inst getName] net [$net getName] root ""]
    incr index
  }
  return $groups
}

# Clock arrival at a pin at each corner in ps, midway between early and late,
# as the port budgets count it
proc clock_arrival {pin_name clock_name} {
  # Arrivals are searched only once slack is asked for
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found $clock_name]} {
    error "no $clock_name arrival at $pin_name"
  }
  return [dict map {corner seconds} [dict get $found $clock_name] {expr {$seconds * 1e12}}]
}

proc average_arrival {pin_names clock_name} {
  set sums {}
  foreach pin $pin_names {
    dict for {corner value} [clock_arrival $pin $clock_name] {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $value}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pin_names]}}]
}

proc group_sinks {group} {
  return [clock_sinks [output_net [[find_iterm [dict get $group root]] getInst]]]
}

# Drivers beside the macro pins
# A macro clock pin loads 25 fF, so each macro gets a buffer of its own, and
# a gate that clocks three macros drives them through one. Clock gates take
# the flavour of the tree's buffers, which is faster than the wrapper's.
proc prepare_groups {groups buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set flavour [regsub {^.*(_ASAP7_75t_.*)$} $buffer_cell {\1}]
  foreach group $groups {
    if {[dict get $group kind] ne "macro"} {
      set gate [[find_iterm [dict get $group root]] getInst]
      $gate swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_.*$} [[$gate getMaster] getName] $flavour]]
    }
  }

  # The resizer's buffers go in before any other edit, since it works only
  # on parasitics that follow the database
  estimate_parasitics -placement
  set prepared {}
  set created {}
  set index 0
  foreach group $groups {
    set kind [dict get $group kind]
    if {$kind eq "gate"} {
      lappend prepared $group
      continue
    }
    set net [$block findNet [dict get $group net]]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [clock_pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name "macro_clock_buffer_$index"
    if {$kind eq "macro"} {
      lappend created $name $x $y $net
      dict set group root "$name/A"
    } else {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name "${name}_clock"
    }
    lappend prepared $group
    incr index
  }
  foreach {name x y net} $created {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
  }
  return $prepared
}

proc connect_root {group net} {
  set iterm [find_iterm [dict get $group root]]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Pins a group may hang from: buffer inputs and register clock pins on the
# clock's buffered nets, except the held ones. Gated nets are never used,
# since their enables belong to other registers.
proc tree_pins {clock_name roots held_nets} {
  set pending [list [[ord::get_db_block] findNet $clock_name]]
  set pins {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set held 0
    foreach pattern $held_nets {
      if {[string match $pattern [$net getName]]} {
        set held 1
      }
    }
    foreach iterm [$net getITerms] {
      set name [iterm_name $iterm]
      if {[$iterm isOutputSignal] || $name in $roots} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_clock_gate $inst] || [is_dummy_load $inst]} {
        continue
      }
      if {!$held} {
        lappend pins $iterm
      }
      if {[is_buffer $inst]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $pins
}

# Each group's own delay, from its root to its sinks, and its root's place
proc measure_groups {groups clock_name} {
  estimate_parasitics -placement
  set measured {}
  foreach group $groups {
    set root [dict get $group root]
    set root_arrival [clock_arrival $root $clock_name]
    set sink_arrival [average_arrival [group_sinks $group] $clock_name]
    dict set group internal [dict map {corner value} $sink_arrival {expr {$value - [dict get $root_arrival $corner]}}]
    dict set group arrival $sink_arrival
    dict set group location [clock_pin_location [find_iterm $root]]
    lappend measured $group
  }
  return $measured
}

# The tree pin that a group hangs from: within reach, arriving no later than
# the group needs at either corner, and of those the one that leaves the
# least to pad with delay buffers. The wire to the root and the load that it
# adds to the net are allowed 0.3 ps/um and 8 ps, as measured on this tree.
proc choose_tree_pin {group candidates targets reach used} {
  lassign [dict get $group location] x y
  set internal [dict get $group internal]
  set scored {}
  foreach candidate $candidates {
    lassign $candidate iterm cx cy arrivals net
    if {[dict exists $used $net]} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance > $reach} {
      continue
    }
    set wire [expr {8.0 + 0.3 * $distance / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set gaps {}
    dict for {corner target} $targets {
      dict set gaps $corner [expr {$target - [dict get $arrivals $corner] - [dict get $internal $corner] - $wire}]
    }
    if {[tcl::mathfunc::min {*}[dict values $gaps]] < -3.0} {
      continue
    }
    lappend scored [list [dict get $gaps SS] $distance $iterm]
  }
  if {![llength $scored]} {
    return {}
  }
  set least [lindex [lsort -real -index 0 $scored] 0 0]
  set close {}
  foreach entry $scored {
    if {[lindex $entry 0] <= $least + 3.0} {
      lappend close $entry
    }
  }
  set best [lindex [lsort -real -index 1 $close] 0]
  return [list [lindex $best 0] [lindex $best 2]]
}

proc group_error {group targets} {
  set error 0.0
  dict for {corner target} $targets {
    set error [expr {max($error, abs([dict get $group arrival $corner] - $target))}]
  }
  return $error
}

proc delay_root {group buffer_cell name} {
  set root [find_iterm [dict get $group root]]
  lassign [clock_pin_location $root] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -load_pins [list [dict get $group root]] -buffer_cell $buffer_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_clock
}

proc clock_targets {clock_name} {
  set targets {}
  foreach corner [sta::scenes] {
    dict set targets $corner [mean_clock_arrival $clock_name $corner]
  }
  return $targets
}

proc attach_clock_groups {groups clock_name delay_cell held_nets} {
  set roots [lmap group $groups {dict get $group root}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # First guess: the net of the nearest register, where each group's own
  # delay is measured
  set candidates {}
  foreach iterm [tree_pins $clock_name $roots $held_nets] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend candidates [list $iterm {*}[clock_pin_location $iterm]]
    }
  }
  foreach group $groups {
    lassign [clock_pin_location [find_iterm [dict get $group root]]] x y
    set nearest ""
    set nearest_distance 1e12
    foreach candidate $candidates {
      lassign $candidate iterm cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    connect_root $group [$nearest getNet]
  }
  set groups [measure_groups $groups $clock_name]

  # Each group hangs from the tree where it arrives early, and delay
  # buffers at its root make up the rest. A net takes one group, since
  # several would slow it for all, and the slowest groups choose first,
  # since few points arrive early enough for them.
  set targets [clock_targets $clock_name]
  set candidates {}
  foreach iterm [tree_pins $clock_name $roots $held_nets] {
    lappend candidates [list $iterm {*}[clock_pin_location $iterm] \
      [clock_arrival [iterm_name $iterm] $clock_name] [[$iterm getNet] getName]]
  }
  set step 17.0
  set used {}
  set pads {}
  set index 0
  set by_delay [lsort -real -decreasing -command {apply {{a b} {
    expr {[dict get $a internal SS] < [dict get $b internal SS] ? -1 : [dict get $a internal SS] > [dict get $b internal SS]}
  }}} $groups]
  foreach group $by_delay {
    set chosen {}
    foreach reach {25 50 100 400} {
      set chosen [choose_tree_pin $group $candidates $targets [expr {$reach * $dbu}] $used]
      if {[llength $chosen]} {
        break
      }
    }
    if {![llength $chosen]} {
      error "no point of the tree arrives early enough for [dict get $group name], whose own delay is [dict get $group internal] ps"
    }
    lassign $chosen gap iterm
    connect_root $group [$iterm getNet]
    dict set used [[$iterm getNet] getName] 1
    lappend pads $group [expr {round($gap / $step)}]
  }

  # The resizer works only on parasitics that follow the edits above
  estimate_parasitics -placement
  foreach {group count} $pads {
    for {set stage 0} {$stage < $count} {incr stage} {
      delay_root $group $delay_cell clock_group_delay_[incr index]
    }
  }

  # Rounds of padding: a group still early gets one more delay buffer
  for {set round 1} {$round <= 3} {incr round} {
    set groups [measure_groups $groups $clock_name]
    set targets [clock_targets $clock_name]
    set padded 0
    foreach group $groups {
      if {[dict get $targets SS] - [dict get $group arrival SS] > 0.6 * $step} {
        delay_root $group $delay_cell clock_group_delay_[incr index]
        incr padded
      }
    }
    puts "round $round: [llength $groups] clock groups, $padded padded"
    if {!$padded} {
      break
    }
  }
  return [measure_groups $groups $clock_name]
}

proc report_clock_groups {groups clock_name file_name} {
  set report [open $file_name w]
  set corners [sta::scenes]
  set means {}
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival $clock_name $corner]
  }
  set line [format "%-44s %-10s" group kind]
  foreach corner $corners {
    append line [format " %9s %9s" "$corner ps" "off mean"]
  }
  puts $report $line
  foreach group $groups {
    set line [format "%-44s %-10s" [dict get $group name] [dict get $group kind]]
    foreach corner $corners {
      set value [dict get $group arrival $corner]
      append line [format " %9.1f %9.1f" $value [expr {$value - [dict get $means $corner]}]]
    }
    puts $report $line
  }
  close $report
}

# Clock arrival at every flop and macro clock pin, by corner in ps. Clock
# gates and the scan lockup latch are left out.
proc clock_spread {clock_name} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[regexp {^(ICG|DLL|DHL)} [[[$pin instance] cell] name]]} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals $clock_name]} {
      dict for {corner seconds} [dict get $arrivals $clock_name] {
        dict lappend found $corner [expr {$seconds * 1e12}]
      }
    }
  }
  return $found
}

# Area of the hold buffers against all standard cells, fill and taps aside
proc hold_buffer_share {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cells [expr {$cells + $area}]
    if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  return [format "hold buffers: %d, %.1f um2 of %.1f um2 of standard cells (%.1f%%)" $count $hold $cells [expr {100.0 * $hold / $cells}]]
}
