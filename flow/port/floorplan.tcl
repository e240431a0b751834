# ORFS sources this inside a procedure, so what the procedures below share is global
global block tech dbu site_width pin_pitch north_pitch taken core_x core_y height die_height bus_width band_x1 band_x2

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# plan coordinates count from the core's south-west corner
proc um {value {origin 0.0}} {
  return [expr {round(($value + $origin) * $::dbu)}]
}

proc snap_down {value pitch {offset 0.0}} {
  return [expr {$offset + floor(($value - $offset) / $pitch + 1e-6) * $pitch}]
}

# monitor keep-out
lassign $::plan_keepout keep_x1 keep_y1 keep_x2 keep_y2
odb::dbBlockage_create $block [um $keep_x1 $core_x] [um $keep_y1 $core_y] [um $keep_x2 $core_x] [um $keep_y2 $core_y]

# Rows under a blockage are split around it, so that no tap or endcap lands inside and no
# rail is drawn there. Box in dbu.
proc cut_rows {x1 y1 x2 y2} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set site_step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $row_x) / $site_step}]
    set east_x [expr {$row_x + int(ceil(double($x2 - $row_x) / $site_step)) * $site_step}]
    set east_sites [expr {($row_end - $east_x) / $site_step}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_step
    }
  }
}

set halo $::plan_keepout_halo
cut_rows [um [expr {$keep_x1 - $halo}] $core_x] [um [expr {$keep_y1 - $halo}] $core_y] \
  [um [expr {$keep_x2 + $halo}] $core_x] [um [expr {$keep_y2 + $halo}] $core_y]

# macros
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set pin_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]

# A macro's pins on its west edge are 24 nm squares on M4, which a wire can reach only where
# an M3 track crosses them. The x is moved west, by less than one M3 pitch, until the pins'
# centre lies on an M3 track: two register files that missed one had pins that detailed
# routing could not reach (runs/08). West keeps each macro inside its planned extent.
proc pin_track_x {inst x} {
  set dbu [$::block getDbUnitsPerMicron]
  set grid [$::block findTrackGrid [$::tech findLayer M3]]
  lassign [$grid getGridPatternX 0] origin count step
  set centre ""
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {$centre eq "" && [[$shape getTechLayer] getName] eq "M4"} {
          set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
      }
    }
  }
  if {$centre eq ""} { utl::error FLW 904 "[$inst getName] has no pin on M4" }
  set pin [expr {round($x * $dbu) + $centre}]
  set shift [expr {($pin - $origin) % $step}]
  return [expr {double(round($x * $dbu) - $shift) / $dbu}]
}

# The pins' centres must also lie on M4 tracks, since a wire on the nearest track runs 12 nm
# into the macro's obstruction beside the pin: detailed routing found no path to the GCC
# memory's pins with the macros on the M4 pitch from the core's edge (runs/11). The macro
# moves north by less than one M4 pitch, or south where it meets the core's top.
proc pin_track_y {inst y} {
  set dbu [$::block getDbUnitsPerMicron]
  set grid [$::block findTrackGrid [$::tech findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set shape ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  if {$shape eq ""} { utl::error FLW 905 "[$inst getName] has no signal pin" }
  set pin [expr {round($y * $dbu) + ([$shape yMin] + [$shape yMax]) / 2}]
  set shift [expr {($pin - $origin) % $step}]
  set top [expr {round(($::core_y + $::height) * $dbu) - [[$inst getMaster] getHeight]}]
  if {$shift && round($y * $dbu) + $step - $shift <= $top} {
    return [expr {double(round($y * $dbu) + $step - $shift) / $dbu}]
  }
  return [expr {double(round($y * $dbu) - $shift) / $dbu}]
}

proc place_fixed {inst x y} {
  set x [pin_track_x $inst [expr {$::core_x + [snap_down $x $::site_width]}]]
  set y [pin_track_y $inst [expr {$::core_y + [snap_down $y $::pin_pitch]}]]
  # place_macro would snap x back to the site grid
  $inst setOrient $::plan_macro_orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# Deskew register files: slice s has two, bits 63:0 then 127:64. Slices 0 and 1 fill the
# north row from west to east and slices 2 and 3 the south row. Each file has a channel on
# its west side for its pins and their hold buffers.
set rf_insts [rf_order [find_insts $::plan_rf_master $::plan_rf_pattern]]
if {[llength $rf_insts] != 8} {
  utl::error FLW 901 "expected 8 deskew register files, found [llength $rf_insts]"
}
lassign $::plan_rf_x rf_x1 rf_x2
set rf_master [[lindex $rf_insts 0] getMaster]
set rf_width [expr {double([$rf_master getWidth]) / $dbu}]
set rf_height [expr {double([$rf_master getHeight]) / $dbu}]
set rf_channel [expr {($rf_x2 - $rf_x1) / 4 - $rf_width}]
foreach inst $rf_insts index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$rf_x1 + $rf_channel + $column * ($rf_width + $rf_channel)}]
  set y [expr {$index < 4 ? $height - $rf_height : 0.0}]
  place_fixed $inst $x $y
}
utl::info FLW 902 "deskew register files: channel [format %.2f $rf_channel] um west of each"

