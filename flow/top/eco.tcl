# Timing ECO on the routed top: hold-cell recovery, slew, setup and hold repair on
# extracted parasitics, then an incremental global route and a detailed route of every net
# along its guide. It reads ECO_IN_ODB (a variant's 6_final.odb) and writes 5_route.odb of
# the ECO variant, from which the flow's finishing stages write the final database and the
# GDS. Run through ORFS's 'run' target (flow/top/top.mk, top-eco), so that the flow's
# variables, Liberty lists and scripts are those of the top's configuration.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# hold repair may use the kit's delay cells, as in the flow (post_cts.tcl)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# new and resized cells are legalized off the partitions, as in the flow
source [file join [file dirname [info script]] off_partitions.tcl]

source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]

proc eco_report {tag} {
  utl::info FLW 1201 [format "%s: setup at slow %.1f ps (total %.1f ps), hold at fast %.1f ps, at slow %.1f ps (%d endpoints)" \
    $tag [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min] \
    [sta::endpoint_violation_count min]]
  utl::info FLW 1202 "$tag: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

proc eco_hold_cell {inst} {
  return [regexp {^hold(_bulk_)?\d+$} [$inst getName]]
}

# Parasitics first: the SDC takes its port delays' reference pins from the propagated tree.
eco_parasitics before
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
eco_read_spef
# Flat timing reads scan_in's hold against phase 0's mean arrival over every register, the
# partitions' included, which lies ahead of the mean over the top's own registers that this
# SDC takes: in t25f flat timing missed hold at SS by 11.7 ps from scan_in[119] where the
# top's own timing left 0.6 ps. The repair reads the scan inputs' hold with ECO_SCAN_HOLD_EXTRA
# ps less input delay than the SDC's 20 ps; their setup keeps its 3 ns budget.
# The shift mode times every input against the phase of its registers (sdc/ohp_top_shift.sdc),
# which this SDC, written for func's budgets, leaves out: in t25h hold from host_out_ready
# missed by 8.6 ps at SS in shift once its registers were clocked later, unseen by the
# repair. The repair reads the shift mode's minimum input delays beside func's. Each
# reference reading updates all timing once a delay has changed, so the four references are
# read before any delay is set (t25i read five, one after another, in about 25 minutes).

# Sign-off times the shift mode one corner at a time, each corner from the register nearest
# its own mean. With both corners loaded, at_mean_arrival takes the register nearest both
# means at once, and on base-mend that register stood 14.6 ps later at FF than sign-off's
# phase 0 reference, so hold from fec_p0_valid[2] read +14.2 ps here and -0.35 ps in sign-off.
# The phases' references are taken at the fast corner alone. The fast corner's late latency
# of a phase carries the slow corner's delay up to its generator (68.6 against 26.3 ps for
# phase 0), but that adds the same to every register of the phase and the reconvergence
# credit takes it off again at the capture.
proc fast_mean_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name fast]} continue
    set off [expr {abs([dict get $rising $name fast] - [dict get $means fast])}]
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}
for {set phase 0} {$phase < 4} {incr phase} {
  set phase_clock($phase) [fast_mean_reference scan_ph$phase]
}
# scan_in keeps the SDC's own reference, which OpenSTA can't replace safely
set_input_delay {*}$::scan_clock -min [expr {20 - $::env(ECO_SCAN_HOLD_EXTRA)}] \
  [get_ports {scan_in[*]}]
for {set port 0} {$port < 8} {incr port} {
  set_input_delay -add_delay {*}$phase_clock([expr {$port / 2}]) -min 20 \
    [get_ports "fec_p${port}_data[*] fec_p${port}_valid[*]"]
}
set_input_delay -add_delay {*}$phase_clock(0) -min 20 \
  [get_ports {host_in_data[*] host_in_valid host_in_last host_out_ready}]

# Flat timing takes clk_sys's reference from the mean over every register, the partitions'
# included, which on base-mend arrived 9.9 ps later at SS than this SDC's reference (1034.5
# against 1024.6 ps, late), and there the fec paths through the partition's netlist read a
# further 12.6 to 13.5 ps less setup than its timing view: host_in_valid -4.1 ps flat and
# +5.7 ps here, fec_p4_valid[3] -0.5 and +22.1 ps. The setup repair reads the host inputs
# with ECO_FLAT_SETUP_EXTRA ps more input delay, and the fec inputs with ECO_FEC_VIEW_EXTRA
# ps on top of that.
set_input_delay -add_delay {*}$::sys_clock -max [expr {528 + $::env(ECO_FLAT_SETUP_EXTRA) + $::env(ECO_FEC_VIEW_EXTRA)}] \
  [get_ports {fec_p*_data[*] fec_p*_valid[*]}]
