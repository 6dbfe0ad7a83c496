# The router's own rule check over the area of the new wiring, with every net
# regular again: the route itself saw the held nets only as fixed shapes and
# missed corner spacing against them
set rr_dir $::env(RR_DIR)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : 10}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "ring_reach"}]
read_db $rr_dir/${step}_2_$eco_name.odb
set_thread_count $::env(NUM_THREADS)
set file [open $rr_dir/route_windows.txt]
set windows [split [string trim [read $file]] "\n"]
close $file
set report [open $rr_dir/reports/eco_check_drc.rpt.new w]
foreach window $windows {
  file delete $rr_dir/reports/eco_check_window.rpt
  drt::check_drc -output_file $rr_dir/reports/eco_check_window.rpt -box $window
  set file [open $rr_dir/reports/eco_check_window.rpt]
  puts -nonewline $report [read $file]
  close $file
}
close $report
file rename -force $rr_dir/reports/eco_check_drc.rpt.new $rr_dir/reports/eco_check_drc.rpt
puts "checked [llength $windows] windows"
