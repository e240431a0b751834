# procedures that the timing ECOs of both levels share (flow/port/eco.tcl, flow/top/eco.tcl)

proc eco_parasitics {tag} {
  # ASAP7 has one extraction rule set, so both corners read the same file.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::eco_spef $::env(RESULTS_DIR)/eco_$tag.spef
  write_spef $::eco_spef
  eco_read_spef
}

proc eco_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
}

proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# every cell and net as it was before the round
proc eco_record {block} {
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [eco_cell_state $inst]
  }
  set ::eco_nets [dict create]
  foreach net [$block getNets] {
    dict set ::eco_nets [$net getName] [eco_net_pins $net]
  }
}

# Cells that the round left as they were stay locked while the new and resized ones are
# legalized, so that no untouched wire loses its pin. Returns the number of cells new,
# resized or moved, and the number removed.
proc eco_legalize {block} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq [eco_cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  check_placement

  set ::eco_touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne [eco_cell_state $inst]} {
      lappend ::eco_touched $inst
    }
  }
  set removed 0
  foreach name [dict keys $::eco_cells] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  return [list [llength $::eco_touched] $removed]
}

# signal nets of the touched cells, and those whose pins changed or that have no wire
proc eco_changed_nets {block} {
  set nets [dict create]
  foreach inst $::eco_touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $net 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_pins $net] || [$net getWire] eq "NULL"} {
      dict set nets $net 1
    }
  }
  return [dict size $nets]
}

# The detailed router does not keep a routed net's wires beside new ones: with only the
# touched nets' wires removed, the first pass of the partition's r17g counted 668,557
# violations at 30% (runs/18). Every wire goes, and every net is routed again along its
# guide, which is the flow's own guide for every net that the round did not touch.
proc eco_destroy_wires {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
