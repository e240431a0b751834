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

# The prefix with the next number that no instance has, earlier rounds' included.
proc eco_free_name {block prefix} {
  set name $prefix[incr ::eco_serial($prefix)]
  while {[$block findInst $name] ne "NULL"} { set name $prefix[incr ::eco_serial($prefix)] }
  return $name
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

# Each segment's mux output (clk_seg[k]) feeds its top registers through regs_S<k>_delay* and
# its two partitions through clock_ports_S<k>. The fec inputs' budget counts from the
# register nearest clk_sys's mean, which in t25h was a counter flop of S0 (u_cnt0), so a
# slower func_S<k>_delay* cell moved that budget along with S0's partitions: t25h raised S0's
# pins by 11.8 ps and its fec setup by 3.9 ps, and the host inputs lost what S0 gained. The
# delay cells go back to the trunk's master, and buffers ahead of clock_ports_S<k> raise the
# partitions' pins alone. The partitions' outputs kept 157 ps of setup in t25f.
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

proc eco_raise_partition_clocks {block margin tolerance masters} {
  set trunk_master [[[$block findInst func_C2_delay0] getMaster] getName]
  set restored 0
  foreach inst [$block getInsts] {
    if {[string match func_S?_delay* [$inst getName]] && [[$inst getMaster] getName] ne $trunk_master} {
      replace_cell [$inst getName] $trunk_master
      incr restored
    }
  }
  utl::info FLW 1213 "$restored segment delay cells back to $trunk_master"

  # every segment's step for one buffer of each master, read at once on estimated wires
  set need {}
  foreach segment {0 1 2 3} {
    set slack [eco_segment_fec_slack $segment]
    dict set need $segment [expr {$margin - $slack}]
    utl::info FLW 1212 [format "segment S%d: partition clock pins at %.1f ps at SS, fec setup %.1f ps" \
      $segment [eco_segment_arrival $segment] $slack]
  }
  set short [dict filter $need script {segment value} { expr {$value > $tolerance} }]
  if {![dict size $short]} { return 0 }
  set steps {}
  foreach master_name $masters {
    set trial {}
    dict for {segment value} $short {
      set driver [$block findInst clock_ports_S$segment]
      lappend trial [eco_buffer_ahead $block [list [$driver findITerm A]] $master_name eco_trial_S$segment]
    }
    estimate_parasitics -placement
    eco_read_spef
    dict for {segment value} $short {
      dict set steps $segment $master_name [expr {[eco_segment_fec_slack $segment] - ($margin - $value)}]
    }
    foreach inst $trial { eco_unbuffer $inst }
  }

  # one or two buffers of the master that comes closest to the shortfall without falling short
  # of it by more than the tolerance
  set added 0
  dict for {segment value} $short {
    set best {}
    set best_error 1e9
    dict for {master_name step} [dict get $steps $segment] {
      foreach count {1 2} {
        set gain [expr {$count * $step}]
        if {$gain < $value - $tolerance} continue
        if {abs($gain - $value) < $best_error} {
          set best_error [expr {abs($gain - $value)}]
          set best [list $master_name $count]
        }
      }
    }
    set text [join [lmap {name step} [dict get $steps $segment] {format "%s %+.1f" $name $step}] {, }]
    if {![llength $best]} {
      utl::warn FLW 1214 [format "segment S%d: no buffer gives %.1f ps (steps: %s)" $segment $value $text]
      continue
    }
    lassign $best master_name count
    set driver [$block findInst clock_ports_S$segment]
    for {set index 0} {$index < $count} {incr index} {
      set name [eco_free_name $block eco_port_clock_S${segment}_]
      eco_buffer_ahead $block [list [$driver findITerm A]] $master_name $name
      incr added
    }
    utl::info FLW 1215 [format "segment S%d: %d x %s ahead of clock_ports_S%d for %.1f ps (steps: %s)" \
      $segment $count $master_name $segment $value $text]
  }
  estimate_parasitics -placement
  eco_read_spef
  foreach segment [dict keys $short] {
    utl::info FLW 1216 [format "segment S%d: partition clock pins at %.1f ps at SS, fec setup %.1f ps" \
      $segment [eco_segment_arrival $segment] [eco_segment_fec_slack $segment]]
  }
  return [expr {$restored + $added}]
}

# Earlier rounds moved host_out_ready's output registers behind later clock leaves
# (eco_late_clock_*), and their hold repair put delay cells on the enable branch that the
# setup path shares: in t25h a 109 ps HB4 and a buffer stood ahead of host_out_data[18]. The
# leaves are taken out ahead of hold recovery, which then frees those cells, and setup from
# the port is left to the sizing repair.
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

# High-fanout nets on the setup paths from an input port, split by position. In t25j the
# host output stage's enable reached its 40 registers through one BUFx24 spread over 40 um
# (86.9 ps of wire ahead of the farthest AOI21), and four of them missed setup by up to
# 2.0 ps. The repair could not buffer that net (RSZ-0075 on its drivers in t25k). Each net
# with more loads than the limit gets one buffer for each run of loads in x, placed at the
# run's centre.
proc eco_split_fanout {block port margin limit master_name} {
  set nets [dict create]
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -corner slow \
                 -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set added 0
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { utl::error FLW 1226 "no net $net_name in the database" }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list [lindex [eco_centre [list $iterm]] 0] $iterm] }
    }
    set count [llength $loads]
    if {$count <= $limit} continue
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lmap entry [lsort -integer -index 0 $loads] { lindex $entry 1 }]
    for {set first 0} {$first < $count} {incr first $size} {
      set name [eco_free_name $block eco_split_]
      eco_buffer_ahead $block [lrange $loads $first [expr {$first + $size - 1}]] $master_name $name
      incr added
    }
    utl::info FLW 1227 "$net_name: $count loads split over $groups buffers of $master_name"
  }
  return $added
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
      set name [eco_free_name $block eco_clock_copy_]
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
