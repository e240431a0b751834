# Grid pads left floating are removed from the routed database, and nets that detailed
# routing left with violations are listed. Rerouting those nets alone, with every other net
# fixed, stopped with DRT-1231 on a pin of an untouched net (runs/13), so they are left as
# they are and stand in the routing report.

read_db $::env(REPAIR_IN_ODB)
set block [ord::get_db_block]

# The strap cuts of pin_channels.tcl remove the vias of a stack beyond a memory's end but
# not its M3 pad, which is then left floating (PSM-0038, runs/13).
source [file join [file dirname [info script]] grid_pads.tcl]
utl::info FLW 964 "[remove_floating_pads $block] floating grid pads removed"

set nets [dict create]
set report [open $::env(REPAIR_DRC) r]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} continue
  # split, not list parsing, which would drop the escapes in the names
  foreach source [lrange [split [regsub -all {\s+} [string trim $line] " "] " "] 1 end] {
    if {![string match net:* $source]} continue
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { utl::error FLW 960 "no net $name from the routing report" }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets $name $net
  }
}
close $report
if {[dict size $nets]} {
  utl::warn FLW 962 "nets left with routing violations: [dict keys $nets]"
} else {
  utl::info FLW 961 "no routing violation in $::env(REPAIR_DRC)"
}

write_db $::env(REPAIR_OUT_ODB)
