# Global route with repair at its parasitics
source flow/corners.tcl

read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Trunk wires at double spacing
# The trunk nets run up to 100 um between single buffers, so their coupling
# counts more than a leaf's. Double width broke the kit's rectangle-only rule
# at the trunk's jogs and vias on M2, M4 and M5, so the width stays single.
create_ndr -name clock_trunk -spacing {*2}
foreach net [$block getNets] {
  if {[regexp {^clock_(root|branch_.*|tap_[0-9]+)_clock$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Global route
# Lower layers keep spare tracks for the detailed router, M2 most, where
# every cell pin is reached. Overflow stops the stage with its report.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair with global route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10 -verbose
set_dont_use $::env(HOLD_BUFFER_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set report [open $report_dir/route.txt w]
foreach name [sta::scenes] {
  puts $report [format "global route %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
}
close $report
write_guides $build_dir/7_route.guide
write_db $build_dir/7_1_global_route.odb

