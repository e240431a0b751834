# The tracker zone's partial blockage only steers global placement: the legalizer would take
# it as a hard one.
source [file join [file dirname [info script]] plan.tcl]

set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == $::plan_tracker_density} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  utl::error FLW 940 "expected one tracker zone blockage, found $removed"
}
utl::info FLW 941 "tracker zone blockage removed after global placement"

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
