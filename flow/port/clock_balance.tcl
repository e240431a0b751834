# Early branches of the tree are delayed with chains of BUFx4, each inserted at the highest
# node whose whole subtree is early, so that every register clock pin of clk_sys lies within
# window ps of the latest one at the slow corner. Arrivals come from the placement estimate,
# without derate. Each round reads the arrivals again, so a chain that fell short in one
# round is lengthened in the next. Memories' clock pins count as registers' do, since each
# is a sink of clk_sys and its shift phase.

namespace eval clock_balance {
  variable window 45.0
  variable rounds 4
  variable unit 40.0
  variable master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  variable added 0
}

# clock pins driven by the instance of a tree node's input pin; none for a register, a
# memory or a dummy load
proc clock_balance::children {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return {} }
  set loads {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} { lappend loads $load }
    }
  }
  return $loads
}

# For the registers below a clock pin: the delay that lifts the earliest to the floor, the
# delay that all of them need, and the most that the latest can take, in ps.
proc clock_balance::need {iterm} {
  variable arrivals
  variable floor
  variable latest
  variable needs
  set key [$iterm getId]
  if {[dict exists $arrivals $key]} {
    set arrival [dict get $arrivals $key]
    set bounds [list [expr {$floor - $arrival}] [expr {$floor - $arrival}] [expr {$latest - $arrival}]]
  } else {
    set bounds {}
    foreach load [children $iterm] {
      set child [need $load]
      if {![llength $child]} continue
      if {![llength $bounds]} {
        set bounds $child
        continue
      }
      lassign $bounds lift common room
      lassign $child child_lift child_common child_room
      set bounds [list [expr {max($lift, $child_lift)}] [expr {min($common, $child_common)}] [expr {min($room, $child_room)}]]
    }
  }
  dict set needs $key $bounds
  return $bounds
}

# a chain of count buffers in front of one clock pin
proc clock_balance::delay {iterm count} {
  variable master
  variable added
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y

  # a memory's chain starts at its clock pin, which memory_leaves.tcl then moves clear of
  # the pin edge
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
  }
  for {set i 0} {$i < $count} {incr i} {
    set name clkbuf_delay_$added
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
}

# Top-down. A node whose registers fit in the window together is delayed as a whole. Any
# other gets only what all its registers need, and its children the rest; a leaf takes as
# much of the lift as the latest register allows.
proc clock_balance::assign {iterm given} {
  variable needs
  variable arrivals
  variable unit
  variable inserted
  set bounds [dict get $needs [$iterm getId]]
  if {![llength $bounds] || [dict exists $arrivals [$iterm getId]]} return
  lassign $bounds lift common room
  set loads [children $iterm]
  set leaf 1
  foreach load $loads {
    if {![dict exists $arrivals [$load getId]] && [llength [dict get $needs [$load getId]]]} { set leaf 0 }
  }
  set most [expr {int(floor(($room - $given) / $unit))}]
  if {$lift <= $room || $leaf} {
    set count [expr {min(int(ceil(($lift - $given) / $unit)), $most)}]
  } else {
    set count [expr {int(floor((min($common, $room) - $given) / $unit))}]
  }
  if {$count > 0} {
    lappend inserted [list $iterm $count]
    set given [expr {$given + $count * $unit}]
  }

  # A register hung on a node beside its leaf buffers is a level early, and no node below
  # can lift it: in r22 one aligner flop on such a net arrived 74 ps before the port
  # registers' mean at SS. It takes a chain of its own.
  foreach load $loads {
    if {!$leaf && [dict exists $arrivals [$load getId]]} {
      lassign [dict get $needs [$load getId]] own_lift own_common own_room
      set own [expr {min(int(ceil(($own_lift - $given) / $unit)), int(floor(($own_room - $given) / $unit)))}]
      if {$own > 0} { lappend inserted [list $load $own] }
      continue
    }
    assign $load $given
  }
}

proc clock_balance::run {} {
  variable window
  variable rounds
  variable unit
  variable arrivals
  variable floor
  variable latest
  variable needs
  variable inserted
  variable added
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]

  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay -net_delay 1.0
  set_timing_derate -late -cell_delay -net_delay 1.0
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set arrivals [[sta::sta_to_db_pin $pin] getId] [get_property $pin arrival_max_rise]
    }
    set values [dict values $arrivals]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    utl::info FLW 952 [format "clock balance round %d: %d clock pins from %.1f to %.1f ps, %d delay buffers of %.1f ps" \
      $round [llength $values] $earliest $latest $added $unit]
    if {$round == $rounds} break

    # the delay of one inserted buffer, read from the chains of the round before
    if {$round > 0} {
      set delays {}
      foreach inst [$block getInsts] {
        if {![string match clkbuf_delay_* [$inst getName]]} continue
        set name [$inst getName]
        lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      }
      set unit [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
    }

    set floor [expr {$latest - $window}]
    set needs [dict create]
    set inserted {}
    foreach load [$root getITerms] {
      if {[$load isOutputSignal]} continue
      need $load
      assign $load 0.0
    }
    if {![llength $inserted]} break
    foreach entry $inserted {
      delay {*}$entry
    }
  }
}

clock_balance::run
