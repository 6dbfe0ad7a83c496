# Holds a placed database and the flow settings to the floorplan and scan
# targets, or an abstract (ABSTRACT_LEF) to the mirror placements alone
set orientations [expr {[info exists ::env(ORIENTATIONS)] ? $::env(ORIENTATIONS) : "R0"}]
set abstract [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : ""}]
set settings [expr {$abstract eq "" ? {PLACED_DB TECH_LEF CELL_LEF_FILES BOX_UM NOTCH_UM SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS} : {TECH_LEF PLATFORM_DIR}}]
foreach setting $settings {
  if {![info exists ::env($setting)]} {
    puts "FAIL setting $setting is missing"
    exit 1
  }
}
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# The chip lays the kit's tracks from its own origin. The offsets and pitches
# are read from the kit's track script, in microns.
proc kit_tracks {dbu} {
  set tracks {}
  set file [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)$} $line -> layer x_offset x_pitch y_offset y_pitch]} {
      error "unread line in make_tracks.tcl: $line"
    }
    if {![dict exists $tracks $layer]} {
      dict set tracks $layer [lmap value [list $x_offset $x_pitch $y_offset $y_pitch] {expr {round($value * $dbu)}}]
    }
  }
  close $file
  return $tracks
}

# Origins of each placement, in dbu past a multiple of 48 nm along x and y.
# A mirrored axis takes 12 nm, which with the 181.98 um outline puts every M4
# and M5 pin on track.
set origins {R0 {0 0} MY {12 0} MX {0 12} R180 {12 12}}

# Pins as {name layer direction xMin yMin xMax yMax}, in dbu with the block's
# origin at 0 0. A pin on a vertical layer must have its centre line on an x
# track, one on a horizontal layer on a y track.
proc check_orientations {pins width height dbu what} {
  set tracks [kit_tracks $dbu]
  foreach orientation $::orientations {
    if {![dict exists $::origins $orientation]} {
      verdict 0 "orientation $orientation is not one of R0, MY, MX and R180"
      continue
    }
    lassign [dict get $::origins $orientation] origin_x origin_y
    set flip_x [expr {$orientation in {MY R180}}]
    set flip_y [expr {$orientation in {MX R180}}]
    set off {}
    foreach pin $pins {
      lassign $pin name layer direction x0 y0 x1 y1
      if {![dict exists $tracks $layer]} {
        lappend off "$name ($layer has no tracks)"
        continue
      }
      lassign [dict get $tracks $layer] x_offset x_pitch y_offset y_pitch
      if {$direction eq "VERTICAL"} {
        set centre [expr {$x0 + $x1}]
        set chip [expr {$flip_x ? 2 * ($origin_x + $width) - $centre : 2 * $origin_x + $centre}]
        set offset $x_offset
        set pitch $x_pitch
      } else {
        set centre [expr {$y0 + $y1}]
        set chip [expr {$flip_y ? 2 * ($origin_y + $height) - $centre : 2 * $origin_y + $centre}]
        set offset $y_offset
        set pitch $y_pitch
      }
      # Twice the coordinates, so that a centre between two dbu stays whole
      if {($chip - 2 * $offset) % (2 * $pitch) != 0} {
        lappend off "$name ($layer)"
      }
    }
    verdict [expr {[llength $off] == 0}] "$what at $orientation: [llength $off] of [llength $pins] signal pins off track [lrange $off 0 4]"
  }
}