set_input_delay -add_delay {*}$::sys_clock -max [expr {488 + $::env(ECO_FLAT_SETUP_EXTRA)}] \
  [get_ports {host_in_data[*] host_in_valid host_in_last host_out_ready}]
eco_report before

remove_fillers

eco_record $block

# late clock buffers of an earlier round go ahead of hold recovery (flow/top/eco_clock.tcl)
if {[eco_collapse_late_clocks $block]} {
  estimate_parasitics -placement
  eco_read_spef
}

# Hold-cell recovery. The tree stage puts delay cells ahead of every pin short of its hold
# margin of 25 ps on placement estimates, and repair adds buffers (post_cts.tcl). Read on
# t25's extracted parasitics with sign-off's mode SDCs, those pins kept a median of 49 ps of
# hold at FF, and 12,215 of the 14,888 HB1 cells could go with 10 ps left at SS, TT and FF
# in both modes, while the cells made 11.92% of the top's cell area against the 8% limit.
# Each chain of hold cells ahead of one load pin loses cells from its load end for as long
# as the pin keeps ECO_RECOVER_MARGIN ps of hold at both corners of this session, counting
# each cell at the delay given below, which lies above the delays read on t25 (HB1 11.9 to
# 13.2 ps at FF). Repair then restores any pin that the estimate left short. Repairs resize
# hold buffers to other masters, and a chain stops at the first master that has no figure,
# so the slower HB cells count at HB4's delay and every buffer at BUFx2's.
# ECO_RECOVER_MARGIN = off keeps every hold cell, for a round on a top whose hold cells are
# already under the limit: in t25i to t25l the recovery left hold short at 11 to 13
# endpoints (t25l: by 31.6 ps at fast and 66.1 ps at slow), and in t25l the repair restored
# host_in_data[62] with an HB4xp67 (129 ps at slow) that took its setup from +11.5 ps in
# t25j's sign-off to -8.6 ps in the routed round's own timing.
if {$::env(ECO_RECOVER_MARGIN) eq "off"} {
  utl::info FLW 1203 "hold-cell recovery: off, every hold cell kept"
} else {
  set recover_delay {
    HB1xp67_* {fast 14.0 slow 32.0}
    HB?xp67_* {fast 50.0 slow 115.0}
    BUFx* {fast 14.0 slow 32.0}
  }
  set chains {}
  foreach inst [$block getInsts] {
    if {![eco_hold_cell $inst]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [eco_hold_cell [$driver getInst]]} continue
    set cells [list $inst]
    set current $inst
    while 1 {
      set loads {}
      foreach iterm [[[$current findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] == 1 && [eco_hold_cell [[lindex $loads 0] getInst]]} {
        set current [[lindex $loads 0] getInst]
        lappend cells $current
      } else {
        break
      }
    }
    lappend chains [list $cells $loads]
  }
  # the timer's names, which differ from the database's in their escapes
  proc eco_pin_name {iterm} {
    return [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  set load_pins {}
  foreach chain $chains {
    foreach iterm [lindex $chain 1] {
      lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set hold_at [dict create]
  foreach corner {fast slow} {
    foreach end [find_timing_paths -path_delay min -corner $corner -to $load_pins \
                   -group_path_count [expr {4 * [llength $load_pins]}] -endpoint_path_count 1 -slack_max 1e6] {
      set name [get_full_name [$end pin]]
      # a path end's slack is in seconds
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $hold_at $name $corner] || $slack < [dict get $hold_at $name $corner]} {
        dict set hold_at $name $corner $slack
      }
    }
  }
  # A chain that ends at a gate's input, not at a register, is judged by the hold of the
  # paths through that pin: t25h's hold repair put a 161 ps cell on the enable branch of
  # host_out_ready's registers while they were clocked late, and that cell held their setup.
  set through 0
  foreach pin $load_pins {
    set name [get_full_name $pin]
    if {[dict exists $hold_at $name]} continue
    foreach corner {fast slow} {
      foreach end [find_timing_paths -path_delay min -corner $corner -through $pin \
                     -group_path_count 1 -endpoint_path_count 1 -slack_max 1e6] {
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $hold_at $name $corner] || $slack < [dict get $hold_at $name $corner]} {
          dict set hold_at $name $corner $slack
        }
      }
    }
    incr through
  }
  utl::info FLW 1225 "$through load pins inside logic timed through"
  set removed 0
  set kept 0
  set serial 0
  foreach chain $chains {
    lassign $chain cells loads
    # the budget of a chain that fans out is that of its tightest load
    set budget [dict create fast 1e9 slow 1e9]
    foreach iterm $loads {
      set name [eco_pin_name $iterm]
      foreach corner {fast slow} {
        set slack [expr {[dict exists $hold_at $name $corner] ? [dict get $hold_at $name $corner] : -1e9}]
        dict set budget $corner [expr {min([dict get $budget $corner], $slack - $::env(ECO_RECOVER_MARGIN))}]
      }
    }
    set cut [llength $cells]
    for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
      set master [[[lindex $cells $index] getMaster] getName]
      set delay {}
      foreach {pattern figures} $recover_delay {
        if {[string match $pattern $master]} {
          set delay $figures
          break
        }
      }
      if {![llength $delay]} break
      set fits 1
      foreach corner {fast slow} {
        if {[dict get $delay $corner] > [dict get $budget $corner]} { set fits 0 }
      }
      if {!$fits} break
      foreach corner {fast slow} {
        dict set budget $corner [expr {[dict get $budget $corner] - [dict get $delay $corner]}]
      }
      set cut $index
    }
    incr kept $cut
    if {$cut == [llength $cells]} continue
    # the loads move to the net ahead of the first removed cell
    eco_move_loads $loads [[[lindex $cells $cut] findITerm A] getNet]
    foreach inst [lrange $cells $cut end] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed
    }
  }
  utl::info FLW 1203 "hold-cell recovery: $removed cells removed, $kept kept in [llength $chains] chains, margin $::env(ECO_RECOVER_MARGIN) ps, [dict size $hold_at] load pins timed"
}

