# One session writes the abstract, and one session for each corner writes that corner's timing
# model, as for the partition (flow/port/views.tcl), so that the fast model keeps its own
# clock-to-output.

set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set out $::env(VIEWS_DIR)

if {$corner eq ""} {
  read_db $::env(VIEWS_ODB)
  write_abstract_lef -bloat_occupied_layers $out/ohp_top.lef
  utl::info FLW 993 "abstract of $::env(VIEWS_ODB)"
  exit
}

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# parasitics
# Sign-off writes its SPEF with '|' as the divider, which the reader must be told.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(VIEWS_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(VIEWS_SPEF)
sta::set_path_divider /

# clocks
# Both clocks enter at their own pins. The top's tree and the delay steps are in the model's
# insertion, so no source latency, driving cell or derate is set.
create_clock -name clk_sys -period 968 [get_ports clk_sys]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The delay select is a static test pin, set by the tester for the corner, so it is held at
# this corner's value. test_mode and scan_en stay free, so the model keeps the arcs of both
# modes, each clock multiplexer passing both clocks.
source $::env(VIEWS_DELAY_SELECT)
hold_delay_select $::env(VIEWS_SIGNOFF_CORNER)

write_timing_model -library_name ohp_top_$corner -cell_name ohp_top $out/ohp_top_$corner.lib
utl::info FLW 994 "$corner timing model of $::env(VIEWS_ODB) with $::env(VIEWS_SPEF)"
