# Detailed route from the saved global route
source flow/corners.tcl

read_db $build_dir/7_1_global_route.odb
read_guides $build_dir/7_route.guide
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Antennas
# The ASAP7 technology LEF states no antenna rules, so this check has
# nothing to hold the wires to and finds nothing.
check_antennas -report_file $report_dir/route_antennas_global.txt

# Detailed route
# The router's stubborn-tile passes, from the eleventh on, grew past the
# machine's 47 GB on this block and were killed, so the passes end before
# them and the markers left are counted below.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/7_route_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set_thread_count $::env(NUM_THREADS)
check_antennas -report_file $report_dir/route_antennas.txt

# Violations left by the router, one marker each in its report
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set drc [open $report_dir/route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
}
set report [open $report_dir/detail_route.txt w]
puts $report "detailed route: $markers violations"
close $report
puts [exec cat $report_dir/route.txt $report_dir/detail_route.txt]

write_db $build_dir/7_route.odb
