# Ring reach ECO, first part: the patched output packet register's D logic
# copied into release 1.0's routed database, the dead gates removed, the new
# cells placed with every start cell locked, and the changed nets routed
# globally again. Inputs (from make):
#   RR_START_DB  release 1.0's routed database (build/flow/9_eco_vt.odb)
#   RR_START_SPEF its parasitics, for the timing before the change
#   RR_CONE      the cone of the patched synthesis, from cone.py
#   RR_DIR       this ECO's build folder
source flow/corners.tcl
source flow/extract.tcl

set rr_dir $::env(RR_DIR)
set report_dir $rr_dir/reports
file mkdir $report_dir
set log [open $report_dir/eco_netlist.txt w]
proc say {text} {
  global log
  puts $text
  puts $log $text
  flush $log
}

read_db $::env(RR_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RR_START_SPEF)
}
foreach name [sta::scenes] {
  say [format "start %s (flow constraints, %s): setup WNS %.1f ps, hold WNS %.1f ps" $name \
    [file tail $::env(RR_START_SPEF)] [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}

# The start: every cell with its master, place and status
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
say "start database: [dict size $start] instances, [llength [$block getNets]] nets"

source $::env(RR_CONE)

# The database escapes the brackets of bus bits in instance names
proc find_register {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "register $name is not in the database"
  }
  return $inst
}

# Leaves: the routed database's net on each register pin that the cone reads
set net_of {}
foreach {cone_net register pin} $cone_leaves {
  set iterm [[find_register $register] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "leaf $register/$pin has no net in the database"
  }
  dict set net_of $cone_net [$iterm getNet]
}
set leaf_nets [lsort -unique [lmap {cone_net register pin} $cone_leaves {[dict get $net_of $cone_net] getName}]]

# Fill leaves with the old layout, and the incremental global route starts
# from the routed database
remove_fillers
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# New nets and cells
set new_nets {}
foreach {cone_net name} $cone_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  set net [odb::dbNet_create $block $name]
  dict set net_of $cone_net $net
  lappend new_nets $name
}
set new_cells {}
foreach {name master_name synth_name connections} $cone_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin cone_net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [dict get $net_of $cone_net]
  }
  lappend new_cells $inst
}
global_connect
say "added [llength $new_cells] cells and [llength $new_nets] nets of the patched cone"

# Each register's D moves to the new cone
set old_d_nets {}
foreach {register pin cone_net} $cone_roots {
  set iterm [[find_register $register] findITerm $pin]
  lappend old_d_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $net_of $cone_net]
}
say "[llength $old_d_nets] registers' D pins moved to the new cone"

# Dead gates: a logic cell whose outputs drive no cell and no port goes, and
# its input nets are looked at again. Registers, macros, clock cells and
# physical cells are never removed here; one found dead stops the stage.
proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]}]
}
set touched {}
foreach name $old_d_nets {
  dict set touched $name 1
}
set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set loads 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set output_net [$output getNet]
        incr loads [llength [$output_net getBTerms]]
        foreach other [$output_net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads > 0} {
        continue
      }
      if {[is_sequential $master]} {
        error "[$inst getName] ([$master getName]) drives nothing after the change"
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
          dict set touched [[$other getNet] getName] 1
        }
      }
      lappend removed [list [$inst getName] [$master getName]]
      odb::dbInst_destroy $inst
      set changed 1
    }
  }
}
# Nets left with no pin go too
set removed_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
say "removed [llength $removed] cells that no longer drive anything, and [llength $removed_nets] nets left without pins"
set kept_nets [dict keys $touched]

# Placement: each new cell starts at the mean of the cells that it joins, the
# start cells among them first, then the new ones, and the detailed placer
# legalises the new cells alone, with every start cell locked
set position {}
foreach inst $new_cells {
  set sum_x 0; set sum_y 0; set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $start [$other_inst getName]]} {
        set box [$other_inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count > 0} {
    dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  set moves {}
  foreach inst $new_cells {
    set sum_x 0; set sum_y 0; set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $position $other_name]} {
          lassign [dict get $position $other_name] x y
          incr sum_x $x; incr sum_y $y; incr count
        }
      }
    }
    if {$count > 0} {
      dict set moves [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  foreach name [dict keys $moves] {
    if {![dict exists $position $name]} {
      dict set position $name [dict get $moves $name]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location status
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ne $status} {
      lappend moved $name
    }
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] start cells moved or changed: [lrange $moved 0 9]"
}
set spread_x {}; set spread_y {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend spread_x $x; lappend spread_y $y
}
set dbu [$block getDbUnitsPerMicron]
say [format "new cells placed in x %.1f to %.1f um, y %.1f to %.1f um; no start cell moved" \
  [expr {[tcl::mathfunc::min {*}$spread_x] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$spread_x] / double($dbu)}] \
  [expr {[tcl::mathfunc::min {*}$spread_y] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$spread_y] / double($dbu)}]]

# Nets to route again: the new cone's, and every start net whose pins changed
# (the leaves, which gained loads, and the nets that lost a removed cell's pin)
set reroute [lsort -unique [concat $new_nets $leaf_nets $kept_nets]]
set destroyed 0
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
say "[llength $reroute] nets to route: [llength $new_nets] new, [llength $leaf_nets] leaves, [llength $kept_nets] that lost a pin; wires of $destroyed removed"

# Lists for the route stage and the run record
set out [open $rr_dir/eco_nets.txt w]
puts $out [join $reroute "\n"]
close $out
set out [open $rr_dir/eco_removed.txt w]
foreach item $removed {
  puts $out [join $item " "]
}
close $out
set out [open $rr_dir/eco_added.txt w]
foreach inst $new_cells {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
say "removed cells:"
foreach item $removed {
  say "  [join $item { }]"
}
write_guides $rr_dir/10_1_ring_reach.guide
write_db $rr_dir/10_1_ring_reach.odb
close $log
