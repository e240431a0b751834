# memory clock pins back on the nearest leaf of the tree, registers' or clock gates'
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk(_regs)?$} [$net getName]]} continue
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  lappend leaves [list $net $x $y]
}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 933 "no register tree leaf for $inst_name/$pin_name" }
  $iterm connect $best
}
utl::info FLW 932 "[llength $::sram_clock_pins] memory clock pins on [llength $leaves] leaves of the register tree"

source [file join [file dirname [info script]] split_leaves.tcl]

# early branches delayed to the latest, before hold repair sees the tree
source [file join [file dirname [info script]] clock_balance.tcl]

# clock buffers, the balancing chains included, out of the memories' pin-edge strips
source [file join [file dirname [info script]] memory_leaves.tcl]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, which exists only now. The SDC is read
# again before timing repair, so that its port delays take their reference pins.
read_sdc $::env(PORT_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# tree and repair buffers take their supply pins
global_connect
