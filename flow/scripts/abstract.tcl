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

# check margins with the level's derates
# write_timing_model sets the SDC's derates aside for every arc. The
# clock-to-output and clock tree arcs keep it that way, so that the level
# above derates them once. The level above applies no derate to a check
# arc, so each input's setup and hold margins are measured again here with
# the derates in place: data delay and capture clock latency from a zero
# input delay on each clock, the same sum that write_timing_model forms.
# A path that set_max_delay turns into a bound within its own clock is no
# check, and its pin and clock are listed as a bound.
set margins $work/${design}_$corner.checks
set out [open $margins w]
set clock_pins {}
foreach clock [all_clocks] {
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  dict set clock_pins [get_name $clock] $sources
}
set clock_sources [concat {*}[dict values $clock_pins]]
# an endpoint has a path from every clock's input delay at each transition,
# and the check of its own clock must not fall outside the count
set path_count [expr {2 * [llength [all_clocks]] + 2}]
set checks 0
set bounds {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_sources} continue
  set worst {}
  foreach rf {rise fall} {
    foreach clock [all_clocks] {
      set_input_delay 0 -$rf -clock $clock -add_delay $port
    }
    # each search frees the path ends of the one before
    foreach side {max min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count $path_count] {
        set target [$end target_clk]
        if {$target eq "NULL"} continue
        set target_name [get_name $target]
        set launch [lindex [[$end path] tag] 3]
        if {[$end is_path_delay]} {
          if {$launch eq $target_name} {
            dict set bounds [list $name $target_name] 1
          }
          continue
        }
        if {![$end is_check] || $launch ne $target_name} continue
        set role [$end check_role]
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set value [expr {$role eq "setup" ? $arrival - $latency : $latency - $arrival}]
        set value [expr {($value + [$end margin]) * 1e12}]
        set key [list $target_name ${role}_$edge $rf]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
    }
    foreach clock [all_clocks] {
      unset_input_delay -$rf -clock $clock $port
    }
  }
  dict for {key value} $worst {
    lassign $key target type rf
    foreach pin [dict get $clock_pins $target] {
      puts $out [format "check %s %s %s %s %.5f" $name $pin $type $rf $value]
      incr checks
    }
  }
}
foreach key [dict keys $bounds] {
  lassign $key name target
  foreach pin [dict get $clock_pins $target] {
    puts $out "bound $name $pin"
  }
}
close $out
puts "abstract: $checks check margins with derates in $margins"

# the view is the model with those margins in its check arcs
exec python3 $::env(WPS_HOME)/flow/scripts/view_checks.py $model $margins $views/${design}_$corner.lib >@ stdout

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
