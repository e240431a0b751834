# ORFS sources this inside a procedure, so what the procedures below share is global
global balance_block balance_chains balance_units port_insertion

set balance_block [ord::get_db_block]
foreach name $::clock_trunk_nets {
  [$balance_block findNet $name] clearSpecial
}

# The flow SDC is read again only after the balancing, so that the port delays take their
# reference pins from the final tree. Read before it, those reference pins made each round
# of measurement take minutes, since every arrival search then went through the clock
# multiplexers ahead of them.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# The bounded crossings between phases are lifted until the SDC is read again. They start
# at the phase clocks, so every clock arrival's tag carries one of them with its thousands
# of endpoints, and each latency read from a tag sorted them all by name: 2 minutes a
# balancing round and 26 for the spread and the SDC.
unset_path_exceptions -from [get_clocks {scan_ph0 scan_ph1 scan_ph2 scan_ph3}]

# Clock wires are estimated as M7 for the rest of the stage. A trunk wire crosses a
# partition, where the top has M7 alone, and the platform's clock estimate (51 ohm/um
# against M7's 12.5) makes each 100 um hop about 28 ps slower by Elmore. The branches
# with more hops would then be matched against wire delay that the routed trunk lacks.
set_wire_rc -clock -layer M7
estimate_parasitics -placement
utl::info FLW 1017 "clocks propagated for the balancing at [clock format [clock seconds] -format %T]"

# Partition latency: the mean, the earliest and the latest arrival at the partition's flops
# from its clk pin, timed at each corner by sta on the partition's own netlist and
# parasitics beside its Liberty views (clock_insertion.tcl). The Liberty's clock tree paths
# count the SRAM clock pins as well, and their middle lay 39 ps above the flops' mean at SS
# in r17. The segment's registers are delayed to the mean.
set insertion_views [file dirname $::env(PORT_SLOW_LIB)]
set port_insertion [dict create]
foreach corner {slow fast} libraries [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  set result $::env(RESULTS_DIR)/clock_insertion_$corner.tcl
  set log $::env(LOG_DIR)/4_1_clock_insertion_$corner.log
  if {[catch {exec env INSERTION_LIBS=$libraries INSERTION_NETLIST=$insertion_views/ohp_port.v \
      INSERTION_SPEF=$insertion_views/ohp_port_$corner.spef INSERTION_CORNER=$corner INSERTION_OUT=$result \
      sta -no_init -no_splash -exit [file join [file dirname $::env(POST_CTS_TCL)] clock_insertion.tcl] > $log 2>@1} message]} {
    utl::error FLW 1029 "partition insertion at $corner failed, see $log: $message"
  }
  source $result
  utl::info FLW 1030 [format "partition insertion at %s: mean %.1f ps, %.1f to %.1f ps over %d flops" $corner \
    [expr {[dict get $port_insertion $corner mean] * 1e12}] [expr {[dict get $port_insertion $corner min] * 1e12}] \
    [expr {[dict get $port_insertion $corner max] * 1e12}] [dict get $port_insertion $corner count]]
}
set partition_paths $port_insertion

# the root buffer of clock_tree.tcl that a clock pin hangs from, through the tree
proc balance_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^clock_(regs|ports|retime_ph\d)_\w+$} $name]} { return $name }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock pins of each group, sampled evenly to at most 64 a group, which keeps each round
# of timing short. The partitions' clock pins stand for their flops.
proc balance_samples {} {
  set members [dict create]
  foreach pin [all_registers -clock_pins] {
    set group [balance_group [sta::sta_to_db_pin $pin]]
    if {$group ne ""} { dict lappend members $group $pin }
  }
  foreach inst [$::balance_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend members [balance_group [$inst findITerm clk]] [get_pins [$inst getName]/clk]
    }
  }
  set samples [dict create]
  dict for {group pins} $members {
    set step [expr {max(1, [llength $pins] / 64)}]
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      dict lappend samples $group [lindex $pins $index]
    }
  }
  return $samples
}

