# Timing of the ECO database in one mode at one corner, as sign-off takes them
source flow/corners.tcl

set rr_dir $::env(RR_DIR)
set mode $::env(RR_MODE)
set corner $::env(LIBRARY_CORNER)
read_db $rr_dir/10_ring_reach.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $rr_dir/10_ring_reach.spef

set ring_ends [get_pins -hierarchical u_ring.out_packet*_reg/D]
set setup_ring [get_property [lindex [find_timing_paths -to $ring_ends -path_delay max] 0] slack]
set hold_ring [get_property [lindex [find_timing_paths -to $ring_ends -path_delay min] 0] slack]
set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps; output packet register setup %.1f ps, hold %.1f ps" \
  $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
  $setup_ring $hold_ring]
set report [open $rr_dir/reports/timing_${mode}_$corner.txt w]
puts $report $line
close $report
puts $line
