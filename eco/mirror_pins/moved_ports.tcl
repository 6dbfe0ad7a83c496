# Moved ports from the ECO's table, and the worst slack of their paths
set moved_names {}
set moved_inputs {}
set moved_outputs {}
set file [open $::env(MP_DIR)/eco_moves.txt]
while {[gets $file line] >= 0} {
  set name [lindex $line 0]
  set port [get_ports $name]
  if {[llength $port] != 1} {
    error "moved port $name is not in the design"
  }
  lappend moved_names $name
  if {[get_property $port direction] eq "input"} {
    lappend moved_inputs $port
  } else {
    lappend moved_outputs $port
  }
}
close $file
if {[llength $moved_names] == 0} {
  error "no moved ports in $::env(MP_DIR)/eco_moves.txt"
}

proc port_slack {delay {scene ""}} {
  set scene_args [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set slacks {}
  foreach {kind ports} [list -from $::moved_inputs -to $::moved_outputs] {
    if {[llength $ports]} {
      set path [lindex [find_timing_paths $kind $ports -path_delay $delay {*}$scene_args] 0]
      if {$path ne ""} {
        lappend slacks [get_property $path slack]
      }
    }
  }
  if {[llength $slacks] == 0} {
    error "no timed path on a moved port"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
