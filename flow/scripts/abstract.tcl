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
# the derates in place, for each clock that the model checks the input
# against: data delay and capture clock latency from a zero input delay on
# that clock alone, the same sum that write_timing_model forms. With input
# delays on every clock at once, the other clocks' paths crowded an
# endpoint's own check out of the search at the top.
set clock_of {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set clock_of [get_full_name $pin] [get_name $clock]
  }
}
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
set margins $work/${design}_$corner.checks
set out [open $margins w]
set checks 0
dict for {name clocks} $related {
  set port [get_ports $name]
  foreach clock [dict keys $clocks] {
    set worst {}
    set bound 0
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
          set key [list ${role}_$edge $rf]
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
      }
      unset_input_delay -$rf -clock $clock $port
    }
    foreach pin [[lindex [get_clocks $clock] 0] sources] {
      dict for {key value} $worst {
        puts $out [format "check %s %s %s %s %.5f" $name [get_full_name $pin] {*}$key $value]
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
