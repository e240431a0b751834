# M3 and M4 landing pads of the grid whose vias were all removed with a cut strap or a pin
# channel's stacks. Each was left floating (PSM-0038, runs/13).
proc remove_floating_pads {block} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      set vias {}
      set pads {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} { set via [$sbox getTechVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $layers]
        } elseif {[[$sbox getTechLayer] getName] in {M3 M4}
                  && [$sbox getDX] < 500 && [$sbox getDY] < 500} {
          lappend pads $sbox
        }
      }
      foreach pad $pads {
        set joined 0
        foreach via $vias {
          lassign $via x1 y1 x2 y2 layers
          if {[[$pad getTechLayer] getName] ni $layers} continue
          if {$x1 < [$pad xMax] && $x2 > [$pad xMin] && $y1 < [$pad yMax] && $y2 > [$pad yMin]} {
            set joined 1
            break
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
