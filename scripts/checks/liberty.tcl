# standard cells of the corner, from the kit or from CHECK_LIBERTY
# The kit's clock gates (ICGx*) state their CLK to GCLK arcs under the
# condition ENA + !ENA * SE. With scan_en held at 1 in shift, the timer then
# passes no clock edge through a gate and leaves every register behind one
# untimed. The sequential libraries are therefore read from copies under the
# build folder without that condition, as sign-off and the top's ECO read
# them. A library with clock gates but without the condition is refused,
# since its copy would not be the library intended.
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
      if {$count == 0 && [string first ICGx $text] >= 0} {
        puts "FAIL  inputs  clock gates without the condition '$gate_condition' in $file"
        exit 1
      }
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
