source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# Skew is the latest minus the earliest rising arrival at the clock pins of the flops and
# latches and SRAMs of one clock, across every level, and is judged against the
# specification's 100 ps. All arrivals are taken from the late analysis, so
# the figure is the spread of the tree and not the OCV derate between its two halves.
# Each shift phase is made from the one before, so a phase also reaches the registers of
# every later phase. Its own registers are those that the next phase does not reach.
if {$mode eq "func"} {
  set clocks {clk_sys}
  dict set registers clk_sys [all_registers -clock clk_sys -clock_pins]
} else {
  set clocks {scan_ph0 scan_ph1 scan_ph2 scan_ph3}
  set later [dict create]
  foreach clock [lreverse $clocks] {
    set own {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      if {![dict exists $later $name]} {
        lappend own $pin
      }
      dict set later $name 1
    }
    dict set registers $clock $own
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# The parts are reported against the budgets of the top's clock distribution and are not
# judged here: 60 ps inside a partition (judged on the partition alone by
# partition_skew.tcl) and 40 ps between the top's own leaves and the partitions.
set inside_budget 60.0
set top_budget 40.0

set failed 0
foreach clock $clocks {
  set arrivals {}
  set level_arrivals [dict create]
  foreach pin [dict get $registers $clock] {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set level top
    if {[regexp {^([^/\\]+)/} [get_full_name $pin] -> prefix] && $prefix in $partitions} {
      set level $prefix
    }
    dict lappend level_arrivals $level $arrival
  }
  if {[llength $arrivals] == 0} {
    stop "no register clock pins on $clock in $mode"
  }

  # flat, judged
  set skew [spread $arrivals]
  puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $clock $corner $skew]
  puts [format "%s at %s: %d clock pins, arrivals %.1f to %.1f ps" $clock $corner [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  if {$skew > 100.0} {
    puts [format "FAIL clock skew of %s at %s is %.1f ps, limit 100" $clock $corner $skew]
    set failed 1
  }

  # inside each partition, and each partition's clock pin, taken at its first cells
  set served [lsort [lsearch -all -inline -not [dict keys $level_arrivals] top]]
  set inside_worst 0.0
  set inside_where ""
  set pin_arrivals {}
  set partition_arrivals {}
  foreach partition $served {
    set values [dict get $level_arrivals $partition]
    set inside [spread $values]
    if {$inside >= $inside_worst} {
      set inside_worst $inside
      set inside_where $partition
    }
    lappend partition_arrivals {*}$values
    set entry {}
    foreach load [get_pins -quiet -of_objects [get_nets [dict get $partition_pin_net $partition clk]] -filter "direction==input"] {
      if {[string match $partition/* [get_full_name $load]]} {
        lappend entry [get_property $load arrival_max_rise]
      }
    }
    if {![llength $entry]} {
      stop "no cell of $partition on the net at its clk pin"
    }
    lappend pin_arrivals [tcl::mathfunc::min {*}$entry]
    puts [format "  %s: %d clock pins, clk pin %.1f ps, registers %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
      $partition [llength $values] [tcl::mathfunc::min {*}$entry] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [mean $values] $inside]
  }
  if {[llength $served]} {
    puts [format "FIGURE clock_skew_inside_partition_%s_%s_ps %.1f" $clock $corner $inside_worst]
    puts [format "%s at %s: inside a partition at most %.1f ps (%s), budget %.0f: %s" $clock $corner \
      $inside_worst $inside_where $inside_budget [expr {$inside_worst <= $inside_budget ? "within" : "over"}]]
    puts [format "FIGURE clock_skew_partition_pins_%s_%s_ps %.1f" $clock $corner [spread $pin_arrivals]]
    puts [format "%s at %s: partitions' clk pins %.1f to %.1f ps, %.1f ps apart" $clock $corner \
      [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] [spread $pin_arrivals]]
  }

  # the top's own leaves against the mean arrival at the partitions' registers
  if {[dict exists $level_arrivals top] && [llength $served]} {
    set reference [mean $partition_arrivals]
    set offsets {}
    foreach arrival [dict get $level_arrivals top] {
      lappend offsets [expr {$arrival - $reference}]
    }
    set early [tcl::mathfunc::min {*}$offsets]
    set late [tcl::mathfunc::max {*}$offsets]
    set top_worst [expr {max(abs($early), abs($late))}]
    puts [format "FIGURE clock_skew_top_leaves_%s_%s_ps %.1f" $clock $corner $top_worst]
    puts [format "%s at %s: %d top clock pins from %.1f to %+.1f ps of the partitions' mean %.1f ps, budget %.0f: %s" \
      $clock $corner [llength $offsets] $early $late $reference $top_budget \
      [expr {$top_worst <= $top_budget ? "within" : "over"}]]
  }
}

foreach item $not_run {
  puts "NOT RUN $item"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock skew in $mode at $corner"
