source [file join [file dirname [file normalize [info script]]] timing_common.tcl]

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {AUDIT_DESIGN AUDIT_MODE AUDIT_CORNER AUDIT_ODB AUDIT_SPEF AUDIT_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set design $::env(AUDIT_DESIGN)
set mode $::env(AUDIT_MODE)
set corner $::env(AUDIT_CORNER)
set work $::env(AUDIT_WORK)
file mkdir $work
set sdc [expr {[info exists ::env(AUDIT_SDC)] ? $::env(AUDIT_SDC) : "$root/sdc/${design}_$mode.sdc"}]
set views [expr {[info exists ::env(AUDIT_VIEWS)] ? $::env(AUDIT_VIEWS) : ""}]
foreach file [concat $::env(AUDIT_ODB) $::env(AUDIT_SPEF) $sdc $views] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}
set failed 0
proc miss {message} {
  puts "FAIL $message"
  set ::failed 1
}

# database and liberty
# The top's SDC derates the memories, which lie inside the partitions, so their liberty is
# read at the top too, where no master uses it (ORD-2056).
checked "database" {
  read_db $::env(AUDIT_ODB)
}
corner_views $corner $work
checked "libraries" {
  foreach library [concat $libraries $views] {
    read_liberty $library
  }
} {ORD-2056}
checked "parasitics" {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(AUDIT_SPEF)] 1]
  read_spef $::env(AUDIT_SPEF)
  sta::set_path_divider /
}

# constraints
# The top's clk_sys and scan clocks have no common period within the timer's search
# (STA-1010). Every path between them carries a maximum delay, so the warning is let by.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1

# the clock that each port is timed against, taken from the SDC's port delays
set port_clock {}
foreach command {set_input_delay set_output_delay} {
  rename $command ::audit_$command
  proc $command {args} [format {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    if {[lsearch -exact $args -clock] >= 0} {
      foreach port [lindex $args end] {
        dict set ::port_clock [get_full_name $port] \
          [expr {[regexp {^_[0-9a-f]+_p_} $clock] ? [get_full_name $clock] : $clock}]
      }
    }
    uplevel 1 [list ::audit_%s {*}$args]
  } $command]
}

checked "constraints" {
  source $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  report_wns
} {STA-1010}

# every endpoint constrained, every register clocked, no loop
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [utl::redirectStringEnd]
set channel [open $work/check_setup_${mode}_$corner.rpt w]
puts $channel $setup_report
close $channel
set findings [lsearch -all -inline -regexp [split $setup_report \n] {^Warning|^Error}]
puts "FIGURE audit_setup_findings_${mode}_$corner [llength $findings]"
if {[llength $findings]} {
  puts [join [lrange [split [string trim $setup_report] \n] 0 19] \n]
  miss "check_setup in $mode at $corner: [join $findings {; }]"
}

# clock-pin slew at the typical corner
if {$corner eq "TT"} {
  set slew_limit 60.0
  set worst 0.0
  set worst_pin ""
  set over 0
  set clock_pins [all_registers -clock_pins]
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      stop "no slew at [get_full_name $pin]: '$slew'"
    }
    if {$slew > $slew_limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "FIGURE audit_clock_slew_%s_ps %.1f" $mode $worst]
  if {$over} {
    miss [format "clock slew in %s at TT: %.1f ps at %s, %d of %d clock pins over %.0f ps" \
      $mode $worst $worst_pin $over [llength $clock_pins] $slew_limit]
  }
}

# Registers on port paths against the mean arrival of their clock: within 5% of the period
# or 30 ps, whichever is more (AUDIT_PORT_TOLERANCE_PS sets another bound). A register counts
# where its clock is the one its port is timed against. Partitions and memories are no
# registers here.
set latency {}
set mean {}
set allowed {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} continue
  dict set mean $name [lindex [dict values $means] 0]
  dict set allowed $name [expr {[info exists ::env(AUDIT_PORT_TOLERANCE_PS)] ? $::env(AUDIT_PORT_TOLERANCE_PS) * 1e-12
                                 : max(0.05 * [get_property $clock period] * 1e-12, 30e-12)}]
  dict for {pin corners} $pins {
    dict set latency [get_full_name [$pin instance]] [list $name [lindex [dict values $corners] 0]]
  }
}
if {![dict size $latency]} {
  stop "no register with a propagated clock in $mode at $corner"
}
set judged 0
set worst 0.0
set worst_text ""
set over {}
set worst_over 0.0
set worst_over_text ""
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}

