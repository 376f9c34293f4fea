# one corner and one mode of a level, in openroad from its database or in
# sta from the netlists (flat). CHECK_CORNER slow or fast, CHECK_MODE func or
# shift, CHECK_LEVEL wps_port or wps_top, CHECK_ODB or CHECK_NETLIST.
set root [file normalize [file join [file dirname [info script]] ../..]]
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "pass  $item  $detail"
  } else {
    puts "FAIL  $item  $detail"
    incr failures
  }
}

proc finish {name} {
  global failures
  puts "$name: $failures failures"
  exit [expr {$failures > 0}]
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL  inputs  no $what at '$path'"
    exit 1
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs  $name is not set"
    exit 1
  }
  return $::env($name)
}

proc optional {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
set level [setting CHECK_LEVEL]
if {$corner ni {slow fast} || $mode ni {func shift} || $level ni {wps_port wps_top}} {
  puts "FAIL  inputs  unknown corner, mode or level '$corner $mode $level'"
  exit 1
}

# liberty of the corner
source [file join [file dirname [info script]] liberty.tcl]
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  need_file $lib_dir/$macro.lib "liberty of $macro"
  read_liberty $lib_dir/$macro.lib
}

# design
set ::env(SIGNOFF_MODE) $mode
set odb [optional CHECK_ODB]
if {$odb ne ""} {
  need_file $odb database
  if {$level eq "wps_top"} {
    set view $root/build/flow/wps_port/views/wps_port_$corner.lib
    need_file $view "partition view"
    read_liberty $view
  }
  read_db $odb
  set stage [file rootname [file tail $odb]]
  set source "database $odb"
} else {
  set netlist [optional CHECK_NETLIST]
  set port_netlist [optional CHECK_PORT_NETLIST]
  need_file $netlist "top netlist"
  need_file $port_netlist "partition netlist"
  read_verilog $port_netlist
  read_verilog $netlist
  link_design wps_top
  set stage [expr {[optional CHECK_STAGE] ne "" ? $::env(CHECK_STAGE) : "6_final"}]
  set source "netlists $netlist and $port_netlist"
}

# clock-path slew limits are taken from the sdc as it is read, however it
# writes them
set clock_slew_limits {}
rename ::set_max_transition ::check_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  uplevel 1 [list ::check_set_max_transition {*}$args]
}

# the sdc places port budgets at the mean arrival only once a tree exists
set ::clock_tree_built [expr {![regexp {^[123]_} $stage]}]
set sdc $root/constraints/$level.$mode.sdc
need_file $sdc constraints
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics: extracted, or the placement estimate where CHECK_SPEF is empty
set spef [optional CHECK_SPEF]
if {$odb ne ""} {
  if {$spef ne ""} {
    need_file $spef SPEF
    read_spef $spef
    set parasitics "SPEF $spef"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
} else {
  need_file $spef "flat SPEF"
  for {set p 0} {$p < 8} {incr p} {
    if {[llength [get_cells u_port$p]] != 1} {
      puts "FAIL  inputs  no instance u_port$p in $netlist"
      exit 1
    }
  }
  read_spef $spef
  set parasitics "SPEF $spef"
}

# every driver of a loaded net must carry extracted parasitics; tie cells
# and the tree's dummy loads are left out by the extraction. a net whose
# parasitics leave out one of its loads fails too.
proc pin_of {name} {
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] != 1 && [llength $port] == 1} {
    set pin [sta::get_port_pin $port]
  }
  return $pin
}
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  set partial {}
  set section ""
  set driver ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} continue
    if {[string trim $line] eq ""} continue
    set name [string trim $line]
    if {$section eq "partially unannotated"} {
      if {[string match "  *" $line]} {
        lappend partial "$driver to $name"
      } else {
        set driver $name
      }
      continue
    }
    if {$section ne "unannotated"} {
      lappend missing "unread line '$line'"
      continue
    }
    set pin [pin_of $name]
    if {[llength $pin] != 1} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [lmap load [get_pins -quiet -of_objects $net -filter "direction == input"] {get_full_name $load}]
    if {[llength [lsearch -all -inline -not -exact $loads $name]] == 0} continue
    if {[get_ports -quiet $name] eq "" && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend missing $name
  }
  if {[llength $missing] > 0} {
    puts "FAIL  inputs  [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
  }
  if {[llength $partial] > 0} {
    puts "FAIL  inputs  [llength $partial] loads outside the parasitics of their net, such as [lrange $partial 0 4]"
  }
  if {[llength $missing] + [llength $partial] > 0} {
    exit 1
  }
}

# a self-test's bad input
set inject [optional CHECK_INJECT]
if {$inject ne ""} {
  need_file $inject "self-test input"
  source $inject
  append parasitics ", self-test input $inject"
}

sta::worst_slack_cmd max
puts "session: $level $mode $corner, $source, stage $stage, parasitics $parasitics"

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# latest or earliest arrival at a pin over the given transitions, in ps;
# empty where none
proc arrival {pin side {transitions rise}} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach transition $transitions {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path eq "NULL" || $path eq ""} continue
    set time [$path arrival]
    if {abs($time) > 1e-3} continue
    set time [ps $time]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  return $found
}
