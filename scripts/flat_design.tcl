# sourced by flat_timing.tcl and clock_skew.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set not_run {}

source [file join [file dirname [file normalize [info script]]] timing_common.tcl]

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_PORT_NETLIST FLAT_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
file mkdir $work
foreach name {FLAT_TOP_SPEF FLAT_PORT_SPEF} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
set files [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PORT_NETLIST) $root/sdc/ohp_top_$mode.sdc]
foreach file [concat $files $::env(FLAT_TOP_SPEF) $::env(FLAT_PORT_SPEF)] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}

# physical views and liberty of the corner
corner_views $corner $work
checked "libraries" {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
}

# netlists
# The partitions stay hierarchical, so that each instance takes its own parasitics.
checked "netlists" {
  read_verilog $::env(FLAT_PORT_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -hier ohp_top
}
set partitions {}
foreach instance [[ord::get_db_block] getModInsts] {
  if {[regexp {^ohp_port(_u_port\d+)?$} [[$instance getMaster] getName]]} {
    lappend partitions [$instance getHierarchicalName]
  }
}
if {[llength $partitions] != 8} {
  stop "the top holds [llength $partitions] partition instances, 8 expected"
}

# parasitics, the partition's once for each instance
# The exported top netlist is flat, and its names hold the '/' of the synthesized
# hierarchy. Read under the SPEF's own divider '|', none of the top's nets was found (run
# t16: every D_NET warned); read under '/', the names resolve. Such a SPEF is read from a
# copy whose divider is '/'.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  if {$divider ne "/" && ![catch {exec grep -m1 -E {^\*[0-9]+ [^ ]*/} $file}]} {
    set copy [file join $::env(FLAT_WORK) [file rootname [file tail $file]]_divider.spef]
    file mkdir $::env(FLAT_WORK)
    exec sed {s|^\*DIVIDER .*|*DIVIDER /|} $file > $copy
    set file $copy
    set divider /
  }
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

if {$::env(FLAT_TOP_SPEF) eq "" || $::env(FLAT_PORT_SPEF) eq ""} {
  lappend not_run "parasitics: no SPEF given, so wires are ideal and clocks are not propagated"
  set ::clock_tree_built 0
} else {
  checked "parasitics" {
    read_parasitics $::env(FLAT_TOP_SPEF)
    foreach partition $partitions {
      read_parasitics $::env(FLAT_PORT_SPEF) -path $partition
    }
  }

  # A net that crosses a partition's edge is split over the two SPEFs at the partition's
  # pin, which is a hierarchical pin here, so neither part is attached to a driver inside
  # the partition. Such nets are timed with their pin loads alone, and the top's drivers
  # into a partition miss the partition's part. On t16 over r15 (func, SS) the 12,797
  # unannotated drivers were 6,917 dummy loads of the trees, whose outputs drive nothing,
  # 5,800 partition output drivers and 80 others; the 4,497 partly annotated ones were the
  # top's drivers into the partitions. The counts are reported, not judged.
  utl::redirectStringBegin
  report_parasitic_annotation
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation all unannotated partial]} {
    stop "no parasitic annotation report"
  }
  puts "FIGURE flat_unannotated_drivers_${mode}_$corner $unannotated"
  puts "FIGURE flat_partially_annotated_drivers_${mode}_$corner $partial"
  set ::clock_tree_built 1
}

# constraints of the mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
checked "constraints" {
  source $root/sdc/ohp_top_$mode.sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
