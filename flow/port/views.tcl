# One session writes the abstract and the netlist, and one session for each corner writes
# that corner's parasitics and timing model. With several corners loaded, the fast model
# would take the slow corner's clock-to-output and hide hold misses at the top.

set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set out $::env(VIEWS_DIR)

if {$corner ne ""} {
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# A database before detailed routing has no signal wires to extract, so its views rest on
# parasitics estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set source "[file tail $::env(VIEWS_ODB)], [expr {$routed ? "routed" : "not routed"}]"

if {$corner eq ""} {
  # abstract
  write_abstract_lef -bloat_occupied_layers $out/ohp_port.lef

  # The bloated obstructions start 43 nm above the die's lower edge. The top's database took
  # its master from the early abstract, whose obstructions cover the whole die, and sign-off
  # compares the two (run t16: 12 differences, one on each obstructed layer). An obstruction
  # within 0.1 um of the die on every side is widened to the die, which blocks no less.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $dbu}
  }]
  set channel [open $out/ohp_port.lef r]
  set lines [split [read $channel] \n]
  close $channel
  set in_obs 0
  set widened 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set near 1
      foreach value [list $x0 $y0 $x1 $y1] edge $die_um {
        if {abs($value - $edge) > 0.1} { set near 0 }
      }
      if {$near} {
        set line "${indent}RECT  [join $die_um { }] ;"
        incr widened
      }
    }
    lappend result $line
  }
  set channel [open $out/ohp_port.lef w]
  puts -nonewline $channel [join $result \n]
  close $channel
  utl::info FLW 992 "$widened obstructions widened to the die [join $die_um { }]"

  # netlist without taps, fill and decap, which have no signal pin
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      if {!$signal} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/ohp_port.v
  utl::info FLW 990 "abstract and netlist of $source"

} else {
  # parasitics
  # ASAP7 has one extraction rule set, so both corners get the same resistance and capacitance.
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
    write_spef $out/ohp_port_$corner.spef
    read_spef $out/ohp_port_$corner.spef
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $out/ohp_port_$corner.spef
  }

  # The clock is the top's, whichever mode it is in. No driving cell is set, because the
  # model would count it into every arc. No derate is set either, since the top derates the
  # model's arcs as it does every cell's. The test controls stay free, so that the scan
  # ports keep their arcs for the shift mode.
  create_clock -name clk -period 968 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name ohp_port_$corner -cell_name ohp_port $out/ohp_port_$corner.lib

  # Outputs driven by a tie cell are constant, and the model gives them no arc, so at the top
  # each stood as an unconstrained endpoint (the tag bits dmp_tag[5], [6] and [20], whose slot
  # numbers never reach them). The model states their value as the pin's function, from
  # which the top's timing takes the constant.
  set constants [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {[string match TIELO* [$master getName]]} { dict set constants [$bterm getName] 0 }
    if {[string match TIEHI* [$master getName]]} { dict set constants [$bterm getName] 1 }
  }
  set channel [open $out/ohp_port_$corner.lib r]
  set text [read $channel]
  close $channel
  dict for {name value} $constants {
    set group "    pin(\"$name\") \{\n      direction : output;\n"
    set at [string first $group $text]
    if {$at < 0} { utl::error FLW 993 "no pin group for the constant output $name in the $corner model" }
    set end [expr {$at + [string length $group]}]
    set text "[string range $text 0 [expr {$end - 1}]]      function : \"$value\";\n[string range $text $end end]"
  }
  set channel [open $out/ohp_port_$corner.lib w]
  puts -nonewline $channel $text
  close $channel
  utl::info FLW 994 "[dict size $constants] constant outputs: [join [lsort -dictionary [dict keys $constants]] {, }]"
  utl::info FLW 991 "$corner timing model of $source"
}
