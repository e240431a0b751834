# Output port buffers, before detailed placement. Port buffering puts HB3xp67 on every
# output, and the repair after it shrank 9 of them to HB1xp67 in r21 (10 by global route);
# the one on gcc_data[16] then broke the slew limit at sign-off, 0.336 ns against 0.32 ns.
# Each is put back to the port buffer's cell and held, so that no later repair resizes it.
# Repair may still buffer the nets on either side of a held buffer. global_connect skips
# held cells, so the buffers take their supply pins first (r22 left all 643 off the grid).
global_connect

set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster HB3xp67_ASAP7_75t_L]
if {$port_master eq "NULL"} { utl::error FLW 957 "no HB3xp67_ASAP7_75t_L master" }
set held 0
set restored 0
foreach inst [$block getInsts] {
  if {![regexp {^output\d+$} [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne [$port_master getName]} {
    $inst swapMaster $port_master
    incr restored
  }
  $inst setDoNotTouch 1
  incr held
}
utl::info FLW 956 "$held output port buffers held, $restored of them put back to [$port_master getName]"
