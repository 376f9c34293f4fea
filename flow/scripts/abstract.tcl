# timing and physical views of a level, one corner a session: with several
# corners loaded, every view gets the slow corner's clock-to-output times.
# the SDC is the flow's, with the test inputs free, so that one view holds
# the paths of both modes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set stem $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set stage [string index $stem 0]
if {$stage >= 6} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set ::clock_tree_built 1
}

# write_timing_model would count the SDC's driving cell into every arc,
# which hides hold at the next level up, so the driving cell is dropped here.
# the port budgets are dropped too: write_timing_model sets them aside
# anyway, and the check margins below need input delays of their own.
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}
read_sdc $::env(WPS_HOME)/constraints/$design.func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# the level's own insertion delay stays in the arcs, a source latency doesn't
set_clock_latency -source 0 [all_clocks]
set views $::env(WPS_VIEWS)
file mkdir $views
set work $::env(OBJECTS_DIR)/views
file mkdir $work
set model $work/${design}_$corner.model.lib
write_timing_model -library_name ${design}_$corner $model

# clock sources, supplies and corner
set clock_of {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set clock_of [get_full_name $pin] [get_name $clock]
  }
}
set margins $work/${design}_$corner.checks
set out [open $margins w]
puts $out "corner $corner"
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    puts $out "supply [$bterm getName]"
  }
}

# input slew limits
# Each data input gets the tightest max_transition of the cells that its
# net reaches, less what the level's own wire adds on the way. A ramp far
# over every limit goes on all data inputs at once, so that every first
# cell is reported with its slack, and the input's limit is the ramp plus
# the worst of them. This holds because the wire adds its Elmore delay
# times ln 9 to any ramp. Clock inputs get no limit, since the level above
# builds its tree to its own, and neither do inputs that no cell reads (the
# top's unused APB and parser bits).
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_of [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set ramp 1000.0
set_input_transition [sta::time_sta_ui [expr {$ramp * 1e-12}]] $data_inputs
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set_input_transition 0 $data_inputs
set slack_of {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)$} $line -> pin slack]} {
    dict set slack_of $pin [expr {[sta::time_ui_sta $slack] * 1e12}]
  }
}
set limit_of {}
foreach port $data_inputs {
  set name [get_full_name $port]
  set worst {}
  set first -
  set loads 0
  set net [[[sta::get_port_pin $port] term] net]
  if {$net ne "NULL"} {
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $net]]] {
      if {[get_property $load direction] ne "input"} continue
      incr loads
      set pin [get_full_name $load]
      if {![dict exists $slack_of $pin]} continue
      if {$worst eq "" || [dict get $slack_of $pin] < $worst} {
        set worst [dict get $slack_of $pin]
        set first $pin
      }
    }
  }
  if {$loads == 0} {
    puts $out "unread $name"
    continue
  }
  if {$worst eq ""} {
    puts $out "limit $name none"
    continue
  }
  set limit [expr {int(floor($ramp + $worst))}]
  dict set limit_of $name $limit
  puts $out "limit $name $limit $first"
}
if {[dict size $limit_of] > 0} {
  puts "abstract: [dict size $limit_of] input slew limits, [tcl::mathfunc::min {*}[dict values $limit_of]]\
    to [tcl::mathfunc::max {*}[dict values $limit_of]] ps"
}

# check margins with the level's derates
# write_timing_model sets the SDC's derates aside for every arc. The
# clock-to-output and clock tree arcs keep it that way, so that the level
# above derates them once. The level above applies no derate to a check
# arc, so each input's setup and hold margins are measured again here with
# the derates in place, for each clock that the model checks the input
# against: data delay and capture clock latency from a zero input delay on
# that clock alone, the same sum that write_timing_model forms. With input
# delays on every clock at once, the other clocks' paths crowded an
# endpoint's own check out of the search at the top.
# write_timing_model takes the margins at an ideal input edge. Up to the
# input's limit they move by as much as 108 ps for setup at SS and 72 ps
# for hold at FF, so each margin is measured at several input slews and
# written as a table over the input's transition. A scalar setup arc at the
# limit would cost every fast input as much. The kit's cell tables step at
# 80 and 160 ps, and the margins are close to linear between those points.
set check_slews {0 80 160}
set related {}
set model_file [open $model]
while {[gets $model_file line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock_pin]} continue
  if {[regexp {^\s*timing_type\s*:\s*(setup|hold)_} $line]} {
    dict set related $pin [dict get $clock_of $clock_pin] 1
  }
}
close $model_file

# a path that set_max_delay bounds within its own clock is no check, and
# its pin and clock are listed as a bound
set checks 0
dict for {name clocks} $related {
  set port [get_ports $name]
  set slews {0}
  if {[dict exists $limit_of $name]} {
    set limit [dict get $limit_of $name]
    set slews [concat [lmap slew $check_slews {expr {$slew < $limit ? $slew : [continue]}}] $limit]
  }
  foreach clock [dict keys $clocks] {
    set worst {}
    set bound 0
    foreach slew $slews {
      set_input_transition [sta::time_sta_ui [expr {$slew * 1e-12}]] $port
      foreach rf {rise fall} {
        set_input_delay 0 -$rf -clock $clock $port
        # each search frees the path ends of the one before
        foreach side {max min} {
          foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
              -endpoint_path_count 4] {
            set target [$end target_clk]
            if {$target eq "NULL" || [get_name $target] ne $clock} continue
            if {[$end is_path_delay]} {
              set bound 1
              continue
            }
            if {![$end is_check]} continue
            set role [$end check_role]
            set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set value [expr {$role eq "setup" ? $arrival - $latency : $latency - $arrival}]
            set value [expr {($value + [$end margin]) * 1e12}]
            set key [list ${role}_$edge $rf $slew]
            if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
              dict set worst $key $value
            }
          }
        }
        unset_input_delay -$rf -clock $clock $port
      }
    }
    set_input_transition 0 $port
    foreach pin [[lindex [get_clocks $clock] 0] sources] {
      dict for {key value} $worst {
        puts $out [format "check %s %s %s %s %s %.5f" $name [get_full_name $pin] {*}$key $value]
        incr checks
      }
      if {$bound} {
        puts $out "bound $name [get_full_name $pin]"
      }
    }
  }
}
close $out
puts "abstract: $checks check margins with derates in $margins"

# the view is the model with those margins in its check arcs
exec python3 $::env(WPS_HOME)/flow/scripts/view_checks.py $model $margins $views/${design}_$corner.lib >@ stdout

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
