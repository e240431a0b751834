# Global routing can leave a net that crosses a partition on M3 over it, where the partition
# leaves the top no track, and detailed routing then jogs on M6 across the partition's supply
# pins. The net's guides between the two channel rows are replaced by one M7 column (net,
# column and both rows in um, on the gcell grid).
proc column_guides {name column south north} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set gcell [expr {round(0.57 * $dbu)}]
  lassign [lmap value [list $column $south $north] {expr {round($value * $dbu)}}] x y1 y2
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 1204 "no net $name for new guides" }
  set keep {}
  set dropped 0
  set pins_x {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    if {[$box yMax] > $y1 + $gcell && [$box yMin] < $y2} {
      incr dropped
      continue
    }
    if {([$box yMin] == $y1 || [$box yMin] == $y2) && [$box yMax] - [$box yMin] == $gcell} {
      if {[$layer getName] eq "M1"} { lappend pins_x [$box xMin] [$box xMax] }
    }
    lappend keep [list $layer [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {!$dropped || ![llength $pins_x]} { utl::error FLW 1208 "$name has no branch between the rows to draw again" }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach box $keep {
    lassign $box layer via x1 b1 x2 b2
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $b1 $x2 $b2] 0
  }

  # runs along both rows, a via stack at the column and at each pin's gcell, and the column
  set layers [lmap layer_name {M1 M2 M3 M4 M5 M6 M7} { $tech findLayer $layer_name }]
  set west [tcl::mathfunc::min $x {*}$pins_x]
  set east [tcl::mathfunc::max [expr {$x + $gcell}] {*}$pins_x]
  set stacks [list [list $x 1]]
  foreach pin_x [lsort -unique -integer $pins_x] {
    if {($pin_x - $west) % $gcell == 0 && $pin_x < $east} { lappend stacks [list $pin_x 0] }
  }
  foreach row [list $y1 $y2] {
    foreach layer_name {M2 M4 M6} {
      set layer [$tech findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $west $row $east [expr {$row + $gcell}]] 0
    }
    foreach stack $stacks {
      lassign $stack stack_x bottom
      for {set index $bottom} {$index < 6} {incr index} {
        odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] \
          [odb::new_Rect $stack_x $row [expr {$stack_x + $gcell}] [expr {$row + $gcell}]] 0
      }
    }
  }
  set m7 [lindex $layers 6]
  odb::dbGuide_create $net $m7 $m7 [odb::new_Rect $x $y1 [expr {$x + $gcell}] [expr {$y2 + $gcell}]] 0
  utl::info FLW 1207 "$name: $dropped guide boxes between the rows replaced by a column on M7 at $column um"
  return $net
}
