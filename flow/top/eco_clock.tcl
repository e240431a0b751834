# Clock and netlist steps of the top's timing ECO (flow/top/eco.tcl). Each reads the timer at
# the slow corner of the session and changes cells only where its target is missed, so that
# a second round keeps what the first made. Times are in ps, distances in um.

proc eco_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc eco_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the mean of the pins' own shapes (a partition's pin, not its middle)
proc eco_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Places a new cell with its centre at the point; the round's legalization moves it to a row.
proc eco_place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc eco_iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# moves the input pins to the net, past any cell's do-not-touch mark
proc eco_move_loads {iterms net} {
  foreach iterm $iterms {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $held
  }
}

# A new cell driven from the net feeding the given input pins, which move to its output.
proc eco_buffer_ahead {block iterms master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 1210 "no master $master_name" }
  set source [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$source getSigType]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  eco_move_loads $iterms $net
  eco_place_at $inst [eco_centre $iterms]
  return $inst
}

# Buffers and inverters whose output reaches no pin. Synthesis writes one for each (* keep *)
# net of the delay steps that is only another name of a net, and the placer, which has no
# load to draw it, left two of them on the phase 1 net of t25f about 150 um from the step:
# their wire gave the 0.347 ns slew at SS on that net. The tree builder's dummy loads
# (clkload*) balance their branches and stay.
proc eco_remove_dead_buffers {block} {
  set removed {}
  while 1 {
    set found 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match clkload* $name]} continue
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} continue
        set loaded 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { set loaded 1 }
        }
        if {$loaded} continue
      }
      # the delay steps' nets are kept from the flow's repairs, which this removal is not
      set held {}
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$pin_net isDoNotTouch]} {
          lappend held $pin_net
          $pin_net setDoNotTouch 0
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        set held [lsearch -all -inline -not -exact $held $net]
        odb::dbNet_destroy $net
      }
      foreach pin_net $held { $pin_net setDoNotTouch 1 }
      lappend removed $name
      set found 1
    }
    if {!$found} break
  }
  utl::info FLW 1211 "[llength $removed] buffers without a load removed: [join [lrange $removed 0 11] {, }]"
  return [llength $removed]
}

# clk_sys reaches each segment's two partitions through the segment's delay cells
# (func_S<k>_delay*), its clock multiplexer and one buffer (clock_ports_S<k>). The fec
# inputs' budget counts from the top's mean arrival, and the partitions' view asks for the
# data ahead of its clock pin, so their setup follows the pin's arrival: in t25f the pins
# arrived at 538.0 to 558.6 ps at SS and the two earliest segments missed setup at
# fec_p*_valid by up to 8.0 ps, while the partitions' outputs kept 157 ps and their fec
# inputs 37 ps of hold at FF. A segment whose fec inputs have less than the margin of
# setup gets slower cells in place of some of its delay cells: each candidate master's step
# is read on one cell, and the mix of at most two masters that comes closest to the
# shortfall without falling short of it by more than the tolerance is applied.
proc eco_segment_arrival {segment} {
  # brings the arrivals up to date, which reading a vertex's paths does not
  sta::worst_slack_cmd max
  set arrivals {}
  foreach port [list [expr {2 * $segment}] [expr {2 * $segment + 1}]] {
    set pin [get_pins u_port$port/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk_sys slow]} { utl::error FLW 1209 "no clk_sys arrival at u_port$port/clk" }
    lappend arrivals [expr {[dict get $times clk_sys slow] * 1e12}]
  }
  return [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]
}

