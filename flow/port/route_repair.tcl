# Nets that detailed routing left with violations lose their wires and are routed again from
# their guides, with every other net fixed. The flow's router had stopped improving two M3
# shorts at the keep-out's north-west corner after its 40th iteration (runs/13).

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
  foreach source [lrange $line 1 end] {
    if {![string match net:* $source]} continue
    set name [string map {\\ {}} [string range $source 4 end]]
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 960 "no net $name from the routing report" }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets $name $net
  }
}
close $report
if {![dict size $nets]} {
  utl::info FLW 961 "no routing violation in $::env(REPAIR_DRC)"
  write_db $::env(REPAIR_OUT_ODB)
  exit
}

foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 962 "routing again: [dict keys $nets]"

detailed_route -output_drc $::env(REPAIR_OUT_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
set violations [llength [regexp -all -inline {violation type} [read [open $::env(REPAIR_OUT_DRC) r]]]]
if {$violations} {
  utl::error FLW 963 "$violations routing violations left"
}

write_db $::env(REPAIR_OUT_ODB)
