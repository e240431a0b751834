# global connections
# global_connect skips the cells that dont_touch.tcl holds, so they are released for it and
# held again after.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held { $inst setDoNotTouch 1 }

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The partition's own pattern on M1 to M6 fills the channels and edge strips. The
# partitions block those layers, so the grid stops at their edges there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 pair stands one pitch in from the west die edge (offset 0.3 + 2.16 um). At
# 0.3 um its M2 to M5 via stacks met the fec ports' M4 pins, which end 0.2 um in from the
# edge, on every rail: 2,332 of t17's 7,040 routing violations. The east edge keeps its
# last pair 0.56 um in, which the demapper pins cleared.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 2.46 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5 -extend_to_boundary

# M7 stubs run north to south over the whole die, across every partition's M6 straps and
# every channel. M7 is also the only signal layer over the partitions, so there are only 18
# pairs, spread so that the first and the last lie in the edge strips to feed the port
# buffers (about 11 um apart).
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set m7_width 0.544
set m7_spacing 1.956
set m7_margin 1.0
set m7_track 0.064
set m7_pairs 18
set m7_span [expr {$die_width - 2 * $m7_margin - 2 * $m7_width - $m7_spacing}]
set m7_pitch [expr {floor($m7_span / ($m7_pairs - 1) / $m7_track) * $m7_track}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_margin -extend_to_boundary

# M8 and M9 mesh
# Each rail has a strap every 5 um on both layers, so that a 16 um bump pad lands on three
# M9 straps of its rail wherever it sits. Straps 1.0 um wide or more need 1.0 um between
# them over a long run (the technology LEF's spacing table), so they are 1.5 um wide.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.5 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.2 -extend_to_boundary

# The default via arrays break the cut spacing: V6 cuts need a pitch of 78 nm and V8 cuts
# one of 114 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are the M6 straps, which the M7 stubs cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ohp_port -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