if {$abstract ne ""} {
  read_lef $::env(TECH_LEF)
  read_lef $abstract
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[$candidate getType] eq "BLOCK"} {
        set master $candidate
      }
    }
  }
  if {$master eq ""} {
    puts "FAIL no block in $abstract"
    exit 1
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend pins [list [$mterm getName] [$layer getName] [$layer getDirection] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set symmetry [expr {[$master getSymmetryX] && [$master getSymmetryY] ? "X Y" : "not X Y"}]
  if {[llength $orientations] > 1} {
    verdict [expr {$symmetry eq "X Y"}] "[file tail $abstract] states symmetry $symmetry"
  }
  check_orientations $pins [$master getWidth] [$master getHeight] $dbu "[$master getName] abstract"
  if {$failures} {
    puts "FAIL $failures checks"
    exit 1
  }
  puts "PASS orientations of the abstract"
  exit 0
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF_FILES) {
  read_lef $lef
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# The L: bounding box and the inner corner of the notch
proc inner_corner {polygon box} {
  set points [$polygon getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point getX] > [$box xMin] && [$point getX] < [$box xMax] &&
        [$point getY] > [$box yMin] && [$point getY] < [$box yMax]} {
      return [list [$point getX] [$point getY]]
    }
  }
  return {}
}
set core [$block getCoreArea]
set die [$block getDieArea]
set die_corner [inner_corner [$block getDieAreaPolygon] $die]
verdict [expr {[llength $die_corner] == 2}] "outline is an L with its notch at the north-east"
if {[llength $die_corner] != 2} {
  exit 1
}
lassign $die_corner die_notch_x die_notch_y
set notch_x [expr {$die_notch_x - ([$die xMax] - [$core xMax])}]
set notch_y [expr {$die_notch_y - ([$die yMax] - [$core yMax])}]

# Outline against the flow settings
set box_um [microns [$core dx]]
set notch_um [microns [expr {[$core xMax] - $notch_x}]]
set box_ok [expr {abs($box_um - $::env(BOX_UM)) < 0.6 && abs($notch_um - $::env(NOTCH_UM)) < 0.6}]
verdict $box_ok [format "outline %.2f um box, %.2f um notch, as set (%s, %s)" $box_um $notch_um $::env(BOX_UM) $::env(NOTCH_UM)]
set notch_share [expr {$notch_um / $box_um}]
verdict [expr {$notch_share > 0.35 && $notch_share < 0.45}] [format "notch takes %.0f%% of the side" [expr {100 * $notch_share}]]

# Utilization of the L
# The L is sized at 46% of the first synthesis. Scan flops, taps and the
# placer's repair add about 5 to 10% of cell area, so a placed design sits
# near 50%. Under 44% the outline is larger than the netlist needs; over 56%
# less than 44% is left for the wires of the map table, the clock tree and
# hold buffers.
set l_area [expr {[microns [$core dx]] * [microns [$core dy]] - [microns [expr {[$core xMax] - $notch_x}]] * [microns [expr {[$core yMax] - $notch_y}]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
verdict [expr {$utilization >= 44.0 && $utilization <= 56.0}] \
  [format "utilization of the L %.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2), band 44 to 56%%" $utilization $cell_area $macro_area $l_area]

# Keep-outs: nothing of the design in the notch
proc in_notch {box x y} {
  return [expr {[$box xMax] > $x && [$box yMax] > $y}]
}
# Cells count by their centres, as a global placement is not yet legal.
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 > $notch_x && ([$box yMin] + [$box yMax]) / 2 > $notch_y} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] "no cell in the notch [lrange $intruders 0 4]"
set rows 0
foreach row [$block getRows] {
  if {[in_notch [$row getBBox] $notch_x $notch_y]} {
    incr rows
  }
}
verdict [expr {$rows == 0}] "no row in the notch ($rows found)"
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box $die_notch_x $die_notch_y]} {
        incr wires
      }
    }
  }
  # Routed wires are read point by point from their encoding (opcodes 4 and
  # 5 are points), since a wire's bounding box does not reach Tcl
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set entry 0} {$entry < [$wire count]} {incr entry} {
      set opcode [$decoder next]
      if {$opcode == 4 || $opcode == 5} {
        lassign [$decoder getPoint] x y
        if {$x > $die_notch_x && $y > $die_notch_y} {
          incr wires
          break
        }
      }
    }
  }
}
verdict [expr {$wires == 0}] "no supply strap or wire in the notch ($wires found)"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $die_notch_x && [$box yMin] <= $die_notch_y &&
      [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set unblocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    lappend unblocked [$layer getName]
  }
}
verdict [expr {[llength $unblocked] == 0}] "routing blocked over the notch on every layer [join $unblocked]"

