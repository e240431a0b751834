# The M2 to M5 via stacks of the grid leave a landing pad on M3 and M4 at every rail. In the
# pin channel west of each memory they stood between the memory's M4 pins and the tracks
# that reach them, and detailed routing found no path to some pins (runs/08). The stacks
# within 2 um of a memory's pin edge are removed. The rest of the channel keeps at least one
# strap pair's stacks, since the rows there are cut off from the grid by the macros on
# either side: with every stack in the channels removed, their rails floated (PSM-0069,
# runs/12).
global pin_channel_block

set pin_channel_block [ord::get_db_block]
set dbu [$pin_channel_block getDbUnitsPerMicron]
set reach [expr {round(2.0 * $dbu)}]

set channels {}
foreach inst [$pin_channel_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend channels [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
}

set removed 0
foreach net [$pin_channel_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
      } elseif {[[$sbox getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 925 "$removed grid vias and pads removed from [llength $channels] memory pin channels"

# An M5 strap pair of the grid that runs over a memory's pin edge, or just west of it,
# leaves its M4 pins no access: detailed routing found no path to the pins of the GCC memory,
# whose edge lay under a VDD strap (runs/08). Those straps are cut along the memory, 0.6 um
# beyond its ends, with their vias there. The memory takes its supply from the straps on
# either side.
set m5 [[ord::get_db_tech] findLayer M5]
set cut 0
foreach inst [$pin_channel_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [$box xMin]
  set low [expr {[$box yMin] - round(0.6 * $dbu)}]
  set high [expr {[$box yMax] + round(0.6 * $dbu)}]
  foreach net [$pin_channel_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      set spans {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} continue
        if {[$sbox xMax] < $edge - round(0.4 * $dbu) || [$sbox xMin] > $edge + round(0.2 * $dbu)} continue
        if {[$sbox yMax] < $low || [$sbox yMin] > $high} continue
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]] x1 y1 x2 y2 shape
        odb::dbSBox_destroy $sbox
        if {$y1 < $low} { odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $low $shape }
        if {$y2 > $high} { odb::dbSBox_create $swire $m5 $x1 $high $x2 $y2 $shape }
        lappend spans [list $x1 $x2]
        incr cut
      }
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$y < $low || $y > $high} continue
        foreach span $spans {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            odb::dbSBox_destroy $sbox
            break
          }
        }
      }
    }
  }
}
utl::info FLW 926 "$cut M5 straps cut along the memories' pin edges"
