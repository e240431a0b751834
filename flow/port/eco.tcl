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

# The clock tree is left as it is. In r16e this round also moved 86 leaf buffers out of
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
