# Timing ECO on the routed partition: one round of slew, setup and hold repair on extracted
# parasitics, routed incrementally. It reads ECO_IN_ODB (a variant's 6_final.odb) and writes
# 5_route.odb of the ECO variant, from which the flow's finishing stages write the final
# database and the GDS.
#
# Run through ORFS's 'run' target (flow/port/port.mk, port-eco), so that the flow's
# variables, Liberty lists and scripts are those of the partition's configuration.
#
# Only the nets of new, resized or moved cells get new global routes, and every net is then
# routed in detail along its guide. Earlier rounds routed every net again globally, and the
# gated row clocks of the resize tracker came out anew: in r17f the stage from g_row[29]'s
# root buffer to its leaf buffer read 132 ps against 49 ps in r17, and setup and hold both
# ended at -62.5 ps (runs/18).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# hold repair may use the kit's delay cells, as in the flow (PORT_DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

source [file join [file dirname [info script]] .. common eco.tcl]

proc eco_report {tag} {
  utl::info FLW 1101 [format "%s: setup at slow %.1f ps (total %.1f ps), hold at fast %.1f ps (total %.1f ps, %d endpoints)" \
    $tag [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
    [sta::endpoint_violation_count min]]
  utl::info FLW 1102 "$tag: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Parasitics first: the SDC takes its port delays' reference pins from the propagated tree,
# and a load set after an arrival has been asked for is timed wrongly until the parasitics
# are read again.
eco_parasitics before
set ::clock_tree_built 1
read_sdc $::env(PORT_FLOW_SDC)
set_propagated_clock [all_clocks]
eco_read_spef
eco_report before

remove_fillers

eco_record $block

# Clock buffers out of the north end of the register files' pin channels. The channels
# between the upper files run into the core's north edge, and their last rows are fed only
# along their rails: in r17 the split leaf buffers there (clkbuf_leaf_241, 243 and 245's
# copies, about 2 um under the edge) dropped VDD by up to 0.649% at sign-off, against 0.061%
# 5 um lower in the same channel. Each one moves 5 um south and out of the 2 um along the
# east file's pin edge, where the grid has no stacks. Its nets get new guides below.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set memories [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set moved_clock 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] > round(3.0 * $dbu)} continue
  foreach east $memories {
    if {[$box yMin] < [$east yMin] || [$box yMax] > [$east yMax] || [$box xMax] > [$east xMin]} continue
    set west_edge [tcl::mathfunc::max 0 {*}[lmap west $memories {
      expr {[$west xMax] <= [$east xMin] && [$west yMin] == [$east yMin] ? [$west xMax] : 0}
    }]]
    if {[$box xMin] < $west_edge || [$east xMin] - $west_edge > round(6.0 * $dbu)} continue
    set x [expr {min([$box xMin], [$east xMin] - round(2.2 * $dbu) - ([$box xMax] - [$box xMin]))}]
    set x [expr {max($x, $west_edge)}]
    $inst setLocation $x [expr {[$box yMin] - round(5.0 * $dbu)}]
    incr moved_clock
    break
  }
}
utl::info FLW 1108 "$moved_clock clock buffers moved out of the north end of the memories' pin channels"

# routing layers and adjustments as the flow sets them: the platform's FASTROUTE_TCL keeps
# clock nets on M4 and above (r17e let them down to M2).
source $::env(FASTROUTE_TCL)
source $::env(PORT_GRT_LAYERS_TCL)
global_route -start_incremental

# Clock tree trim on the routed parasitics. The tree is balanced on placement parasitics, and
# two kinds of branch come out late once routed: the trunk to the registers east of the south
# memories, whose driver stands west of them, and the gated rows of the resize tracker, whose
# nets run round the keep-out. Both widen the spread of the clock pins that the partition's
# Liberty view gives the top, and the first also the port-register skew. The session has both
# corners loaded, so a pin's late arrival is the slow corner's and its early arrival the fast
# corner's.
proc trim_clock_pins {} {
  return [all_registers -clock_pins]
}

proc trim_arrivals {pins} {
  set slow {}
  set fast {}
  foreach pin $pins {
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  return [list $slow $fast]
}

proc trim_spread {tag} {
  lassign [trim_arrivals [trim_clock_pins]] slow fast
  set slow_spread [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}]
  set fast_spread [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]
  utl::info FLW 1110 [format "%s: clock pins spread %.1f ps at SS (%.1f to %.1f), %.1f ps at FF (%.1f to %.1f)" \
    $tag $slow_spread [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    $fast_spread [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

proc trim_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}

proc trim_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return NULL
}

# clock input of a tree cell: A of a buffer, CLK of a clock gate
proc trim_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# tree cells from the sink's driver up to the clk port
proc trim_path {iterm} {
  set path {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [trim_driver $iterm]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend path $inst
    set iterm [trim_clock_input $inst]
    if {$iterm eq "NULL"} break
  }
  return $path
}

proc trim_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trim_pin_arrival {inst name} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==$name"]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# a buffer's own delay at SS and at FF
proc trim_stage_delay {inst} {
  lassign [trim_pin_arrival $inst A] slow_in fast_in
  lassign [trim_pin_arrival $inst Y] slow_out fast_out
  return [list [expr {$slow_out - $slow_in}] [expr {$fast_out - $fast_in}]]
}

proc trim_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# New nets are timed on their global route, and every other net keeps its extracted
# parasitics. A pin that joins an extracted net is read with no wire of its own, so each pin
# that moves joins a net whose driver stands beside it.
proc trim_update {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  eco_read_spef
  global_route -start_incremental
}

# A balance delay buffer beside the one buffer that it drives takes over that buffer's master and
# loads, so that one stage goes and the net into the delay buffer keeps its extracted wires.
proc trim_single_load {inst} {
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set iterm
  }]
  if {[llength $loads] != 1} { return NULL }
  set load [[lindex $loads 0] getInst]
  if {![trim_is_buffer $load] || [[lindex $loads 0] getMTerm] ne [[$load findITerm A] getMTerm]} { return NULL }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [trim_center $inst] x y
  lassign [trim_center $load] load_x load_y
  if {abs($load_x - $x) + abs($load_y - $y) > 2.0 * $dbu} { return NULL }
  return $load
}

proc trim_bypass {inst load} {
  set output [[$inst findITerm Y] getNet]
  set load_output [[$load findITerm Y] getNet]
  foreach iterm [$load_output getITerms] {
    if {[$iterm getInst] eq $load} continue
    $iterm disconnect
    $iterm connect $output
  }
  $inst swapMaster [$load getMaster]
  odb::dbInst_destroy $load
  odb::dbNet_destroy $load_output
  trim_renew $output
}

proc trim_renew {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set count 0
  while {[$block findNet ${name}_trim$count] ne "NULL"} { incr count }
  set fresh [odb::dbNet_create $block ${name}_trim$count]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
  return $fresh
}

proc trim_new_buffer {block name master x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc trim_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Widest spread of the late arrivals at SS and of the early arrivals at FF over every register
# and memory clock pin, in ps. The partition's Liberty view of base-eco spread 212.4 ps at SS
# and 148.3 ps at FF where this session read 205.9 and 125.3 ps (flow SDC, with its clock
# driver and derates). Each limit is the session's spread less what brings the view to r23's
# 174.3 and 108.6 ps, less 18 ps at SS and 10 ps at FF, which the first routed trim fell short by (runs/35).
set window_slow 150.0
set window_fast 76.0
trim_spread "before trim"

# Trunk east of the south memories
# A tree buffer west of the memory row whose loads all lie east of it and south of its top
# edge is moved to the row's north-east corner and fed from the nearest inner tree buffer
# north of the row. The route it had round the memories read up to 65 ps of wire and 208 ps
# of slew at SS on the trunk to the tagger's output registers. Delay buffers behind the new
# feed bring its registers back to the mean arrival of the port registers.
set south_memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > round(2.0 * $dbu)} continue
  lappend south_memories $box
}
set row_west [tcl::mathfunc::min {*}[lmap box $south_memories { $box xMin }]]
set row_east [tcl::mathfunc::max {*}[lmap box $south_memories { $box xMax }]]
set row_top [tcl::mathfunc::max {*}[lmap box $south_memories { $box yMax }]]
# the east strip's memories only: the register files' rows stand further west
set east_memories [lmap box $south_memories {
  if {[$box xMax] < $row_east - round(40.0 * $dbu)} continue
  set box
}]
set row_west [tcl::mathfunc::min {*}[lmap box $east_memories { $box xMin }]]
set row_top [tcl::mathfunc::max {*}[lmap box $east_memories { $box yMax }]]

