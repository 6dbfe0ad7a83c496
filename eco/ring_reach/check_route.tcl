# The router's own rule check over the area of the new wiring, with every net
# regular again: the route itself saw the held nets only as fixed shapes and
# missed corner spacing against them
set rr_dir $::env(RR_DIR)
read_db $rr_dir/10_2_ring_reach.odb
set_thread_count $::env(NUM_THREADS)
set file [open $rr_dir/route_window.txt]
set window [string trim [read $file]]
close $file
drt::check_drc -output_file $rr_dir/reports/eco_check_drc.rpt -box $window