# registers reached from a port through wires and gates, forward from an input and
# backward from an output
proc port_registers {port direction} {
  set start [lindex [lsearch -all -inline -not -regexp [[sta::get_port_pin $port] vertices] {^(|NULL)$}] 0]
  if {$start eq ""} { stop "no timing vertex at port [get_full_name $port]" }
  set waiting [list $start]
  set seen [dict create $start 1]
  set found {}
  while {[llength $waiting]} {
    set vertex [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    set edges [expr {$direction eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      set next [expr {$direction eq "input" ? [$edge to] : [$edge from]}]
      if {$role in {wire combinational}} {
        if {![dict exists $seen $next] && [sta::pin_sim_logic_value [$next pin]] ni {0 1}} {
          dict set seen $next 1
          lappend waiting $next
        }
      } elseif {$direction eq "output" && $role in {{Reg Clk to Q} {Latch En to Q} {Latch D to Q}}} {
        dict set found [get_full_name [[[$edge from] pin] instance]] 1
      }
    }
    $edges finish
    if {$direction eq "input"} {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] in {setup hold}} {
          dict set found [get_full_name [[$vertex pin] instance]] 1
        }
      }
      $edges finish
    }
  }
  return [dict keys $found]
}

foreach port [get_ports *] {
  if {[dict exists $clock_sources [get_full_name $port]]} continue
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  if {![dict exists $port_clock [get_full_name $port]]} continue
  foreach instance [port_registers $port $direction] {
    if {![dict exists $latency $instance]} continue
    lassign [dict get $latency $instance] clock time
    if {$clock ne [dict get $port_clock [get_full_name $port]]} continue
    set error [expr {$time - [dict get $mean $clock]}]
    incr judged
    if {abs($error) > abs($worst)} {
      set worst $error
      set worst_text "[get_full_name $port] at $instance on $clock"
    }
    if {abs($error) > [dict get $allowed $clock]} {
      dict set over [regsub {\[\d+\]$} [get_full_name $port] {}] 1
      if {abs($error) > abs($worst_over)} {
        set worst_over $error
        set worst_over_text "[get_full_name $port] at $instance on $clock"
      }
    }
  }
}
puts [format "FIGURE audit_port_register_error_%s_%s_ps %.1f" $mode $corner [expr {$worst * 1e12}]]
puts "FIGURE audit_port_registers_${mode}_$corner $judged"
if {[dict size $over]} {
  miss [format "port registers in %s at %s: %.1f ps off their clock's mean, %s; ports %s" \
    $mode $corner [expr {$worst_over * 1e12}] $worst_over_text [join [dict keys $over] {, }]]
}

# Exceptions in the mode's SDC: each has a comment in the lines right above its group or
# at its end, and each path exception names where it applies. The text is the same at every
# corner, so the SS session reads it.
if {$corner eq "SS"} {
  set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
    set_case_analysis set_disable_timing set_clock_groups create_generated_clock set_logic_zero
    set_logic_one set_clock_sense set_sense}
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set commented 0
  set statement ""
  set exceptions 0
  foreach line $lines {
    set trimmed [string trim $line]
    if {$statement eq ""} {
      if {$trimmed eq ""} {
        set commented 0
        continue
      }
      if {[string match #* $trimmed]} {
        set commented 1
        continue
      }
    }
    append statement " " [string trimright $trimmed \\]
    if {[string match *\\ $trimmed]} continue
    set command [lindex [split [string trim $statement]] 0]
    if {$command in $exception_commands} {
      incr exceptions
      if {!$commented && ![regexp {;\s*#} $statement]} {
        miss "exception without a comment in [file tail $sdc]: [string trim $statement]"
      }
      if {$command in {set_false_path set_multicycle_path set_max_delay set_min_delay}
          && ![regexp -- {-(from|to|through)\M} $statement]} {
        miss "exception with no -from, -to or -through in [file tail $sdc]: [string trim $statement]"
      }
    }
    set statement ""
  }
  puts "FIGURE audit_exceptions_$mode $exceptions"
}

if {$failed} {
  exit 1
}
puts "PASS timing audit of $design in $mode at $corner"
