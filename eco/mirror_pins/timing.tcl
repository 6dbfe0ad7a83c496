# Mirror pins ECO: timing in one mode at one corner, as sign-off takes them
source flow/corners.tcl

set mp_dir $::env(MP_DIR)
set mode $::env(MP_MODE)
set corner $::env(LIBRARY_CORNER)
read_db $mp_dir/11_mirror_pins.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $mp_dir/11_mirror_pins.spef

source eco/mirror_pins/moved_ports.tcl
set setup [port_slack max]
set hold [port_slack min]
set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps; moved ports setup %.1f ps, hold %.1f ps" \
  $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
  $setup $hold]
set report [open $mp_dir/reports/timing_${mode}_$corner.txt w]
puts $report $line
close $report
puts $line
