# Ring reach ECO, third part: fill, the written database, extraction and
# the timing of the routed change
source flow/corners.tcl
source flow/extract.tcl

set rr_dir $::env(RR_DIR)
set report_dir $rr_dir/reports
read_db $rr_dir/10_2_ring_reach.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written ahead of extraction, which orders every net's
# wire again and would rewrite wires that the ECO did not touch
write_db $rr_dir/10_ring_reach.odb
write_def $rr_dir/10_ring_reach.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $rr_dir/10_ring_reach.v

# Timing on our own extraction, with the flow's constraints, which leave the
# scan enable free and so time the paths of both modes
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
extract_with_vias $rr_dir/10_ring_reach.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $rr_dir/10_ring_reach.spef
}

# Ring paths: those into the output packet register, whose D logic is new,
# and those out of the cone's leaf registers, whose outputs drive more pins
source $::env(RR_CONE)
set ring_ends [get_pins -hierarchical u_ring.out_packet*_reg/D]
set leaf_outputs {}
foreach {cone_net register pin} $cone_leaves {
  set leaf_outputs [concat $leaf_outputs [get_pins "[string map {[ \\[ ] \\]} $register]/$pin"]]
}
if {[llength $leaf_outputs] != [llength $cone_leaves] / 3 || [llength $ring_ends] != 32} {
  error "found [llength $leaf_outputs] leaf outputs and [llength $ring_ends] output packet D pins"
}
set lines {}
foreach name [sta::scenes] {
  lappend lines [format "routed %s: setup WNS %.1f ps, hold WNS %.1f ps; into the output packet register setup %.1f ps, hold %.1f ps; from the leaf registers setup %.1f ps, hold %.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name] \
    [get_property [lindex [find_timing_paths -to $ring_ends -path_delay max -scene $name] 0] slack] \
    [get_property [lindex [find_timing_paths -to $ring_ends -path_delay min -scene $name] 0] slack] \
    [get_property [lindex [find_timing_paths -from $leaf_outputs -path_delay max -scene $name] 0] slack] \
    [get_property [lindex [find_timing_paths -from $leaf_outputs -path_delay min -scene $name] 0] slack]]
}

# Electrical checks, on the whole block: the leaf registers' outputs drive
# more pins than before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
set electrical {}
set file [open $report_dir/eco_electrical.txt]
while {[gets $file line] >= 0} {
  if {[string match "*VIOLATED*" $line]} {
    lappend electrical [lindex [string trim $line] 0]
  }
}
close $file

# Hold and slew on the ring paths need a repair with placement and routing,
# which this stage does not do: it stops and says what failed
set hold_misses [concat [find_timing_paths -to $ring_ends -path_delay min -slack_max 0 -group_path_count 100] \
  [find_timing_paths -from $leaf_outputs -path_delay min -slack_max 0 -group_path_count 100]]
if {[llength $hold_misses] > 0 || [llength $electrical] > 0} {
  puts [join $lines "\n"]
  error "ring paths need repair: [llength $hold_misses] hold misses, electrical violations on $electrical"
}

# Setup on the ring paths has nanoseconds to spare at 10 ns. A miss there
# would need a Vt swap, which this stage leaves to a stage of its own.
set setup_misses [concat [find_timing_paths -to $ring_ends -path_delay max -slack_max 0 -group_path_count 100] \
  [find_timing_paths -from $leaf_outputs -path_delay max -slack_max 0 -group_path_count 100]]
if {[llength $setup_misses] > 0} {
  puts [join $lines "\n"]
  error "ring paths miss setup at [llength $setup_misses] endpoints"
}

# Route markers
set markers 0
set file [open $report_dir/eco_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file

set report [open $report_dir/eco_finish.txt w]
puts $report [join $lines "\n"]
puts $report "slew, capacitance and fanout violations: 0"
puts $report "hold misses on ring paths: 0, so no hold buffer was added"
puts $report "setup misses on ring paths: 0, so no cell was resized or swapped"
puts $report "detailed route: $markers violations"
close $report
puts [exec cat $report_dir/eco_finish.txt]
report_checks -to $ring_ends -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $report_dir/eco_paths.txt
report_checks -to $ring_ends -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report_dir/eco_paths.txt
