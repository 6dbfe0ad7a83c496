# Insertion delay and skew of core_clk at one corner, and the clock arrival table of the SRAMs
set corner $::env(CORNER)
set output_dir build/own
if {[info exists ::env(OWN_BUILD_DIR)]} {
  set output_dir $::env(OWN_BUILD_DIR)
}
file mkdir $output_dir
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# Design, from a database or from a netlist with the kit's LEFs
if {[info exists ::env(CLOCK_NETLIST)]} {
  set design $::env(CLOCK_NETLIST)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
      $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef] {
    read_lef $lef
  }
  suppress_message ORD 2011
  read_verilog $design
  link_design vector_rename
} else {
  set design $::env(CLOCK_DB)
  read_db $design
}

# Liberty at the corner for each threshold voltage in use
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix]} {
    dict set flavors [dict get {L LVT R RVT SL SLVT} $suffix] 1
  }
}
set lib_dir $platform/lib/NLDM
foreach flavor [dict keys $flavors] {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
  }
}

# The macros have a typical view only, so both corners read it
read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Parasitics from the flow's SPEF, else estimated from placement
# A SPEF line that the reader cannot place leaves its net partly annotated, and
# so fails the report
set spef_warnings {}
if {[info exists ::env(CLOCK_SPEF)]} {
  utl::teeStringBegin
  read_spef $::env(CLOCK_SPEF)
  set spef_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} [utl::teeStringEnd]]
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {[info exists ::env(CLOCK_DB)]} {
  source $platform/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to
  # M7, so M5 (about 19) is nearer.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
} else {
  set parasitics "none, cell delays only"
}

report_clock_latency -clock core_clk

# Registers on core_clk and SRAM clock pins
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set flop_arrival {}
set early_arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {![regexp {^(fakeregfile|ICG)} [get_property $inst ref_name]]} {
    dict set flop_arrival [get_full_name $inst] [arrival $pin]
    lappend early_arrivals [get_property $pin arrival_min_rise]
  }
}

set macros {}
foreach inst [get_cells -filter "ref_name =~ fakeregfile*"] {
  dict set macros [get_full_name $inst] $inst
}
set macro_arrival {}
foreach name [lsort -dictionary [dict keys $macros]] {
  foreach pin [get_pins -of_objects [dict get $macros $name]] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "rclk" || $pin_name eq "wclk"} {
      dict set macro_arrival [list $name $pin_name] [arrival $pin]
      lappend early_arrivals [get_property $pin arrival_min_rise]
    }
  }
}
if {[dict size $flop_arrival] == 0} {
  error "no register on core_clk"
}

# Insertion delay and skew
proc ps {value} {
  set text [format %.1f $value]
  if {$text eq "-0.0"} {
    set text 0.0
  }
  return $text
}

proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

lassign [summary [concat [dict values $flop_arrival] [dict values $macro_arrival]]] earliest latest mean
set insertion $latest
set skew [expr {$latest - $earliest}]
set insertion_limit 350.0
set skew_limit 80.0
set verdict PASS
if {$insertion > $insertion_limit || $skew > $skew_limit || [llength $spef_warnings]} {
  set verdict FAIL
}

set lines {}
lappend lines "core_clk at $corner on $design"
lappend lines "parasitics: $parasitics"
if {[llength $spef_warnings]} {
  lappend lines "SPEF lines not annotated: [llength $spef_warnings], first [lindex $spef_warnings 0]"
}
lappend lines "arrival: latest rising edge, with the derates of $::env(CLOCK_SDC)"
lappend lines [format "registers: %d, from %.1f to %.1f ps, mean %.1f ps" [dict size $flop_arrival] {*}[summary [dict values $flop_arrival]]]
if {[dict size $macro_arrival]} {
  lappend lines [format "SRAM clock pins: %d, from %.1f to %.1f ps, mean %.1f ps" [dict size $macro_arrival] {*}[summary [dict values $macro_arrival]]]
} else {
  lappend lines "SRAM clock pins: 0"
}
lappend lines [format "insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), the specification's targets" \
                 $insertion $insertion_limit $skew $skew_limit]
lappend lines [format "for information, latest late arrival less earliest early arrival: %.1f ps" \
                 [expr {$latest - [lindex [summary $early_arrivals] 0]}]]

# Arrival table, each SRAM clock pin against the registers that launch to it and capture from it
proc register_mean {startpoints} {
  upvar flop_arrival flop_arrival
  set arrivals {}
  foreach pin $startpoints {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flop_arrival $inst]} {
      dict set arrivals $inst [dict get $flop_arrival $inst]
    }
  }
  if {[dict size $arrivals] == 0} {
    return {0 {}}
  }
  return [list [dict size $arrivals] [lindex [summary [dict values $arrivals]] 2]]
}

