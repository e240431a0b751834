foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_SDC CLOCK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 953 "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set work $::env(CLOCK_WORK)
file mkdir $work
source [file join [file dirname [file normalize [info script]]] ../../scripts/timing_common.tcl]

# one corner a session
corner_views $corner $work
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slack with the constraints' derates
puts [format "FIGURE clock_setup_%s_ps %.1f" $corner [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "FIGURE clock_hold_%s_ps %.1f" $corner [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Skew and insertion are read without derate, from the clk pin to the clock pin of every
# register and memory of clk_sys; the memories are also listed apart.
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set block [ord::get_db_block]
set arrivals {}
set memory_arrivals {}
set listing {}
foreach pin [all_registers -clock clk_sys -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    lappend memory_arrivals $arrival
  }
  lappend arrivals $arrival
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  lappend listing [list $arrival [get_full_name $pin] [$leaf getName] [[$leaf getMaster] getName]]
}
if {![llength $arrivals]} {
  utl::error FLW 954 "no register clock pins on clk_sys"
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "FIGURE clock_skew_%s_ps %.1f" $corner [expr {$latest - $earliest}]]
puts [format "FIGURE clock_insertion_%s_ps %.1f" $corner $mean]
puts [format "clk_sys at %s: %d clock pins from %.1f to %.1f ps, mean %.1f ps" \
  $corner [llength $arrivals] $earliest $latest $mean]
if {[llength $memory_arrivals]} {
  puts [format "memories at %s: %d clock pins from %.1f to %.1f ps" $corner [llength $memory_arrivals] \
    [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals]]
}
set output [open $work/arrivals_$corner.txt w]
foreach entry [lsort -real -index 0 $listing] {
  puts $output [format "%.1f %s %s %s" {*}$entry]
}
close $output

# clock slew at every pin of the tree: buffers, dummy loads, gates and clock pins
set tree_pins [concat [get_pins -of_objects [get_cells {clkbuf_* clkload*}]] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name =~ *CLK"] [all_registers -clock clk_sys -clock_pins]]
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} { incr over }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "FIGURE clock_slew_%s_ps %.1f" $corner $worst_slew]
puts "FIGURE clock_slew_over_60_$corner $over"
puts "worst clock slew at $worst_pin"

# clock buffers in the tree
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr buffers }
}
puts "FIGURE clock_buffers $buffers"
