# Mend of the partition's ECO round on its routed database: hold repaired on the routed
# parasitics, then every net routed again along its guide, with new guides for the nets of
# the repair's cells and for those that detailed routing left with a violation. It reads MEND_IN_ODB (the ECO variant's
# 6_final.odb) and MEND_DRC (that round's routing report), and writes 5_route.odb of the
# mended variant, from which the flow's finishing stages write the final database and GDS.
#
# The ECO round trims the clock tree before its repairs, and its hold repair times the trimmed
# nets on estimates. Once routed, the resize tracker's rows that the trim moved earliest
# launched 10 to 35 ps earlier than the repair had read, and hold missed at 4 endpoints, by up
# to 25.9 ps at FF; detailed routing also left 4 violations on M3 at the keep-out's east
# corners (runs/35). This stage repairs on the extraction of the routed database instead.
#
# Run through ORFS's 'run' target (flow/port/port.mk, port-mend), as the ECO is.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MEND_IN_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# hold repair may use the kit's delay cells, as in the flow (PORT_DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

source [file join [file dirname [info script]] .. common eco.tcl]

proc mend_report {tag} {
  utl::info FLW 1131 [format "%s: setup at slow %.1f ps, hold at slow %.1f ps, at fast %.1f ps (%d endpoints)" \
    $tag [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
    [sta::worst_slack -corner fast -min] [sta::endpoint_violation_count min]]
}

eco_parasitics mend_before
set ::clock_tree_built 1
read_sdc $::env(PORT_FLOW_SDC)
set_propagated_clock [all_clocks]
eco_read_spef
mend_report before

# nets named in the routing report, supply nets left out
proc mend_report_nets {block report_file} {
  set nets {}
  set report [open $report_file r]
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    # split, not list parsing, which would drop the escapes in the names
    foreach source [lrange [split [regsub -all {\s+} [string trim $line] " "] " "] 1 end] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { utl::error FLW 1132 "no net $name from the routing report" }
          if {[$net getSigType] in {POWER GROUND} || $net in $nets} continue
      lappend nets $net
    }
  }
  close $report
  return $nets
}
set violation_nets [mend_report_nets $block $::env(MEND_DRC)]
utl::info FLW 1133 "[llength $violation_nets] nets with routing violations: [lmap net $violation_nets { $net getName }]"

remove_fillers
eco_record $block
source $::env(FASTROUTE_TCL)
source $::env(PORT_GRT_LAYERS_TCL)
global_route -start_incremental

# The resizer cannot buffer ahead of a held port buffer (RSZ-3006), so the nets into the held
# cells stay as they are while the repair runs, as in the ECO round.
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
repair_timing -hold -hold_margin $::env(MEND_HOLD_MARGIN) -setup_margin 0
foreach net $held_nets {
  $net setDoNotTouch 0
}
# Each net with a violation is taken off its driver and put back, so that the incremental
# global route gives it a new guide beside the repair's nets.
foreach net $violation_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
}
lassign [eco_legalize $block] changed removed
utl::info FLW 1134 "[expr {$changed + $removed}] cells new, resized, moved or removed"
utl::info FLW 1135 "[eco_changed_nets $block] nets with new guides"
global_route -end_incremental

# Every wire goes and every net is routed again along its guide, as in the ECO round: with
# only the 37 nets of the repair's cells and of the violations stripped, the router's first
# pass on base-eco counted 799,414 violations at 50% beside the kept wires (runs/35), as
# r17g's had (runs/18).
eco_destroy_wires $block

detailed_route -output_drc $::env(REPORTS_DIR)/5_mend_drc.rpt -droute_end_iter $::env(MEND_DRT_ITERATIONS) -verbose 1
utl::info FLW 1137 "mend: [detailed_route_num_drvs] routing violations left"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written ahead of the extraction, as in the ECO round (runs/20)
write_db $::env(RESULTS_DIR)/5_route.odb

eco_parasitics mend_after
mend_report after
