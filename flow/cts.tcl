# Clock tree: trunks from the notch corner, local trees, gates and macros
# hung by arrival, then timing repair on the built tree
source flow/corners.tcl
source flow/macro_clock.tcl

read_db $build_dir/5_place.odb
read_sdc constraints/flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, where M5 has 19
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates and macro clock pins off the register tree
# The gates get trees of their own from the trunk below. The macros are hung
# back by arrival once the tree is built.
set groups [detach_clock_groups core_clk]
set groups [prepare_groups $groups $::env(MACRO_CLOCK_BUFFER)]
set gates {}
set macros {}
foreach group $groups {
  if {[dict get $group kind] eq "macro"} {
    lappend macros $group
  } else {
    lappend gates [list [dict get $group root] [dict get $group kind]]
  }
}
puts "[llength $gates] clock gates and [llength $macros] macros taken off core_clk"

# Parts of the L
# The centre square and the two legs beyond it, found from the outline: the
# inner corner is the one outline point inside the bounding box.
set die [$block getDieArea]
set core [$block getCoreArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] &&
      [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set inner_x [$point getX]
    set inner_y [$point getY]
  }
}
set parts [dict create \
  centre [list [$core xMin] [$core yMin] $inner_x $inner_y] \
  east [list $inner_x [$core yMin] [$core xMax] $inner_y] \
  north [list [$core xMin] $inner_y $inner_x [$core yMax]]]

# Registers of each part, in four clusters of equal count, split across the
# longer side each time, so that every tap gets a tree of the same depth
proc split_sinks {sinks levels} {
  if {$levels == 0} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
                 [split_sinks [lrange $sorted $half end] [expr {$levels - 1}]]]
}

proc centroid {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc part_of {parts x y} {
  dict for {part box} $parts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $part
    }
  }
  error "point $x $y lies in no part of the L"
}

set clock_net [$block findNet core_clk]
set part_sinks {}
foreach iterm [$clock_net getITerms] {
  lassign [clock_pin_location $iterm] x y
  dict lappend part_sinks [part_of $parts $x $y] [list $iterm $x $y]
}

# Clock gates of each part and kind, on a tap of their own. A gate and what
# it drives take as long as a branch and three levels of the register trees,
# so the gate taps hang from the root.
set gate_sinks {}
foreach gate $gates {
  lassign $gate root kind
  set iterm [find_iterm $root]
  lassign [clock_pin_location $iterm] x y
  dict lappend gate_sinks [list [part_of $parts $x $y] $kind] [list $iterm $x $y]
}

# Trunk
# A root buffer under the clock pin drives one branch buffer in each part,
# and each branch drives the taps of its four clusters. The branches along
# the legs reach the far macros, and the router gives the trunk nets double
# width and spacing.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
proc trunk_buffer {name location input_net} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation {*}[lmap value $location {expr {round($value)}}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_net [trunk_buffer clock_root [list [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]] $clock_net]
set taps {}
dict for {part sinks} $part_sinks {
  set clusters [split_sinks $sinks 2]
  set tap_locations [lmap cluster $clusters {centroid $cluster}]
  set branch_location [list \
    [expr {[tcl::mathop::+ {*}[lmap location $tap_locations {lindex $location 0}]] / 4}] \
    [expr {[tcl::mathop::+ {*}[lmap location $tap_locations {lindex $location 1}]] / 4}]]
  set branch_net [trunk_buffer clock_branch_$part $branch_location $root_net]
  foreach cluster $clusters location $tap_locations {
    set name clock_tap_[llength $taps]
    set tap_net [trunk_buffer $name $location $branch_net]
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps $name
    puts "$name in the $part part: [llength $cluster] registers"
  }
}
dict for {key sinks} $gate_sinks {
  lassign $key part kind
  set name clock_tap_[llength $taps]
  set tap_net [trunk_buffer $name [centroid $sinks] $root_net]
  foreach sink $sinks {
    [lindex $sink 0] connect $tap_net
  }
  lappend taps $name
  puts "$name in the $part part: [llength $sinks] clock gates of [expr {$kind eq "gate" ? "registers" : "macros"}]"
}

# Local trees, one for each tap, and the ring clock's
set tree_nets [lmap tap $taps {string cat $tap _clock}]
lappend tree_nets ring_clk
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_TRUNK_BUFFER) \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Taps balanced
# Taps nearer the pin, or with fewer registers, arrive early. A gate tap is
# judged by the registers and macros behind its gates. Each early tap
# gets delay buffers at its input, as many as bring it nearest the latest
# tap of the first round, judged by what one buffer added in the round before.
proc tap_arrival {tap} {
  return [dict get [average_arrival [clock_sinks [[ord::get_db_block] findNet ${tap}_clock] 1] core_clk] SS]
}
set step 20.0
set delayed {}
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach tap $taps {
    dict set arrivals $tap [tap_arrival $tap]
  }
  if {$round == 1} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  } else {
    set step [expr {[tcl::mathop::+ {*}[lmap {tap before} $delayed {expr {[dict get $arrivals $tap] - $before}}]] / ([llength $delayed] / 2)}]
  }
  set delayed {}
  dict for {tap value} $arrivals {
    if {$latest - $value > 0.6 * $step} {
      lappend delayed $tap $value
    }
  }
  puts [format "round %d: taps from %.1f to %.1f ps at SS, %d delayed by %.1f ps" $round \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [expr {[llength $delayed] / 2}] $step]
  if {![llength $delayed]} {
    break
  }
  # A net named as its buffer would make the SPEF reader take the net's
  # nodes for the buffer's pins, so the names differ
  foreach {tap value} $delayed {
    set input [[$block findInst $tap] findITerm A]
    lassign [clock_pin_location $input] x y
    set name ${tap}_delay_$round
    insert_buffer -load_pins [list [iterm_name $input]] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_clock
  }
}