# worst setup at the slow corner into the segment's partitions' fec inputs, in ps
proc eco_segment_fec_slack {segment} {
  set pins {}
  foreach port [list [expr {2 * $segment}] [expr {2 * $segment + 1}]] {
    lappend pins {*}[get_pins "u_port$port/fec_*"]
  }
  set worst 1e9
  foreach end [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

proc eco_balance_segments {block margin tolerance masters} {
  set swapped 0
  foreach segment {0 1 2 3} {
    set start [eco_segment_arrival $segment]
    set slack [eco_segment_fec_slack $segment]
    set need [expr {$margin - $slack}]
    utl::info FLW 1212 [format "segment S%d: partition clock pins at %.1f ps at SS, fec setup %.1f ps" \
      $segment $start $slack]
    if {$need <= $tolerance} continue
    # the delay cells that keep the trunk's own master
    set count [dict create]
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match func_S${segment}_delay* [$inst getName]]} {
        lappend cells $inst
        dict incr count [[$inst getMaster] getName]
      }
    }
    if {![llength $cells]} { utl::error FLW 1213 "segment S$segment has no delay cells" }
    set original [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set kept {}
    foreach inst $cells {
      if {[[$inst getMaster] getName] eq $original} { lappend kept $inst }
    }
    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $kept]
    set first [lindex $cells 0]
    set steps {}
    foreach master_name $masters {
      if {$master_name eq $original} continue
      replace_cell [$first getName] $master_name
      dict set steps $master_name [expr {[eco_segment_arrival $segment] - $start}]
      replace_cell [$first getName] $original
    }
    set names [dict keys $steps]
    set best {}
    set best_error 1e9
    foreach first_name $names {
      foreach second_name $names {
        if {[string compare $second_name $first_name] < 0} continue
        for {set one 0} {$one <= [llength $cells]} {incr one} {
          for {set two 0} {$one + $two <= [llength $cells]} {incr two} {
            if {$second_name eq $first_name && $two} break
            set gain [expr {$one * [dict get $steps $first_name] + $two * [dict get $steps $second_name]}]
            if {$gain < $need - $tolerance} continue
            if {abs($gain - $need) < $best_error} {
              set best_error [expr {abs($gain - $need)}]
              set best [list $first_name $one $second_name $two]
            }
          }
        }
      }
    }
    if {![llength $best]} {
      utl::warn FLW 1214 [format "segment S%d: no mix of {%s} gives %.1f ps" $segment $masters $need]
      continue
    }
    lassign $best first_name one second_name two
    set index 0
    foreach {master_name number} [list $first_name $one $second_name $two] {
      for {set n 0} {$n < $number} {incr n} {
        replace_cell [[lindex $cells $index] getName] $master_name
        incr index
        incr swapped
      }
    }
    utl::info FLW 1215 [format "segment S%d: %d cells to %s and %d to %s for %.1f ps: %.1f to %.1f ps, fec setup %.1f ps (steps: %s)" \
      $segment $one $first_name $two $second_name $need $start [eco_segment_arrival $segment] \
      [eco_segment_fec_slack $segment] [join [lmap {name step} $steps {format "%s %+.1f" $name $step}] {, }]]
  }
  return $swapped
}

# Useful skew for registers captured from an input whose budget counts from clk_sys's mean
# arrival. In t25f host_out_ready reached the output stage of u_host_tx through the long
# enable and missed setup by 19.1 ps. Registers of such paths short of the margin have
# their clock pins moved behind a buffer on their clock net, placed at their centre. The
# project's timing audit holds every port register within 48.4 ps of its clock's mean
# (5% of the period): in t25h, which allowed two levels, the second put 21 of them 60 to
# 81 ps after it, and the hold repair that followed put a 161 ps delay cell on the
# enable's branch. So one level is taken, and a buffer whose registers pass the window
# (ECO_LATE_CLOCK_WINDOW, ps, at the slow corner) is taken out again. Each round first takes
# out the buffers of earlier rounds, so that hold recovery frees the delay cells that
# their hold needed, and then puts back what its own timing asks for.
proc eco_collapse_late_clocks {block} {
  set removed 0
  while 1 {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match eco_late_clock_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      set deeper 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match eco_late_clock_* [[$iterm getInst] getName]]} { set deeper 1 }
      }
      if {$deeper} continue
      eco_unbuffer $inst
      incr removed
      set found 1
    }
    if {!$found} break
  }
  utl::info FLW 1223 "$removed late clock buffers of earlier rounds taken out"
  return $removed
}

