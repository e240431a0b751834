# Clock spread of a tree-stage database in three parts: inside a partition, between the
# top's registers and the partitions' flops at their mean, and flat. One corner and mode a
# session, from CLOCK_ODB, CLOCK_LIBS, CLOCK_CORNER, CLOCK_MODE, CLOCK_SDC and
# CLOCK_INSERTION (clock_insertion.tcl's result for the corner).

foreach name {CLOCK_ODB CLOCK_LIBS CLOCK_CORNER CLOCK_MODE CLOCK_SDC CLOCK_INSERTION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1032 "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)

foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
source $::env(CLOCK_INSERTION)
set insertion [dict get $::port_insertion $corner]

# wires as post_cts.tcl estimates them, or with CLOCK_WIRE=platform as the platform does
source $::env(PLATFORM_DIR)/setRC.tcl
if {![info exists ::env(CLOCK_WIRE)] || $::env(CLOCK_WIRE) ne "platform"} {
  set_wire_rc -clock -layer M7
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(CLOCK_MODE)
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partition's flops are its clk pin's arrival plus its insertion, taken late as the top's
# arrivals are, with the SDC's late derate.
set late 1.05
set block [ord::get_db_block]

proc late_arrivals {vertex} {
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock
    dict set found $clock $time
  }
  return $found
}

# channels between the partitions
source [file join [file dirname [info script]] channels.tcl]
set channels [channel_centres $block]

sta::worst_slack_cmd max
if {$::env(CLOCK_MODE) eq "func"} {
  set clocks {clk_sys}
} else {
  set clocks {scan_ph0 scan_ph1 scan_ph2 scan_ph3}
}

# arrival of every register clock pin and partition clk pin under each clock
set reached [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  dict for {clock time} [late_arrivals [lindex [$pin vertices] 0]] {
    dict set reached $clock [get_full_name $pin] [list top [channel_of $::channels $inst] $time]
  }
}
foreach inst $partitions {
  set pin [get_pins [$inst getName]/clk]
  dict for {clock time} [late_arrivals [lindex [$pin vertices] 0]] {
    dict set reached $clock [get_full_name $pin] [list port [$inst getName] $time]
  }
}

# A phase also reaches every later phase's registers through the cascade, so its own are
# those that the next phase does not reach.
set own [dict create]
set later [dict create]
foreach clock [lreverse $clocks] {
  set pins {}
  if {[dict exists $reached $clock]} {
    dict for {name entry} [dict get $reached $clock] {
      if {![dict exists $later $name]} { dict set pins $name $entry }
    }
    dict for {name entry} [dict get $reached $clock] { dict set later $name 1 }
  }
  dict set own $clock $pins
}

proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }

foreach clock $clocks {
  set pins [dict get $own $clock]
  if {![dict size $pins]} { utl::error FLW 1033 "no register reached by $clock" }
  set leaves [dict create]
  set ports {}
  set mean_points {}
  set span_points {}
  dict for {name entry} $pins {
    lassign $entry kind where time
    if {$kind eq "top"} {
      dict lappend leaves $where $time
      lappend mean_points $time
      lappend span_points $time
    } else {
      lappend ports [list $where $time]
      lappend mean_points [expr {$time + $late * [dict get $insertion mean]}]
      lappend span_points [expr {$time + $late * [dict get $insertion min]}] [expr {$time + $late * [dict get $insertion max]}]
    }
  }
  foreach item [lsort -index 0 $ports] {
    lassign $item name time
    puts "$clock $corner partition $name clk [ps $time] ps, flops at mean [ps [expr {$time + $late * [dict get $insertion mean]}]] ps"
  }
  dict for {channel times} $leaves {
    puts [format "%s %s top %s: %d registers, %s to %s ps, mean %s ps" $clock $corner $channel [llength $times] \
      [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]] \
      [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]]
  }
  set inside [expr {$late * ([dict get $insertion max] - [dict get $insertion min])}]
  set between [expr {[tcl::mathfunc::max {*}$mean_points] - [tcl::mathfunc::min {*}$mean_points]}]
  set flat [expr {[tcl::mathfunc::max {*}$span_points] - [tcl::mathfunc::min {*}$span_points]}]
  puts "FIGURE clock_inside_partition_${clock}_${corner}_ps [ps $inside]"
  puts "FIGURE clock_top_to_partitions_${clock}_${corner}_ps [ps $between]"
  puts "FIGURE clock_flat_${clock}_${corner}_ps [ps $flat]"
}

# slack of the session
foreach side {min max} name {hold setup} {
  puts [format "FIGURE %s_%s_%s_ps %.1f" $name $::env(CLOCK_MODE) $corner [sta::worst_slack -$side]]
  puts [format "FIGURE %s_endpoints_%s_%s %d" $name $::env(CLOCK_MODE) $corner [sta::endpoint_violation_count $side]]
}
if {[info exists ::env(CLOCK_PATHS)]} {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $::env(CLOCK_PATHS)_hold.rpt
  report_checks -path_delay min -format full_clock_expanded >> $::env(CLOCK_PATHS)_hold.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(CLOCK_PATHS)_setup.rpt
  report_checks -path_delay max -format full_clock_expanded >> $::env(CLOCK_PATHS)_setup.rpt
  if {$::env(CLOCK_MODE) eq "func"} {
    report_checks -path_delay max -from [get_ports {fec_p*_data[*] fec_p*_valid[*]}] -format full_clock_expanded \
      > $::env(CLOCK_PATHS)_fec.rpt
  }
}
