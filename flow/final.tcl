# Final database: fill, supplies, DEF, netlist, and extracted parasitics
# timed at each corner
source flow/corners.tcl
source flow/macro_clock.tcl
source flow/extract.tcl

read_db $build_dir/7_route.odb
set block [ord::get_db_block]

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Parasitics
# The kit has one set of extraction rules, so the slow corner's maximum and
# the fast corner's minimum RC are the same extraction, read into each
# corner.
extract_with_vias $build_dir/6_final.spef

# Timing at each corner
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/6_final.spef
}
set report [open $report_dir/final.txt w]
foreach name [sta::scenes] {
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
}
foreach clock_name {core_clk ring_clk} {
  dict for {corner values} [clock_spread $clock_name] {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    puts $report [format "%s %s: %d clock pins, insertion %.1f to %.1f ps, skew %.1f ps" \
      $clock_name $corner [llength $values] $least $most [expr {$most - $least}]]
  }
}
close $report
puts [exec cat $report_dir/final.txt]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/final_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report_dir/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area
report_cell_usage