set table [open $output_dir/clock_arrival_$corner.csv w]
puts $table "instance,clock_pin,arrival_ps,launch_registers,launch_mean_ps,launch_difference_ps,capture_registers,capture_mean_ps,capture_difference_ps"
dict for {key pin_arrival} $macro_arrival {
  lassign $key inst clock_pin
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [dict get $macros $inst]] {
    set name [get_property $pin lib_pin_name]
    if {($clock_pin eq "wclk" && [regexp {^(wdata_in|waddr_in|wen_in)} $name])
        || ($clock_pin eq "rclk" && [regexp {^(raddr_in|ren_in)} $name])} {
      lappend inputs $pin
    } elseif {$clock_pin eq "rclk" && [string match rdata_out* $name]} {
      lappend outputs $pin
    }
  }
  set row [list $inst $clock_pin [ps $pin_arrival]]
  lassign [register_mean [get_fanin -to $inputs -startpoints_only -flat]] count launch_mean
  if {$count} {
    lappend row $count [ps $launch_mean] [ps [expr {$pin_arrival - $launch_mean}]]
  } else {
    lappend row 0 {} {}
  }
  set capture_pins {}
  if {[llength $outputs]} {
    set capture_pins [get_fanout -from $outputs -endpoints_only -flat]
  }
  lassign [register_mean $capture_pins] count capture_mean
  if {$count} {
    lappend row $count [ps $capture_mean] [ps [expr {$pin_arrival - $capture_mean}]]
  } else {
    lappend row 0 {} {}
  }
  puts $table [join $row ,]
}
close $table
lappend lines "arrival table: $output_dir/clock_arrival_$corner.csv"
lappend lines "CLOCK_REPORT $corner $verdict"

set summary_file [open $output_dir/clock_report_$corner.txt w]
foreach line $lines {
  puts $line
  puts $summary_file $line
}
close $summary_file

# The FF session joins both corners into one table
set corner_files [list $output_dir/clock_arrival_SS.csv $output_dir/clock_arrival_FF.csv]
if {$corner eq "FF"} {
  set slow_file [lindex $corner_files 0]
  if {![file exists $slow_file] || [file mtime $slow_file] < [file mtime $design]} {
    error "no SS table from this design in $slow_file: run the SS session first"
  }
  set rows {}
  foreach file $corner_files {
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      dict lappend rows [lrange $fields 0 1] [lrange $fields 2 end]
    }
    close $handle
  }
  set worst {}
  set merged [open $output_dir/clock_arrival_SS_FF.csv w]
  puts $merged "instance,clock_pin,launch_registers,capture_registers,arrival_SS_ps,launch_mean_SS_ps,launch_difference_SS_ps,capture_mean_SS_ps,capture_difference_SS_ps,arrival_FF_ps,launch_mean_FF_ps,launch_difference_FF_ps,capture_mean_FF_ps,capture_difference_FF_ps"
  dict for {key corners} $rows {
    if {[llength $corners] != 2} {
      error "[join $key /] is in one corner's table only"
    }
    set row [list {*}$key [lindex $corners 0 1] [lindex $corners 0 4]]
    foreach table_corner {SS FF} fields $corners {
      lassign $fields arrival launch_count launch_mean launch_difference capture_count capture_mean capture_difference
      lappend row $arrival $launch_mean $launch_difference $capture_mean $capture_difference
      foreach side {launch capture} difference [list $launch_difference $capture_difference] {
        if {$difference ne "" && (![dict exists $worst $table_corner$side]
                                  || abs($difference) > abs([lindex [dict get $worst $table_corner$side] 0]))} {
          dict set worst $table_corner$side [list $difference [join $key /]]
        }
      }
    }
    puts $merged [join $row ,]
  }
  close $merged

  set summary_file [open $output_dir/clock_arrival_SS_FF.txt w]
  puts $summary_file "Clock arrival at the SRAM clock pins against the mean arrival of the registers"
  puts $summary_file "that launch to each pin and capture from it, at SS and FF ($design)."
  puts $summary_file "The macros' Liberty is typical only, so these figures are estimates."
  foreach table_corner {SS FF} {
    foreach side {launch capture} {
      if {[dict exists $worst $table_corner$side]} {
        lassign [dict get $worst $table_corner$side] difference where
        puts $summary_file "$table_corner: largest difference from the $side registers $difference ps at $where"
      }
    }
  }
  close $summary_file
  puts "arrival table at both corners: $output_dir/clock_arrival_SS_FF.csv and .txt"
}

if {$verdict ne "PASS"} {
  exit 1
}
