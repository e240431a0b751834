set scripts [file dirname [file normalize [info script]]]
set root [file dirname $scripts]
source [file join $scripts timing_common.tcl]

foreach name {PARTITION_MODE PARTITION_CORNER PARTITION_NETLIST PARTITION_SPEF PARTITION_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(PARTITION_MODE)
set corner $::env(PARTITION_CORNER)
set work $::env(PARTITION_WORK)
file mkdir $work
set sdc $root/sdc/ohp_port_$mode.sdc
foreach file [list $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $sdc] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}

corner_views $corner $work
checked "libraries" {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
}
checked "netlist" {
  read_verilog $::env(PARTITION_NETLIST)
  link_design ohp_port
}
checked "parasitics" {
  read_spef $::env(PARTITION_SPEF)
}

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
checked "constraints" {
  source $sdc
}

# Skew inside the partition is the latest minus the earliest rising arrival at the clock
# pins of its flops, latches and SRAMs, from the clk pin on, late analysis. The top's clock
# distribution gives it 60 ps at SS.
set budget 60.0
if {[info exists ::env(PARTITION_SKEW_BUDGET_PS)]} {
  set budget $::env(PARTITION_SKEW_BUDGET_PS)
}
set clock {}
foreach candidate [all_clocks] {
  set sources [get_property $candidate sources]
  if {[llength $sources] == 1 && [get_full_name $sources] eq "clk"} {
    lappend clock $candidate
  }
}
if {[llength $clock] != 1} {
  stop "[llength $clock] clocks at the clk port in $mode"
}
set clock_name [get_name $clock]
set_propagated_clock $clock
set arrivals {}
set listing {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  lappend listing [list $arrival [get_full_name $pin] [get_property $cell ref_name]]
}
set output [open $work/arrivals_${mode}_$corner.txt w]
foreach entry [lsort -real -index 0 $listing] {
  puts $output [format "%.1f %s %s" {*}$entry]
}
close $output
if {![llength $arrivals]} {
  stop "no register clock pins on $clock_name in $mode"
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "FIGURE partition_skew_%s_%s_ps %.1f" $mode $corner $skew]
puts [format "FIGURE partition_insertion_%s_%s_ps %.1f" $mode $corner $mean]
puts [format "%s at %s: %d clock pins, arrivals %.1f to %.1f ps from the clk pin, mean %.1f ps" \
  $clock_name $corner [llength $arrivals] $earliest $latest $mean]
if {$skew > $budget} {
  puts [format "FAIL partition clock skew %.1f ps in %s at %s, budget %.0f" $skew $mode $corner $budget]
  exit 1
}
puts "PASS partition clock skew in $mode at $corner"