# routing layers and adjustments as the flow sets them (global_route.tcl frees M7 over the
# partitions for global routing)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

estimate_parasitics -placement
eco_read_spef
eco_report recovered

# netlist and clock steps (flow/top/eco_clock.tcl), ahead of the repairs that restore hold
eco_remove_dead_buffers $block
estimate_parasitics -placement
eco_read_spef
eco_raise_partition_clocks $block $::env(ECO_SEGMENT_MARGIN) $::env(ECO_SEGMENT_TOLERANCE) \
  $::env(ECO_SEGMENT_MASTERS)
eco_split_fanout $block host_out_ready $::env(ECO_SETUP_MARGIN) $::env(ECO_SPLIT_FANOUT) BUFx4_ASAP7_75t_R
eco_split_clock_leaves $block $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_RADIUS)
eco_report clocks

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
# Setup with sizing and buffering. Every net is routed again after the round, and in t25e
# the setup read at slow fell from -10.9 ps after a sizing-only repair at a 10 ps margin to
# -31.6 ps once routed, so the margin covers that move.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
  -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 1
eco_report repaired

lassign [eco_legalize $block] changed removed
utl::info FLW 1205 "$changed cells new, resized or moved, $removed removed"
utl::info FLW 1206 "[eco_changed_nets $block] nets with new guides"
global_route -end_incremental

# The clk_sys trunk out of C2 runs north over u_port4 to S2. Global routing put that branch
# on M3 over the partition, in the gcell column of the VSS strap at x 101.5 um, where the
# partition leaves the top no track: 162 overflow in t25 after the flow's five rounds of
# rip-up, and the incremental route of t25e kept it. Detailed routing then took M7 beside
# the strap and jogged on M6 across the partition's VSS pins (4 shorts in t25e). The
# branch's guides are drawn again on M7 in a column with free tracks (TOP_ECO_TRUNK_GUIDES:
# net, column and the channel rows at both ends, in um, all on the gcell grid).
proc trunk_guides {name column south north} {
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
}
if {[llength $::env(ECO_TRUNK_GUIDES)]} {
  trunk_guides {*}$::env(ECO_TRUNK_GUIDES)
}

source [file join [file dirname [info script]] post_global_route.tcl]

eco_destroy_wires $block
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(ECO_DRT_ITERATIONS) \
  -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Written ahead of the extraction, which puts every wire in order and drops the router's
# patches on the way (the partition's r17h, runs/20).
write_db $::env(RESULTS_DIR)/5_route.odb

eco_parasitics after
eco_report after