# The upper files' channels run into the core's north edge, and the grid has no via stacks
# within 2 um of a file's pin edge (pin_channels.tcl). In r17 the clock leaf buffers in that
# strip of the last rows dropped VDD by up to 0.649% at sign-off, against 0.061% 5 um lower
# in the same channel, so the rows there are cut.
foreach inst [lrange $rf_insts 0 3] {
  set edge [expr {double([[$inst getBBox] xMin]) / $dbu - $core_x}]
  cut_rows [um [expr {$edge - $::plan_channel_end_width}] $core_x] \
    [um [expr {$height - $::plan_channel_end_depth}] $core_y] [um $edge $core_x] [um $height $core_y]
}
# The lower files' channels end at the files' north edge, where r21 dropped 0.580% of VDD and
# 0.630% of VSS at a clock leaf buffer 1.1 um from the pin edge (runs/21).
foreach inst [lrange $rf_insts 4 7] {
  set edge [expr {double([[$inst getBBox] xMin]) / $dbu - $core_x}]
  set top [expr {double([[$inst getBBox] yMax]) / $dbu - $core_y}]
  cut_rows [um [expr {$edge - $::plan_channel_end_width}] $core_x] \
    [um [expr {$top - $::plan_channel_end_depth_lower}] $core_y] [um $edge $core_x] [um $top $core_y]
}

# psi and gcc sram
set gcc_inst [find_insts $::plan_gcc_master $::plan_gcc_pattern]
set psi_inst [find_insts $::plan_psi_master $::plan_psi_pattern]
if {[llength $gcc_inst] != 1 || [llength $psi_inst] != 1} {
  utl::error FLW 903 "expected one gcc and one psi sram"
}
set gcc_width [expr {double([[$gcc_inst getMaster] getWidth]) / $dbu}]
set psi_width [expr {double([[$psi_inst getMaster] getWidth]) / $dbu}]
set gcc_x [expr {$width - $::plan_sram_setback - $gcc_width}]
place_fixed $gcc_inst $gcc_x 0.0
place_fixed $psi_inst [expr {$gcc_x - $::plan_sram_channel - $psi_width}] 0.0

# Soft blockage between the register-file rows. Without it the placer filled that space with
# the resize tracker, and global routing overflowed there by 19,000 tracks, since the deskew
# buses already cross it. Repair and hold buffers may still land in it.
lassign $::plan_rf_middle middle_x1 middle_y1 middle_x2 middle_y2
set middle [odb::dbBlockage_create $block [um $middle_x1 $core_x] [um $middle_y1 $core_y] [um $middle_x2 $core_x] [um $middle_y2 $core_y]]
$middle setSoft

# partial blockage over the tracker's zone, taken off by post_global_place.tcl
lassign $::plan_tracker_zone zone_x1 zone_y1 zone_x2 zone_y2
set zone [odb::dbBlockage_create $block [um $zone_x1 $core_x] [um $zone_y1 $core_y] [um $zone_x2 $core_x] [um $zone_y2 $core_y]]
$zone setMaxDensity $::plan_tracker_density

# pins
proc bus_bit {name} {
  if {[regexp {^(\w+)\[(\d+)\]$} $name all bus bit]} { return [list $bus $bit] }
  return [list $name 0]
}

set bus_width [dict create]
foreach bterm [$block getBTerms] {
  lassign [bus_bit [$bterm getName]] bus bit
  if {![dict exists $bus_width $bus] || [dict get $bus_width $bus] <= $bit} {
    dict set bus_width $bus [expr {$bit + 1}]
  }
}

