# The shift phases come from a cascade of kit cells whose delay is the design. None of
# these cells may be resized or removed, and the nets inside a delay step may not be
# buffered. The nets that leave a step feed clock trees and stay free. A step's select
# drivers are held as well: the RTL gives each at most 8 multiplexer pins, and repair does
# not buffer the select, which case analysis holds. Names keep the netlist's escaped brackets.
#
# The clock multiplexers are left free. Their select is test_mode, which the flow leaves
# free, and repair could not buffer that net ahead of held pins. The tree builder also
# connects their inputs to the trunks.
#
# The scan retiming stages are held only while the partition has no Liberty view. Its scan
# inputs then count as no load, and the floorplan's dead-logic sweep would remove every
# inbound retiming stage. With the view they stay free, so that repair can buffer their
# long nets to the partitions and the tree builder can reach their clock pins.
set hold_retime [expr {[llength [get_lib_cells -quiet */ohp_port]] == 0}]

set block [ord::get_db_block]
set held 0
set held_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_tst_ctrl/(u_phase0_buf$|g_step\\?\[\d\\?\]\.u_dly_step/)} $name]
      && !($hold_retime && [string match {u_tst_ctrl/*u_scan_retime/*} $name])} continue
  $inst setDoNotTouch 1
  incr held
  if {![regexp {^u_tst_ctrl/g_step\\?\[\d\\?\]\.u_dly_step/} $name step]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set inside 1
    foreach load [$net getITerms] {
      if {[string first $step [[$load getInst] getName]] != 0} { set inside 0 }
    }
    if {$inside && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
}
utl::info FLW 950 "$held delay-line[expr {$hold_retime ? " and scan retiming" : ""}] cells and $held_nets delay-line nets held as they are"

# The hook nets of the top's scan chains stay as they are until post_global_place.tcl
# stitches the chains. Buffer removal would otherwise merge each phase 0 hook into its
# scan output.
set hooks 0
foreach net [$block getNets] {
  if {[regexp {^u_tst_ctrl/top_chain_si\\?\[\d+\\?\]$} [$net getName]]} {
    $net setDoNotTouch 1
    incr hooks
  }
}
utl::info FLW 951 "$hooks scan chain hook nets held until stitching"
