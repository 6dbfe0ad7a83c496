# Mirror pins ECO: the routed database written, extracted and checked
source flow/corners.tcl
source flow/extract.tcl

set mp_dir $::env(MP_DIR)
set report_dir $mp_dir/reports
read_db $mp_dir/11_2_mirror_pins.odb
set db [ord::get_db]

# Written ahead of extraction, which orders every net's wire again
write_db $mp_dir/11_mirror_pins.odb
write_def $mp_dir/11_mirror_pins.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $mp_dir/11_mirror_pins.v

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
extract_with_vias $mp_dir/11_mirror_pins.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $mp_dir/11_mirror_pins.spef
}

# Moved ports and their nets
source eco/mirror_pins/moved_ports.tcl
set moved_nets {}
foreach name $moved_names {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net ne "NULL"} {
    lappend moved_nets [$net getName]
  }
}
set lines {}
foreach name [sta::scenes] {
  lappend lines [format "routed %s: setup WNS %.1f ps, hold WNS %.1f ps; on the %d moved ports setup %.1f ps, hold %.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name] [llength $moved_names] \
    [port_slack max $name] [port_slack min $name]]
}

# Slew, capacitance and fanout on the whole block. A moved pin's net that
# misses a limit would need another track, layer or width, which this stage
# does not choose: it stops and names the net.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
set electrical {}
set file [open $report_dir/eco_electrical.txt]
while {[gets $file line] >= 0} {
  if {[string match "*VIOLATED*" $line]} {
    lappend electrical [lindex [string trim $line] 0]
  }
}
close $file
set misses {}
foreach scene [sta::scenes] {
  if {[sta::worst_slack -max -scene $scene] < 0 || [sta::worst_slack -min -scene $scene] < 0} {
    lappend misses $scene
  }
}
if {[llength $electrical] > 0 || [llength $misses] > 0} {
  puts [join $lines "\n"]
  set on_moved {}
  foreach pin $electrical {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    set net [expr {$object eq "" ? "" : [get_full_name [get_nets -of_objects $object]]}]
    if {$net in $moved_nets} {
      lappend on_moved "$pin ($net)"
    }
  }
  error "the ECO misses timing at [join $misses {, }] and limits on [llength $electrical] pins, [llength $on_moved] of them on moved pins' nets: $on_moved"
}

set report [open $report_dir/eco_finish.txt w]
puts $report [join $lines "\n"]
puts $report "slew, capacitance and fanout violations: 0"
close $report
puts [exec cat $report_dir/eco_finish.txt]
report_checks -from $moved_inputs -path_delay min_max -group_path_count 2 -fields {fanout capacitance slew} -digits 1 > $report_dir/eco_paths.txt
report_checks -to $moved_outputs -path_delay min_max -group_path_count 2 -fields {fanout capacitance slew} -digits 1 >> $report_dir/eco_paths.txt
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $report_dir/eco_paths.txt
report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $report_dir/eco_paths.txt
