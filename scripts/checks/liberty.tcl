# standard cells of the corner, from the kit or from CHECK_LIBERTY
# The kit's clock gates (ICGx*) state their CLK to GCLK arcs under the
# condition ENA + !ENA * SE. With scan_en held at 1 in shift, the timer then
# passes no clock edge through a gate and leaves every register behind one
# untimed. The sequential libraries are therefore read from copies under the
# build folder without that condition, as sign-off and the top's ECO read
# them. A library in which a clock gate lacks the condition, or another cell
# carries it, is refused, since its copy would not be the library intended
# (the kit's sequential libraries hold it four times in each of their ten
# gates).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info exists ::env(CHECK_LIBERTY)] && $::env(CHECK_LIBERTY) ne ""} {
  set lib_dir $::env(CHECK_LIBERTY)
}
set tag [dict get {slow SS fast FF} $corner]
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set gate_arcs 0
# the releases that the platform's configuration names
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {kind release} $releases {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      puts "FAIL  inputs  [llength $found] liberty files for $kind $vt $tag"
      exit 1
    }
    set file [lindex $found 0]
    if {$kind eq "SEQ"} {
      set text [exec zcat -f $file]
      set count [regexp -all -- ***=$gate_condition $text]
      set starts [regexp -all -indices -inline {\mcell\s*\(\s*"?([A-Za-z0-9_]+)} $text]
      set in_gates 0
      set gates 0
      set cells [expr {[llength $starts] / 2}]
      for {set i 0} {$i < $cells} {incr i} {
        set begin [lindex $starts [expr {2 * $i}] 0]
        set cell [string range $text {*}[lindex $starts [expr {2 * $i + 1}]]]
        set end [expr {$i + 1 < $cells ? [lindex $starts [expr {2 * $i + 2}] 0] - 1 : [string length $text]}]
        set in_cell [regexp -all -- ***=$gate_condition [string range $text $begin $end]]
        if {[string match ICG* $cell]} {
          incr gates
          if {$in_cell == 0} {
            puts "FAIL  inputs  clock gate $cell without the condition '$gate_condition' in $file"
            exit 1
          }
          incr in_gates $in_cell
        }
      }
      if {$in_gates != $count} {
        puts "FAIL  inputs  [expr {$count - $in_gates}] of $count conditions '$gate_condition' outside the clock gates in $file"
        exit 1
      }
      puts "note  inputs  [file tail $file]: $count conditions in $gates clock gates"
      incr gate_arcs $count
      file mkdir $root/build/checks/liberty
      set file $root/build/checks/liberty/[file tail [regsub {\.gz$} $file {}]]
      # written aside and renamed, since sessions run side by side
      set out [open $file.[pid] w]
      puts $out [string map [list $gate_condition {}] $text]
      close $out
      file rename -force $file.[pid] $file
    }
    read_liberty $file
  }
}
puts "note  inputs  $gate_arcs clock gate arcs read without their condition"
