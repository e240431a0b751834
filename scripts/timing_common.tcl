# procs shared by the project's own timing scripts

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# A read that errs or warns stops the run. The physical cells have no Liberty, and the
# hierarchical link warns that it is new; both are expected. A caller may let more message
# numbers by, with its reason.
proc checked {what script {allowed {}}} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} error]
  set text [utl::redirectStringEnd]
  set problems {}
  foreach line [split $text \n] {
    if {[regexp {ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\w* has no liberty cell} $line]} continue
    if {[regexp {ORD-0011\]} $line]} continue
    if {[regexp {\[\w+ (\w+-\d+)\]} $line -> number] && $number in $allowed} continue
    if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
      lappend problems $line
    }
  }
  if {$failed} {
    lappend problems $error
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 9] \n]
    stop "$what: [llength $problems] errors or warnings"
  }
}

# physical views and liberty of a corner, set in the caller as lefs and libraries
proc corner_views {corner work} {
  upvar 1 lefs lefs libraries libraries
  # The run-time copy of each sequential library drops the condition on the clock gate's
  # CLK to GCLK arc. With ENA or SE held at 1 that arc is otherwise disabled, and every
  # gated register would go untimed.
  suppress_message STA 1212
  set platform $::env(FLOW_HOME)/platforms/asap7
  set nldm $platform/lib/NLDM
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs {*}[glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
  }
  set libraries {}
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    foreach vt {RVT LVT SLVT} {
      lappend libraries $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
  }
  file mkdir $work/liberty
  foreach vt {RVT LVT SLVT} {
    set source $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {![file isfile $source]} {
      stop "missing $source"
    }
    set copy $work/liberty/[file tail $source]
    set input [open $source]
    set text [read $input]
    close $input
    if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
      stop "no clock gate condition in $source"
    }
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    lappend libraries $copy
  }
  foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram_256x64} {
    lappend lefs $platform/lef/$macro.lef
    lappend libraries $nldm/$macro.lib
  }
  foreach library $libraries {
    if {![file isfile $library]} {
      stop "missing $library"
    }
  }
}