# Clock gates balanced
# Behind one gate tap the gates differ by their own loads. A gate that is
# late, or whose output is slower than the clock slew limit, is made one size
# stronger, and an early one gets a delay buffer at its clock pin, in rounds.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set targets [clock_targets core_clk]
  set changed 0
  set resized {}
  set delayed {}
  foreach gate $gates {
    lassign $gate root kind
    set inst [[find_iterm $root] getInst]
    set arrival [average_arrival [clock_sinks [output_net $inst] 1] core_clk]
    set late [expr {[dict get $arrival SS] - [dict get $targets SS]}]
    set slew [get_property [sta::find_pin [$inst getName]/GCLK] slew_max]
    if {($late > 10.0 || $slew > $::env(CLOCK_SLEW_LIMIT_PS)) && [regexp {^ICGx([0-9])_(.*)$} [[$inst getMaster] getName] -> size flavour] && $size < 5} {
      lappend resized $inst ICGx[expr {$size + 1}]_$flavour
    } elseif {$late < -0.6 * $step} {
      lappend delayed $gate
    }
  }
  foreach {inst master} $resized {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  foreach gate $delayed {
    delay_root [dict create root [lindex $gate 0]] $::env(CLOCK_DELAY_BUFFER) clock_gate_delay_${round}_[incr changed]
  }
  puts "round $round: [expr {[llength $resized] / 2}] clock gates made stronger, [llength $delayed] delayed"
  if {![llength $resized] && ![llength $delayed]} {
    break
  }
}

# Macros hung back by arrival
# The trunk's nets stay as built, since a load there moves whole taps.
set macros [attach_clock_groups $macros core_clk $::env(CLOCK_DELAY_BUFFER) \
  {clock_root_clock clock_branch_*_clock clock_tap_*_delay_*}]
report_clock_groups $macros core_clk $report_dir/cts_clock_groups.txt
puts [exec cat $report_dir/cts_clock_groups.txt]

# Clock pins over the slew limit, such as the scan lockup latch far from the
# ring node, get a buffer of their own beside them
set slow {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_LIMIT_PS)} {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      dict lappend slow [[$iterm getNet] getName] $iterm
    }
  }
}
set index 0
dict for {net iterms} $slow {
  lassign [centroid [lmap iterm $iterms {list $iterm {*}[clock_pin_location $iterm]}]] x y
  insert_buffer -load_pins [lmap iterm $iterms {iterm_name $iterm}] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_slew_buffer_$index -net_name clock_slew_buffer_${index}_clock
  incr index
}
puts "[dict size $slow] clock nets buffered for slew"
detailed_placement
estimate_parasitics -placement

# Insertion and skew at both corners, across registers and macro clock pins
set report [open $report_dir/cts_clock.txt w]
foreach clock_name {core_clk ring_clk} {
  dict for {corner values} [clock_spread $clock_name] {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    puts $report [format "%s %s: %d clock pins, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      $clock_name $corner [llength $values] $least $most [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$most - $least}]]
  }
}
close $report
puts [exec cat $report_dir/cts_clock.txt]

# Timing repair on the built tree
# The port budgets follow the tree, so the constraints are read again now
# that the mean arrival exists.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose

# Hold buffers are the kit's delay cells, which the synthesis list bars
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10 -verbose
set_dont_use $::env(HOLD_BUFFER_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports at both corners, with the hold buffers' share of the cell area
set report [open $report_dir/cts.txt w]
puts $report [hold_buffer_share]
foreach name [sta::scenes] {
  puts $report [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
}
close $report
puts [exec cat $report_dir/cts.txt]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report_dir/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_design_area

# New cells join the supplies
global_connect

write_db $build_dir/6_cts.odb