set stranded {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![trim_is_buffer $inst]} continue
  lassign [trim_center $inst] x y
  if {$x >= $row_west || $y >= $row_top} continue
  set loads 0
  set east 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst || [string match clkload* [[$iterm getInst] getName]]} continue
    incr loads
    lassign [trim_center [$iterm getInst]] load_x load_y
    if {$load_x <= $row_east || $load_y >= $row_top} { set east 0 }
  }
  if {$loads && $east} { lappend stranded $inst }
}

# inner buffers of the register tree north of the row, each with its output arrival
set feeds {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk_regs [$inst getName]] || [string match clkbuf_leaf* [$inst getName]]} continue
  lassign [trim_center $inst] x y
  if {$y < $row_top} continue
  lappend feeds $inst
}

# registers on the port paths, as in the func mode (scan ports held)
set data_inputs [lmap port [all_inputs -no_clocks] {
  if {[string match scan_* [get_name $port]] || [get_name $port] eq "test_mode"} continue
  set port
}]
set data_outputs [lmap port [all_outputs] { if {[string match scan_* [get_name $port]]} continue; set port }]
set port_cells [dict create]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
  [get_fanin -to $data_outputs -startpoints_only -flat -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
set port_pins [lmap pin [trim_clock_pins] {
  if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
  set pin
}]
utl::info FLW 1115 "[llength $port_pins] port registers"

set trunk 0
foreach inst $stranded {
  set name [$inst getName]
  lassign [trim_pin_arrival $inst A] slow_before fast_before
  set target_x [expr {$row_east + round(0.5 * $dbu)}]
  set target_y [expr {$row_top + round(0.5 * $dbu)}]
  set best NULL
  set best_distance 0
  foreach feed $feeds {
    lassign [trim_pin_arrival $feed Y] slow_feed fast_feed
    if {$slow_feed > $slow_before - 20.0} continue
    lassign [trim_center $feed] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::warn FLW 1111 "no feed north of the memories for $name"
    continue
  }

  # old feed: the delay buffers that drove only this buffer go with it
  set old_input [[$inst findITerm A] getNet]
  [$inst findITerm A] disconnect
  set upstream [trim_driver [lindex [$old_input getITerms] 0]]
  while {$upstream ne "NULL"} {
    set driver [$upstream getInst]
    set net [$upstream getNet]
    if {[llength [$net getITerms]] > 1 || ![string match clkbuf_delay* [$driver getName]]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set upstream [trim_driver [lindex [$next getITerms] 0]]
  }

  # new feed: a tap beside the feed's driver, a fresh net to the moved buffer, and a fresh
  # net out of it, so that both are timed on placement parasitics
  lassign [trim_center $best] feed_x feed_y
  set tap [trim_new_buffer $block ${name}_tap BUFx12_ASAP7_75t_R $feed_x [expr {$feed_y + round(0.27 * $dbu)}]]
  [$tap findITerm A] connect [[$best findITerm Y] getNet]
  set trunk_net [trim_new_net $block ${name}_trunk]
  [$tap findITerm Y] connect $trunk_net
  $inst setLocation $target_x $target_y
  [$inst findITerm A] connect $trunk_net
  # the tree's dummy loads beside the old site go
  set old_output [[$inst findITerm Y] getNet]
  set output [trim_new_net $block ${name}_east]
  foreach iterm [$old_output getITerms] {
    if {[string match clkload* [[$iterm getInst] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
      continue
    }
    $iterm disconnect
    $iterm connect $output
  }
  odb::dbNet_destroy $old_output
  trim_update

  # delay buffers at the moved buffer's input up to the port registers' mean
  set sinks {}
  foreach pin $port_pins {
    if {[lsearch -exact [trim_path [trim_iterm $pin]] $inst] < 0} continue
    lappend sinks $pin
  }
  set others [lmap pin $port_pins { if {$pin in $sinks} continue; set pin }]
  lassign [trim_arrivals $others] slow_others fast_others
  set target [expr {[tcl::mathop::+ {*}$slow_others] / [llength $slow_others]}]
  set added 0
  while {$added < 6} {
    lassign [trim_arrivals $sinks] slow_sinks fast_sinks
    set mean [expr {[tcl::mathop::+ {*}$slow_sinks] / max(1, [llength $slow_sinks])}]
    if {$mean >= $target - 20.0} break
    set pad [trim_new_buffer $block ${name}_pad$added BUFx4_ASAP7_75t_R $target_x [expr {$target_y + round(0.27 * $dbu) * ($added + 1)}]]
    set pad_net [trim_new_net $block ${name}_pad_net$added]
    [$inst findITerm A] disconnect
    [$pad findITerm Y] connect $pad_net
    [$inst findITerm A] connect $pad_net
    [$pad findITerm A] connect $trunk_net
    set trunk_net $pad_net
    incr added
    trim_update
  }
  lassign [trim_arrivals $sinks] slow_sinks fast_sinks
  utl::info FLW 1112 [format "%s moved east of the memories, fed from %s with %d delay buffers: %d port registers at %.1f to %.1f ps at SS, port mean %.1f ps" \
    $name [$best getName] $added [llength $sinks] [tcl::mathfunc::min {*}$slow_sinks] [tcl::mathfunc::max {*}$slow_sinks] $target]
  incr trunk
}
utl::info FLW 1113 "$trunk trunk buffers moved east of the memories"
trim_spread "after trunk"

# Late branches
# A pin later than the window at either corner has its path shortened, nearest the pin first.
# A balance delay buffer beside the one buffer that it drives takes over that buffer, or else
# the clock gate above the pin is hung on the net ahead of the gate's driver. No pin of the
# branch may then come earlier than the earliest pin of the partition, nor a port register more
# than 40 ps before the port mean. A moved pin has no extracted wire until it is routed, so the
# rounds go on the arrivals as extracted less the stage delays taken out.
set measured [dict create]
foreach pin [trim_clock_pins] {
  dict set measured [trim_iterm $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [expr {$pin in $port_pins}]]
}
set slow_floor [tcl::mathfunc::min {*}[lmap {iterm entry} $measured { lindex $entry 0 }]]
set fast_floor [tcl::mathfunc::min {*}[lmap {iterm entry} $measured { lindex $entry 1 }]]
set slow_limit [expr {$slow_floor + $window_slow}]
set fast_limit [expr {$fast_floor + $window_fast}]
for {set round 0} {$round < 4} {incr round} {
  set slow_port {}
  set fast_port {}
  dict for {iterm entry} $measured {
    lassign $entry slow_arrival fast_arrival port
    if {!$port} continue
    lappend slow_port $slow_arrival
    lappend fast_port $fast_arrival
  }
  set slow_port_mean [expr {[tcl::mathop::+ {*}$slow_port] / [llength $slow_port]}]
  set fast_port_mean [expr {[tcl::mathop::+ {*}$fast_port] / [llength $fast_port]}]

  # paths and subtrees by tree cell
  set below [dict create]
  set arrival [dict create]
  set late {}
  dict for {iterm entry} $measured {
    lassign $entry slow_arrival fast_arrival port
    set path [trim_path $iterm]
    dict set arrival $iterm [list $slow_arrival $fast_arrival $port $path]
    foreach inst $path { dict lappend below $inst $iterm }
    if {$slow_arrival > $slow_limit || $fast_arrival > $fast_limit} { lappend late $iterm }
  }
  if {![llength $late]} break

  set done [dict create]
  set hung 0
  set bypassed 0
  foreach iterm $late {
    lassign [dict get $arrival $iterm] slow_arrival fast_arrival port path
    if {[dict exists $done [lindex $path 0]]} continue
    foreach inst $path {
      if {[dict exists $done $inst]} break
      set bypass NULL
      if {[string match clkbuf_delay* [$inst getName]]} {
        set bypass [trim_single_load $inst]
        if {$bypass eq "NULL"} continue
        lassign [trim_stage_delay $inst] stage_slow stage_fast
        set gain_slow [expr {0.8 * $stage_slow}]
        set gain_fast [expr {0.8 * $stage_fast}]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set driver [trim_driver [$inst findITerm CLK]]
        if {$driver eq "NULL" || ![trim_is_buffer [$driver getInst]]} continue
        set ahead [trim_driver [[$driver getInst] findITerm A]]
        if {$ahead eq "NULL"} continue
        lassign [trim_stage_delay [$driver getInst]] gain_slow gain_fast
      } else {
        continue
      }
      set fits 1
      foreach sink [dict get $below $inst] {
        lassign [dict get $arrival $sink] sink_slow sink_fast sink_port
        if {$sink_slow - $gain_slow < $slow_floor || $sink_fast - $gain_fast < $fast_floor} { set fits 0 }
        if {$sink_port && ($sink_slow - $gain_slow < $slow_port_mean - 40.0 || $sink_fast - $gain_fast < $fast_port_mean - 40.0)} { set fits 0 }
      }
      if {!$fits} {
        dict set done $inst 1
        utl::info FLW 1117 [format "%s left: a pin of its branch would come too early" [$inst getName]]
        continue
      }
      foreach sink [dict get $below $inst] {
        foreach cell [lindex [dict get $arrival $sink] 3] { dict set done $cell 1 }
        lassign [dict get $measured $sink] sink_slow sink_fast sink_port
        dict set measured $sink [list [expr {$sink_slow - $gain_slow}] [expr {$sink_fast - $gain_fast}] $sink_port]
      }
      if {$bypass ne "NULL"} {
        utl::info FLW 1116 [format "%s takes over %s for %s (%.1f ps at SS, %.1f ps at FF, %d pins below)" \
          [$inst getName] [$bypass getName] [[$iterm getInst] getName] $gain_slow $gain_fast [llength [dict get $below $inst]]]
        trim_bypass $inst $bypass
        incr bypassed
      } else {
        utl::info FLW 1116 [format "%s hung on %s for %s (%.1f ps at SS, %.1f ps at FF, %d pins below)" \
          [$inst getName] [[$ahead getInst] getName] [[$iterm getInst] getName] $gain_slow $gain_fast [llength [dict get $below $inst]]]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect [$ahead getNet]
        incr hung
      }
      break
    }
  }
  utl::info FLW 1114 [format "trim round %d: %d pins late of %d (limits %.1f ps at SS, %.1f ps at FF), %d delay buffers take over their load, %d clock gates hung one stage up" \
    $round [llength $late] [dict size $measured] $slow_limit $fast_limit $bypassed $hung]
  if {!$hung && !$bypassed} break
}
# Early leaves
# Leaves that drive a port register and whose every pin comes more than 25 ps before the port
# mean get a delay buffer ahead of them (the event and BIST status registers next to the
# root). That narrows the port-register skew and raises the earliest pin of the view.
set leaves [dict create]
dict for {iterm entry} $measured {
  dict lappend leaves [lindex [trim_path $iterm] 0] $iterm
}
set slow_port {}
set fast_port {}
dict for {iterm entry} $measured {
  if {![lindex $entry 2]} continue
  lappend slow_port [lindex $entry 0]
  lappend fast_port [lindex $entry 1]
}
set slow_port_mean [expr {[tcl::mathop::+ {*}$slow_port] / [llength $slow_port]}]
set fast_port_mean [expr {[tcl::mathop::+ {*}$fast_port] / [llength $fast_port]}]
set delayed 0
dict for {leaf sinks} $leaves {
  if {![trim_is_buffer $leaf]} continue
  set early 1
  set ports 0
  foreach sink $sinks {
    lassign [dict get $measured $sink] sink_slow sink_fast sink_port
    incr ports $sink_port
    if {$sink_slow > $slow_port_mean - 25.0} { set early 0 }
  }
  if {!$early || !$ports} continue
  set input [[$leaf findITerm A] getNet]
  lassign [trim_center $leaf] x y
  set delay [trim_new_buffer $block [$leaf getName]_delay BUFx4_ASAP7_75t_R $x [expr {$y + round(0.27 * $dbu)}]]
  set delay_net [trim_new_net $block [$leaf getName]_delay_net]
  [$leaf findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $delay_net
  [$leaf findITerm A] connect $delay_net
  lassign [trim_stage_delay $delay] gain_slow gain_fast
  foreach sink $sinks {
    lassign [dict get $measured $sink] sink_slow sink_fast sink_port
    dict set measured $sink [list [expr {$sink_slow + $gain_slow}] [expr {$sink_fast + $gain_fast}] $sink_port]
  }
  utl::info FLW 1118 [format "%s delayed by %.1f ps at SS and %.1f ps at FF (%d pins, %d port registers)" \
    [$leaf getName] $gain_slow $gain_fast [llength $sinks] $ports]
  incr delayed
}
utl::info FLW 1119 "$delayed early leaves delayed"

set slow [lmap {iterm entry} $measured { lindex $entry 0 }]
set fast [lmap {iterm entry} $measured { lindex $entry 1 }]
utl::info FLW 1110 [format "after trim, as predicted: clock pins spread %.1f ps at SS (%.1f to %.1f), %.1f ps at FF (%.1f to %.1f)" \
  [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
  [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
trim_update

# Beyond the trim, the tree is left as it is. In r16e this round also moved 86 leaf buffers out of
# the memories' pin-channel rows (up to 26 um) and upsized 68 clock drivers; the repair that
# followed timed the moved buffers' new nets without parasitics, and once routed setup
# read -90.4 ps and hold -67.7 ps over 205 endpoints, against -51.3 and -7.9 before. Clock
# leaves are fixed where the tree is built (flow/port/split_leaves.tcl).
#
# What this round may do to the tree is upsize a leaf's driver in place, where one of its
# clock pins reads more than ECO_CLOCK_SLEW ps of slew at SS (none when it is empty). Its
# wires stay as they are, so the extracted parasitics still time it. The specification
# allows 60 ps at TT, and SS read 1.6 times TT on the same pins in r16 (423 and 268 ps).
set upsizes {
  BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
  BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
}
if {$::env(ECO_CLOCK_SLEW) ne ""} {
  set drivers [dict create]
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} continue
    incr over
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] == 1} { dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver] }
  }
  set resized 0
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    if {[dict exists $upsizes $master]} {
      replace_cell $cell [dict get $upsizes $master]
      incr resized
    }
  }
  utl::info FLW 1106 "$over clock pins over $::env(ECO_CLOCK_SLEW) ps at SS, [dict size $drivers] drivers, $resized upsized"
}
# Setup is repaired only where ECO_SETUP_MARGIN is given, and then by sizing alone, which
# keeps every net as routed: the setup repair of r17g rebuffered a path on estimated wires,
# and once routed it missed by 90.6 ps (an AND2x4 190 ps behind a 51 fF input net).
estimate_parasitics -placement
eco_read_spef

# The resizer cannot buffer ahead of a held port buffer (RSZ-3006 on base's net1781), so the
# nets into the held cells stay as routed while the repairs run.
set held_nets {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 1109 "[llength $held_nets] nets into held cells kept as routed"

repair_design -slew_margin $::env(SLEW_MARGIN)
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
foreach net $held_nets {
  $net setDoNotTouch 0
}
lassign [eco_legalize $block] changed removed
utl::info FLW 1103 "[expr {$changed + $removed}] cells new, resized, moved or removed"
utl::info FLW 1107 "[eco_changed_nets $block] nets with new guides"
global_route -end_incremental

eco_destroy_wires $block
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Written ahead of the extraction, which puts every wire in order and drops the router's
# patches on the way. r17h was written after it, lost all of them and failed sign-off with
# 22,489 Min_Area and Corner_Spacing violations (runs/20).
write_db $::env(RESULTS_DIR)/5_route.odb

eco_parasitics after
eco_report after