# moves a buffer's loads to its input net and removes it
proc eco_unbuffer {inst} {
  set source [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  eco_move_loads $loads $source
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# each clk_sys register clock pin's offset from the mean at the slow corner, in ps, as the
# timing audit reads it
proc eco_clock_offsets {} {
  lassign [::clock_arrival::measure clk_sys] name pins means
  set mean [dict get $means slow]
  set offsets [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      dict set offsets [get_full_name $pin] [expr {([dict get $corners slow] - $mean) * 1e12}]
    }
  }
  return $offsets
}

proc eco_late_clock {block port margin master_name window} {
  set pins {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -corner slow \
                 -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    dict lappend pins [[$clock_pin getNet] getName] $clock_pin
  }
  set added {}
  dict for {net_name iterms} $pins {
    set name eco_late_clock_[incr ::eco_late_serial]
    lappend added [eco_buffer_ahead $block [lsort -unique $iterms] $master_name $name]
    utl::info FLW 1216 "$name: [llength [lsort -unique $iterms]] clock pins of $port's registers moved off $net_name"
  }
  if {[llength $added]} {
    estimate_parasitics -placement
    eco_read_spef
    set offsets [eco_clock_offsets]
    set kept 0
    foreach inst $added {
      set worst -1e9
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [get_full_name [eco_iterm_pin $iterm]]
        if {[dict exists $offsets $name]} { set worst [expr {max($worst, [dict get $offsets $name])}] }
      }
      if {$worst > $window} {
        utl::info FLW 1224 [format "%s taken out: its registers would stand %.1f ps after clk_sys's mean" [$inst getName] $worst]
        eco_unbuffer $inst
      } else {
        incr kept
      }
    }
    estimate_parasitics -placement
    eco_read_spef
  } else {
    set kept 0
  }
  utl::info FLW 1217 [format "%s: %d late clock buffers kept of %d, worst setup from the port %.1f ps" \
    $port $kept [llength $added] [eco_worst_from $port]]
  return $kept
}

proc eco_worst_from {port} {
  set worst 1e9
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -corner slow \
                 -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# Clock pins over the slew bound at SS whose leaf buffer stands far from them. The tree
# builder clusters on placement, and some retiming flops' leaves of t25f drove their pins
# 80 um away (110 ps at TT against 60 ps). The pins farther than the radius from their
# driver move to a copy of it, fed from the same net and placed at their centre, one copy on
# each side; a driver whose pins are all far moves to their centre instead.
proc eco_split_clock_leaves {block slew_limit radius} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set copies 0
  set moved 0
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { utl::error FLW 1218 "no net $net_name in the database" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      utl::warn FLW 1219 "$net_name: driver [$driver_inst getName] is no buffer, left as it is"
      continue
    }
    lassign [eco_centre [list $driver]] x y
    set near {}
    set west {}
    set east {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [eco_centre [list $iterm]] sink_x sink_y
      if {[eco_um [expr {abs($sink_x - $x) + abs($sink_y - $y)}]] <= $radius} {
        lappend near $iterm
      } elseif {$sink_x < $x} {
        lappend west $iterm
      } else {
        lappend east $iterm
      }
    }
    if {![llength $west] && ![llength $east]} continue
    if {![llength $near] && (![llength $west] || ![llength $east])} {
      eco_place_at $driver_inst [eco_centre [concat $west $east]]
      incr moved
      utl::info FLW 1220 "$net_name: driver moved to its [llength [concat $west $east]] pins"
      continue
    }
    set source [[$driver_inst findITerm A] getNet]
    foreach side [list $west $east] {
      if {![llength $side]} continue
      set name eco_clock_copy_[incr ::eco_copy_serial]
      set copy [eco_buffer_ahead $block $side [[$driver_inst getMaster] getName] $name]
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $source
      incr copies
      utl::info FLW 1221 "$net_name: $name takes [llength $side] pins beyond $radius um"
    }
  }
  estimate_parasitics -placement
  eco_read_spef
  utl::info FLW 1222 "[dict size $nets] clock nets with a pin over $slew_limit ps at SS: $copies copies, $moved drivers moved"
  return [expr {$copies + $moved}]
}