# Arrivals of each sampled clock pin: {group clock corner pin} -> times. A top register
# gives its own arrival; a partition's clock pin gives its arrival plus the mean insertion
# of the partition, or with span its earliest and latest.
proc balance_arrivals {partition_paths {span 0}} {
  # Searched afresh: incrementally, two rounds of tc1 in a row read the segments' registers
  # as they were before the last round's delay cells, and the delay line overshot.
  sta::arrivals_invalid
  sta::worst_slack_cmd max
  set arrivals [dict create]
  dict for {group pins} $::balance_samples {
    foreach pin $pins {
      set block [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "ohp_port"}]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
          set paths [dict get $partition_paths $corner]
          set offsets [expr {$span ? [list [dict get $paths min] [dict get $paths max]] : [list [dict get $paths mean]]}]
          set times [expr {$block ? [lmap offset $offsets {expr {$time + $offset}}] : [list $time]}]
          dict set arrivals [list $group $clock $corner [get_full_name $pin]] $times
        }
      }
    }
  }
  return $arrivals
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# mean latency of each group under each clock at each corner, each pin counted once at the
# mean of its arrivals
proc balance_measure {partition_paths} {
  set times [dict create]
  dict for {key values} [balance_arrivals $partition_paths] {
    dict lappend times [lrange $key 0 2] [average $values]
  }
  set means [dict create]
  dict for {key values} $times {
    dict set means {*}$key [average $values]
  }
  return $means
}