# Pin sides
proc pin_edge {box} {
  upvar #0 die die die_notch_x notch_x die_notch_y notch_y
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch }
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set sides {
  dispatch_* notch vl_result_* notch core_clk notch core_rst_n notch
  uop_* south writeback_* south
  retire_* west branch_* west ring_* west scan_* west
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend edges [pin_edge $box]
    }
  }
  incr counted
  if {$wanted eq "" || [lsort -unique $edges] ne $wanted} {
    lappend misplaced "$name ([join [lsort -unique $edges]], wanted [expr {$wanted eq "" ? "none" : $wanted}])"
  }
}
verdict [expr {[llength $misplaced] == 0}] "$counted ports on their edges [lrange $misplaced 0 4]"
set far {}
foreach name {core_clk core_rst_n} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set distance [expr {max(abs([$box xMin] - $die_notch_x), abs([$box xMax] - $die_notch_x)) +
                      max(abs([$box yMin] - $die_notch_y), abs([$box yMax] - $die_notch_y))}]
  if {[microns $distance] > 2.0} {
    lappend far $name
  }
}
verdict [expr {[llength $far] == 0}] "clock and reset within 2 um of the notch's inner corner [join $far]"

# Macros: never turned, in their regions
set macros {queue 0 checkpoint 0 log 0}
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "$name turned [$inst getOrient]"
  }
  if {[string match *u_queue* $name]} {
    dict incr macros queue
    set inside [expr {[$box xMin] >= $notch_x && [$box yMax] <= $notch_y}]
  } elseif {[string match *u_checkpoint* $name]} {
    dict incr macros checkpoint
    set inside [expr {[$box xMin] == [$core xMin] && [$inst getOrient] eq "MY"}]
  } elseif {[string match *u_log* $name]} {
    dict incr macros log
    set inside [expr {[$box xMax] <= $notch_x && [$core yMax] - [$box yMax] < 0.1 * $::dbu}]
  } else {
    set inside 0
  }
  if {!$inside} {
    lappend wrong "$name out of its region"
  }
}
verdict [expr {[llength $wrong] == 0}] "macros at R0 or MY in their regions [lrange $wrong 0 4]"
verdict [expr {$macros eq {queue 12 checkpoint 6 log 4}}] "macros counted: $macros"

# Scan: every flop a scan flop, chains traced from the scan inputs
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master] && ![string match scan_lockup* [$inst getName]]} {
    lappend plain "[$inst getName] ($master)"
  }
}
verdict [expr {[llength $plain] == 0}] "[dict size $scan_flops] scan flops and no other flop [lrange $plain 0 4]"

# Loads of a net through buffers: scan inputs, latch inputs and ports
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match scan_lockup* [$inst getName]] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  puts "NOTE scan chains not stitched yet"
} else {
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $end eq ""} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set end "fans out to [llength $loads] scan loads"
        break
      }
      lassign [lindex $loads 0] kind object
      switch $kind {
        port { set end $object }
        latch {
          if {[string match *first_stage* $last]} {
            lappend broken "chain $chain: $last feeds the lockup latch"
          }
          set net [[$object findITerm Q] getNet]
        }
        flop {
          set name [$object getName]
          if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            set end "meets $name twice"
            break
          }
          dict set scan_flops $name 1
          incr length
          set last $name
          set net [[$object findITerm QN] getNet]
        }
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain: $end"
    }
    if {[string match *first_stage* $last]} {
      lappend broken "chain $chain ends on $last"
    }
    lappend lengths $length
  }
  set missing 0
  dict for {name seen} $scan_flops {
    if {!$seen} {
      incr missing
    }
  }
  verdict [expr {[llength $broken] == 0}] "$::env(SCAN_CHAINS) chains from scan_in to scan_out, none ending on a synchroniser [lrange $broken 0 3]"
  verdict [expr {$missing == 0}] "every scan flop in a chain ($missing left out)"
  verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] "chain lengths $lengths"
}

# Signal pins on the chip's tracks in each placement
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend pins [list [$bterm getName] [$layer getName] [$layer getDirection] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
check_orientations $pins [$die dx] [$die dy] $dbu "database"

# Routing layers: signals on M1 to M7, M8 and M9 for supplies only
proc top_layer {range} {
  return [lindex [split $range -] end]
}
set top [$tech findLayer M7]
set high {}
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
  set layer [$tech findLayer [top_layer $::env($setting)]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
    lappend high $setting
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply && [llength [$net getSWires]]} {
    lappend high [$net getName]
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        if {[[$decoder getLayer] getRoutingLevel] > [$top getRoutingLevel]} {
          lappend high [$net getName]
          break
        }
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "signals on M1 to M7 in the settings, pins and wires [lrange $high 0 4]"

if {$failures} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS floorplan and scan"
