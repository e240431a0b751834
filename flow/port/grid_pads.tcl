# M3 and M4 landing pads of the grid whose vias were all removed with a cut strap or a pin
# channel's stacks. Each was left floating (PSM-0038, runs/13).
proc remove_floating_pads {block} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      # via corners by layer, in 1 um bins
      set vias [dict create]
      set pads {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} { set via [$sbox getTechVia] }
          foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
            if {$layer ni {M3 M4}} continue
            for {set x [expr {[$sbox xMin] / 1000}]} {$x <= [$sbox xMax] / 1000} {incr x} {
              for {set y [expr {[$sbox yMin] / 1000}]} {$y <= [$sbox yMax] / 1000} {incr y} {
                dict lappend vias $layer,$x,$y [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
              }
            }
          }
        } elseif {[[$sbox getTechLayer] getName] in {M3 M4} && [$sbox getDX] < 500 && [$sbox getDY] < 500} {
          lappend pads $sbox
        }
      }
      foreach pad $pads {
        set layer [[$pad getTechLayer] getName]
        set joined 0
        foreach x [lsort -unique [list [expr {[$pad xMin] / 1000}] [expr {[$pad xMax] / 1000}]]] {
          foreach y [lsort -unique [list [expr {[$pad yMin] / 1000}] [expr {[$pad yMax] / 1000}]]] {
            if {![dict exists $vias $layer,$x,$y]} continue
            foreach box [dict get $vias $layer,$x,$y] {
              lassign $box x1 y1 x2 y2
              if {$x1 < [$pad xMax] && $x2 > [$pad xMin] && $y1 < [$pad yMax] && $y2 > [$pad yMin]} {
                set joined 1
              }
            }
          }
        }
        if {!$joined} {
          odb::dbSBox_destroy $pad
          incr removed
        }
      }
    }
  }
  return $removed
}