# Side pins are grouped by slice, slice 0 northmost, and within a slice valid first, then
# tag, then data from bit 0. Where a rule gives two layers, they alternate pin by pin.
set bus_rank {valid 0 tag 1 data 2}
set placed {}
foreach edge {west east} {
  set side_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lindex [pin_edge $name] 0] ne $edge} continue
    lassign [bus_bit $name] bus bit
    set slice [expr {$bit / ([dict get $bus_width $bus] / 4)}]
    lappend side_pins [list $slice [dict get $bus_rank [lindex [split $bus _] end]] $bit $name]
  }
  set side_pins [lsort -integer -index 2 $side_pins]
  set side_pins [lsort -integer -index 1 $side_pins]
  set side_pins [lsort -integer -index 0 $side_pins]
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set layers [lindex [pin_edge [lindex $side_pins 0 3]] 1]
  for {set slice 0} {$slice < 4} {incr slice} {
    set band [lsearch -all -inline -index 0 $side_pins $slice]
    set band_top [expr {$height * (4 - $slice) / 4.0}]
    set step [expr {$height / 4.0 / [llength $band]}]
    set position 0
    foreach pin $band {
      set layer [lindex $layers [expr {$position % [llength $layers]}]]
      set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
      set y [snap_down [expr {$core_y + $band_top - ($position + 0.5) * $step}] $pitch [expr {$pitch / 4}]]
      lappend placed [list [lindex $pin 3] $layer $x $y]
      incr position
    }
  }
}

# North pins: each chain's scan_in and scan_out above its own strip of the core, the clock,
# reset and test controls at the centre, the configuration, event and BIST pins west of the
# keep-out's band and the gcc pins east of it, each group above the top's segment stage that
# serves it. No north pin lies in the band, because the top cannot route a vertical net
# over the keep-out's M7 blockage.
set north_pitch [expr {double([[$tech findLayer M5] getPitch]) / $dbu}]
set taken [dict create]
set band_x1 [expr {[lindex $::plan_keepout 0] - $::plan_north_band_margin}]
set band_x2 [expr {[lindex $::plan_keepout 2] + $::plan_north_band_margin}]

# the kit's tracks start a quarter pitch in from the die edge
proc north_slot {x} {
  set track [expr {int(round(($::core_x + $x - $::north_pitch / 4) / $::north_pitch))}]
  for {set offset 0} {1} {incr offset} {
    foreach candidate [list [expr {$track + $offset}] [expr {$track - $offset}]] {
      if {[dict exists $::taken $candidate] || [dict exists $::taken [expr {$candidate - 1}]]
          || [dict exists $::taken [expr {$candidate + 1}]]} continue
      set x [expr {$::north_pitch / 4 + $candidate * $::north_pitch}]
      if {$x - $::core_x > $::band_x1 && $x - $::core_x < $::band_x2} continue
      dict set ::taken $candidate 1
      return $x
    }
  }
}

# chains share the width outside the band
set chains [dict get $bus_width scan_in]
set outside [expr {$width - ($band_x2 - $band_x1)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {($chain + 0.5) * $outside / $chains}]
  if {$x > $band_x1 - 1.0} { set x [expr {$x + $band_x2 - $band_x1 + 2.0}] }
  lappend placed [list "scan_in\[$chain\]" M5 [north_slot [expr {$x - 0.5}]] $die_height]
  lappend placed [list "scan_out\[$chain\]" M5 [north_slot [expr {$x + 0.5}]] $die_height]
}

set central {rst_n scan_en test_mode clk}
foreach name $central offset {-3.0 -2.0 -1.0 0.0} {
  lappend placed [list $name M5 [north_slot [expr {$width / 2 + $offset}]] $die_height]
}

proc north_group {prefixes x1 x2} {
  set names {}
  foreach prefix $prefixes {
    for {set bit 0} {$bit < [dict get $::bus_width $prefix]} {incr bit} {
      lappend names [expr {[dict get $::bus_width $prefix] > 1 ? "$prefix\[$bit\]" : $prefix}]
    }
  }
  set step [expr {($x2 - $x1) / [llength $names]}]
  set group {}
  foreach name $names position [lsearch -all $names *] {
    lappend group [list $name M5 [north_slot [expr {$x1 + ($position + 0.5) * $step}]] $::die_height]
  }
  return $group
}

set west_group {cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata evt_pulse
                bist_start bist_busy bist_done bist_refused bist_fail}
set east_group {gcc_pop gcc_hold gcc_valid gcc_level gcc_data}
lappend placed {*}[north_group $west_group $::plan_north_west_x [expr {$band_x1 - 1.0}]]
lappend placed {*}[north_group $east_group [expr {$band_x2 + 1.0}] [expr {$width - 4.0}]]

# every port once, on its planned edge
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -index 0 -exact $placed [$bterm getName]] < 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 904 "ports without a place: $unplaced"
}

foreach pin $placed {
  lassign $pin name layer x y
  set layer_width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  set length [expr {max(0.2, 2 * [[$tech findLayer $layer] getArea] / $layer_width)}]
  if {$layer eq "M5"} {
    set size [list $layer_width $length]
    set y [expr {$y - $length / 2}]
  } else {
    set size [list $length $layer_width]
    set x [expr {$x == 0.0 ? $length / 2 : $x - $length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
utl::info FLW 906 "placed [llength $placed] pins"