# n more delay buffers right ahead of a load pin
proc balance_delay {key iterm count} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {[llength [dict get $::balance_chains $key]]}]
    set buffer [odb::dbInst_create $::balance_block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${key}_delay$number]
    set output [odb::dbNet_create $::balance_block ${key}_delay${number}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend ::balance_chains $key $buffer
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc balance_mean {means groups clock corner} {
  set values {}
  foreach group $groups {
    if {[dict exists $means $group $clock $corner]} { lappend values [dict get $means $group $clock $corner] }
  }
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Insertion points: ahead of each segment's register buffer (both modes), ahead of each
# multiplexer input (one mode each), ahead of each retiming root (shift). Each is given
# the buffers that bring its branch nearest the latest one at both corners.
set balance_chains [dict create]
set balance_units [dict create slow 31e-12 fast 17e-12]
set segments {S0 S1 S2 S3}
set points {}
foreach segment $segments {
  lappend points [list regs_$segment [list clock_regs_$segment/A clock_ports_$segment/A] {} \
    [list clock_regs_$segment] [list clock_ports_$segment]]
}
set mux(C2) u_tst_ctrl/u_clk_mux/u_mux
foreach segment $segments {
  set mux($segment) "u_tst_ctrl/g_seg\\\[[string index $segment 1]\\\].u_clk_mux/u_mux"
}
set branches [dict create C2 clock_regs_C2]
foreach segment $segments {
  dict set branches $segment [list clock_regs_$segment clock_ports_$segment]
}
foreach channel {C2 S0 S1 S2 S3} {
  lappend points [list func_$channel [list $mux($channel)/clock_trunk_sys] clk_sys [dict get $branches $channel] \
    [concat {*}[dict values $branches]]]
}
for {set phase 0} {$phase < 4} {incr phase} {
  set own [list [dict get $branches S$phase]]
  set mux_channels S$phase
  if {$phase == 0} {
    lappend own [dict get $branches C2]
    lappend mux_channels C2
  }
  set retime {}
  foreach inst [$balance_block getInsts] {
    if {[regexp "^clock_retime_ph${phase}_\\w+\$" [$inst getName]]} { lappend retime [$inst getName] }
  }
  set everyone [concat {*}$own $retime]
  foreach channel $mux_channels {
    lappend points [list shift${phase}_$channel [list $mux($channel)/clock_trunk_ph$phase] scan_ph$phase [dict get $branches $channel] $everyone]
  }
  foreach root $retime {
    lappend points [list [string map {clock_ ""} $root] [list $root/A] scan_ph$phase [list $root] $everyone]
  }
}

# A pin is named directly, or for a multiplexer as the input that a trunk reaches. Repair
# and the tree builder may have swapped the multiplexer's inputs within their AND terms or
# put buffers ahead of them, so each input is traced back through buffers and inverters to
# the trunk's source: the clk_sys pin, or the phase's tap on the delay-line cascade.
proc balance_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set name [$inst getName]
    if {$name eq "u_tst_ctrl/u_phase0_buf"} { return ph0 }
    if {[regexp {^u_tst_ctrl/g_step\\?\[(\d)\\?\]\.} $name all step]} { return ph$step }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc balance_pin {path} {
  set slash [string last / $path]
  set inst [$::balance_block findInst [string range $path 0 [expr {$slash - 1}]]]
  set pin [string range $path [expr {$slash + 1}] end]
  if {$inst eq "NULL"} { utl::error FLW 1021 "no instance for balance point $path" }
  if {[regexp {^clock_trunk_(\w+)$} $pin all trunk]} {
    if {$trunk eq "sys"} { set trunk clk_sys }
    set found {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set source [balance_source $iterm]
      if {$source eq $trunk} { return $iterm }
      lappend found "[[$iterm getMTerm] getName] from [expr {$source eq "" ? "?" : $source}] on [[$iterm getNet] getName]"
    }
    utl::error FLW 1016 "[$inst getName] has no input from $trunk: [join $found {, }]"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 1022 "no pin $pin on [$inst getName]" }
  return $iterm
}

# The segments' register buffers come first, since the branches above them count both.
# Buffers are only added, so each round aims a little short, and the delay of one buffer
# is measured again from the rounds before.
proc balance_round {round points partition_paths} {
  set means [balance_measure $partition_paths]
  set moved 0
  foreach point $points {
    lassign $point key pins clock groups reference
    if {![dict exists $::balance_chains $key]} { dict set ::balance_chains $key {} }
    set check [expr {$clock eq "" ? "clk_sys" : $clock}]

    # error of this branch against its target at each corner: the segment's partitions for
    # a register buffer, the latest branch of the clock otherwise
    set errors {}
    foreach corner {slow fast} {
      set own [balance_mean $means $groups $check $corner]
      if {$clock eq ""} {
        set target [balance_mean $means $reference $check $corner]
      } else {
        set target ""
        foreach group $reference {
          set value [balance_mean $means [list $group] $check $corner]
          if {$value ne "" && ($target eq "" || $value > $target)} { set target $value }
        }
      }
      if {$own eq "" || $target eq ""} {
        utl::error FLW 1011 "balance point $key: no latency of [join $groups {, }] under $check at $corner"
      }
      dict set errors $corner [expr {$target - $own}]
    }

    if {[dict exists $::balance_last $key]} {
      lassign [dict get $::balance_last $key] count slow fast sign
      foreach corner {slow fast} before [list $slow $fast] {
        dict lappend ::balance_gains $corner [expr {($before - $sign * [dict get $errors $corner]) / $count}]
      }
      dict unset ::balance_last $key
    }

    # A late branch is delayed at its second pin instead, where a point has one: the
    # partitions' buffer of a segment whose registers come after the partitions' flops.
    set pin [lindex $pins 0]
    set sign 1
    if {[dict get $errors slow] + [dict get $errors fast] < 0 && [llength $pins] > 1} {
      set pin [lindex $pins 1]
      set sign -1
      dict for {corner error} $errors { dict set errors $corner [expr {-$error}] }
    }

    set scale [expr {$round == 0 ? 1.25 : 1.0}]
    set best 0
    set best_cost [expr {max(abs([dict get $errors slow]), abs([dict get $errors fast]))}]
    for {set count 1} {$count < 40} {incr count} {
      set cost [expr {max(abs([dict get $errors slow] - $count * $scale * [dict get $::balance_units slow]),
                          abs([dict get $errors fast] - $count * $scale * [dict get $::balance_units fast]))}]
      if {$cost < $best_cost} {
        set best $count
        set best_cost $cost
      }
    }
    if {$best > 0} {
      balance_delay $key [balance_pin $pin] $best
      dict set ::balance_last $key [list $best [dict get $errors slow] [dict get $errors fast] $sign]
      incr moved $best
    }
    utl::info FLW 1012 [format "round %d %-18s slow %+6.1f ps fast %+6.1f ps, %d buffers added" $round $key \
      [expr {[dict get $errors slow] * 1e12}] [expr {[dict get $errors fast] * 1e12}] $best]
  }

  # delay of one buffer from the rounds so far
  foreach corner {slow fast} {
    if {[dict exists $::balance_gains $corner]} {
      set gains [dict get $::balance_gains $corner]
      dict set ::balance_units $corner [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    }
  }
  estimate_parasitics -placement
  utl::info FLW 1018 "round $round done at [clock format [clock seconds] -format %T]"
  return $moved
}

write_db $::env(RESULTS_DIR)/4_1_pre_balance.odb
source [file join [file dirname $::env(POST_CTS_TCL)] clock_leaves.tcl]
leaf_trim 2
set ::balance_samples [balance_samples]
set ::balance_last [dict create]
set ::balance_gains [dict create]
set segment_points [lrange $points 0 3]
set branch_points [lrange $points 4 end]
foreach stage [list $segment_points $branch_points] {
  for {set round 0} {$round < 4} {incr round} {
    if {[balance_round $round $stage $partition_paths] == 0} break
  }
}
utl::info FLW 1014 [format "one delay buffer: %.1f ps slow, %.1f ps fast" \
  [expr {[dict get $balance_units slow] * 1e12}] [expr {[dict get $balance_units fast] * 1e12}]]

# latency of every branch after balancing
set means [balance_measure $partition_paths]
dict for {group clocks} $means {
  dict for {clock corners} $clocks {
    utl::info FLW 1013 [format "%-24s %-9s slow %6.1f ps fast %6.1f ps" $group $clock \
      [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
}

# Spread that flat timing would see, estimated: the top's registers, and each partition's
# flops from its pin plus their earliest and latest insertion. A shift phase also
# reaches every later phase through the cascade, so its own registers are those that the
# next phase does not reach. The top's registers are the balancing samples, up to 64 a
# branch: every register took 26 minutes.
set reached [dict create]
dict for {key times} [balance_arrivals $partition_paths 1] {
  lassign $key group clock corner pin
  dict set reached $clock $pin $corner $times
}
foreach clock {clk_sys scan_ph0 scan_ph1 scan_ph2 scan_ph3} later {{} scan_ph1 scan_ph2 scan_ph3 {}} {
  set spread [dict create]
  dict for {pin corners} [dict get $reached $clock] {
    if {$later ne "" && [dict exists $reached $later $pin]} continue
    dict for {corner times} $corners { dict lappend spread $corner {*}$times }
  }
  dict for {corner times} $spread {
    utl::info FLW 1015 [format "%-9s %-4s arrivals %6.1f to %6.1f ps, spread %5.1f ps" $clock $corner \
      [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
      [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]]
  }
}

write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# Port budgets count from the tree's mean arrival, which exists only now. The SDC is read
# again before timing repair, so that its port delays take their reference pins.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
utl::info FLW 1019 "flow SDC read after the balancing at [clock format [clock seconds] -format %T]"
estimate_parasitics -placement

# Hold in bulk, ahead of the flow's repair. The balancing aligns the phase 0 retiming roots
# with the latest branch of the phase, so the retiming flops behind the scan_in pins are
# clocked up to about 110 ps after the phase's mean arrival, from which the pins' budget
# counts, and the branches of the counters' clock gates are not balanced against each other,
# so their chains' scan inputs are short by up to 70 ps. The flow's repair left the scan_in
# paths as they were (t15: -78 ps at FF on g_seg[3].g_top[17] through 500 iterations) and
# added about one buffer a second elsewhere. Here every register's and partition's input
# that is short of hold gets the kit's delay cells right ahead of it, as many as its hold
# slack asks for and its setup slack allows, with one cell's delay at each corner measured
# again after each pass. One timing update serves a whole pass.
proc bulk_hold_pins {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == ohp_port" *] \
    -filter "direction == input"]
  return [concat [all_registers -data_pins] $pins]
}

proc bulk_hold_delay {} {
  # coarse and fine delay cells, with their delay in ps at the hold and the setup corner:
  # HB4 as measured on the t15 tree (44 and 106), HB1 a first estimate, both measured again
  # after each pass on the pins that took one kind only
  set kinds [dict create \
    coarse [dict create master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] hold 44.0 setup 106.0] \
    fine [dict create master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] hold 15.0 setup 35.0]]
  set target [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]
  set setup_reserve 30.0
  set pins [bulk_hold_pins]
  set inserted [dict create]
  set serial 0
  for {set pass 0} {$pass < 3} {incr pass} {
    sta::worst_slack_cmd min
    sta::worst_slack_cmd max
    set added 0
    set short 0
    set gains [dict create]
    set changes {}
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {[dict exists $inserted $pin]} {
        lassign [dict get $inserted $pin] counts hold_before setup_before
        lassign $counts coarse fine
        if {!$coarse || !$fine} {
          set kind [expr {$coarse ? "coarse" : "fine"}]
          set count [expr {$coarse + $fine}]
          dict lappend gains $kind [list [expr {($hold - $hold_before) / $count}] [expr {($setup_before - $setup) / $count}]]
        }
        dict unset inserted $pin
      }
      if {$hold >= $target} continue
      set need [expr {$target - $hold}]
      set room [expr {$setup - $setup_reserve}]
      set coarse [expr {int(floor($need / [dict get $kinds coarse hold]))}]
      set fine [expr {int(ceil(($need - $coarse * [dict get $kinds coarse hold]) / [dict get $kinds fine hold]))}]
      if {$coarse * [dict get $kinds coarse setup] + $fine * [dict get $kinds fine setup] > $room} {
        incr short
        set coarse 0
        set fine [expr {min(int(ceil($need / [dict get $kinds fine hold])), int(floor($room / [dict get $kinds fine setup])))}]
      }
      if {$coarse + $fine <= 0} continue
      lappend changes [list $pin [list $coarse $fine] $hold $setup]
    }
    foreach change $changes {
      lassign $change pin counts hold setup
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [$inst getLocation] x y }
      set net [$iterm getNet]
      foreach kind {coarse fine} count $counts {
        for {set i 0} {$i < $count} {incr i} {
          set cell [odb::dbInst_create $::balance_block [dict get $kinds $kind master] hold_bulk_$serial]
          set output [odb::dbNet_create $::balance_block hold_bulk_${serial}_out]
          incr serial
          [$cell findITerm A] connect $net
          [$cell findITerm Y] connect $output
          $cell setLocation [expr {int($x)}] [expr {int($y)}]
          $cell setPlacementStatus PLACED
          set net $output
          incr added
        }
      }
      $iterm disconnect
      $iterm connect $net
      dict set inserted $pin [list $counts $hold $setup]
    }
    dict for {kind measured} $gains {
      dict set kinds $kind hold [expr {max(5.0, [average [lmap m $measured {lindex $m 0}]])}]
      dict set kinds $kind setup [expr {max([dict get $kinds $kind hold], [average [lmap m $measured {lindex $m 1}]])}]
    }
    utl::info FLW 1027 [format "bulk hold pass %d: %d delay cells at %d pins, %d limited by setup; HB4 %.1f ps of hold and %.1f of setup, HB1 %.1f and %.1f" \
      $pass $added [llength $changes] $short [dict get $kinds coarse hold] [dict get $kinds coarse setup] \
      [dict get $kinds fine hold] [dict get $kinds fine setup]]
    if {$added == 0} break
    estimate_parasitics -placement
  }
}
bulk_hold_delay

# Phase crossings behind lockup latches. A latch of phase k opens at the fall of its phase,
# half a scan_clk period after its rise, and the retiming flop of phase k+1 captures one
# delay-line step after that rise. At SS the step is about 2.1 ns of the 2.5, and the OCV on
# up to 6 ns of cascade ahead of the two clock pins took the rest: sign-off of t19 read hold
# at -132 ps on 106 of the 132 latch to flop crossings, with 3.58 ns of setup to spare. The
# flow SDC leaves these holds to the mode SDCs, so no repair sees them. Each such D pin gets
# three HB4 cells, about 220 ps at SS.
set crossing_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set crossing_pins 0
foreach inst [$balance_block getInsts] {
  if {![string match *u_scan_retime/* [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
  if {[string match DLL* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match DLL* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  for {set count 0} {$count < 3} {incr count} {
    set cell [odb::dbInst_create $balance_block $crossing_master crossing_hold_${crossing_pins}_$count]
    set output [odb::dbNet_create $balance_block crossing_hold_${crossing_pins}_${count}_out]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
  incr crossing_pins
}
utl::info FLW 1028 "$crossing_pins lockup latch to retiming flop crossings, three delay cells each"
estimate_parasitics -placement

# Hold only, bounded, and what is left is listed for sign-off. Over the trial partition
# views setup repair met some 18,000 failing endpoints and did not end in ten minutes
# (runs/09). Hold repair meets about 6,700 endpoints, about 20 ps short on average, and
# adds about one buffer a second once past the first thousand, while -max_iterations does
# not stop it. So the buffer count is the bound: the hold-buffer budget of 8% of cell area,
# counted in the flow's hold buffer, or the count that the time allows, whichever is less.
set cell_area 0
foreach inst [$balance_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
}
# The kit's delay cells fall under the platform's *xp* pattern, which keeps its weak cells
# out of synthesis. Hold repair may use them: in run t15 the flow's repair met 2,689
# endpoints short of hold and, limited to buffers, was still 78 ps short on a scan_in path
# after some 930 of them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_budget [expr {int(0.08 * $cell_area / ([$hold_master getWidth] * [$hold_master getHeight]))}]
set hold_buffers [expr {min($hold_budget, $::env(TOP_HOLD_BUFFERS))}]
set hold_percent [expr {100.0 * $hold_buffers / [llength [$balance_block getInsts]]}]
utl::info FLW 1023 [format "hold repair: at most %d buffers (budget %d, %.2f%% of instances), margin %s ps" \
  $hold_buffers $hold_budget $hold_percent $::env(HOLD_SLACK_MARGIN)]
# reaching the cap ends the repair with RSZ-0060, an error, which is the bound working
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $hold_percent -verbose} message]} {
  if {![string match *RSZ-0060* $message]} { error $message }
  utl::info FLW 1026 "hold repair stopped at its buffer cap"
}
utl::info FLW 1024 "hold repair done at [clock format [clock seconds] -format %T]"
detailed_placement
estimate_parasitics -placement

# tree, delay and repair buffers take their supply pins
global_connect

# hold misses left, for the run record
utl::info FLW 1025 [format "setup at slow: worst %.1f ps, total %.1f ps; hold at fast: worst %.1f ps, total %.1f ps, %d endpoints" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] [sta::endpoint_violation_count min]]
report_checks -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 -format end \
  -slack_max 0 > $::env(REPORTS_DIR)/4_hold_misses.rpt
