# Clock buffers are kept out of the 2 um strip along each memory's pin edge, where
# pin_channels.tcl removes the grid's via stacks, so that the rows there carry only the
# current of slower cells. In r20 the split leaf buffers that drive the register files'
# clock pins dropped VDD by 0.474% and VSS by 0.503% there at sign-off (limit 0.4%); r21
# moved those alone, and a leaf buffer of registers 1.1 um from a lower file's pin edge then
# dropped VDD by 0.580% and VSS by 0.630% (runs/21). Every buffer of the tree, the balancing
# chains included, now moves 2.5 um clear of the edge, within the memory's height and 1 um
# beyond it. Sourced after clock_balance.tcl; detailed placement legalizes the moves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(2.5 * $dbu)}]
set reach [expr {round(1.0 * $dbu)}]

set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend strips [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $reach}] \
    [$box xMin] [expr {[$box yMax] + $reach}]]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    $inst setLocation [expr {$x1 - [$box getDX]}] [$box yMin]
    incr moved
    break
  }
}
utl::info FLW 955 "$moved clock buffers moved 2.5 um clear of a memory's pin edge"
