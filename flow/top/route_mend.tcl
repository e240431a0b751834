# Routing mend on a routed top: each net of MEND_GUIDES (net, column, south and north row in
# um) gets its guides on an M7 column and is routed again, every other net keeps its wires.
read_db $::env(MEND_IN_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] column_guides.tcl]
source [file join [file dirname [info script]] post_global_route.tcl]

# read as words, since a list would take the backslashes out of escaped net names
foreach {name column south north} [regexp -all -inline {\S+} $::env(MEND_GUIDES)] {
  set net [column_guides $name $column $south $north]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_mend_drc.rpt -droute_end_iter $::env(MEND_DRT_ITERATIONS) \
  -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 1230 "routing mend: $violations violations left"
write_db $::env(RESULTS_DIR)/5_route.odb
