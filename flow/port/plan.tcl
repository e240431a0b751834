# monitor keep-out, x1 y1 x2 y2 in um
set ::plan_keepout {100.0 38.0 120.0 62.0}
set ::plan_keepout_layers {M1 M2 M3 M4 M5 M6}
# Placement stays this far off the keep-out, in um: the gcells on its edge keep only a few
# tracks, and cells there could not reach their pins (runs/05). Two gcells of 0.57 um.
set ::plan_keepout_halo 1.14

# North pins keep 4 um off the keep-out's x span, so that the top's band over the keep-out's
# M7 blockage stays free of vertical nets. The 0.6 um more covers the core's offset in the
# die, since the top places the blockage from the partition's die edge.
set ::plan_north_band_margin 4.6

# west end of the configuration, event and BIST pins
set ::plan_north_west_x 50.0

# deskew register files, two rows of four between these x
# The stripe is 53 um wide, which gives each file a 4.9 um pin channel. It ends 8 um short of
# the keep-out: with 5 um, the buses turning north round the keep-out's north-west corner
# overflowed global routing on M3 to M5 (runs/10).
set ::plan_rf_master fakeregfile_64x64
set ::plan_rf_pattern {u_dsk_buffer.*}
set ::plan_rf_x {39.0 92.0}

# Rows cut at the ends of the register files' pin channels, width along the pin edge and
# depth from the upper files' north end (the core's north edge) and from the lower files'
# north end, in um. With 3 um at the upper files only, r21 still dropped 0.580% of VDD at
# the lower files' north end and 0.419% just below the upper files' cut (limit 0.4%).
set ::plan_channel_end_width 2.0
set ::plan_channel_end_depth 5.0
set ::plan_channel_end_depth_lower 4.0

# soft placement blockage between the two rows of register files, x1 y1 x2 y2 in um
set ::plan_rf_middle {45.0 30.0 92.0 61.0}

# Partial blockage north of the keep-out during global placement, x1 y1 x2 y2 in um, and the
# share of the zone left to the placer in percent. The resize tracker packed that zone to 55%
# before the clock tree and 74% after it (runs/10). A trial global placement with the
# blockage brought the zone from 52% to 37%. It is removed before legalization.
set ::plan_tracker_zone {92.0 62.0 124.0 91.26}
set ::plan_tracker_density 70

# psi and gcc sram against the south edge, set back from the east edge
set ::plan_psi_master fakeram7_256x32
set ::plan_psi_pattern {u_oh_check.*}
set ::plan_gcc_master fakeram_256x64
set ::plan_gcc_pattern {u_gcc_extract.*}
set ::plan_sram_setback 12.0
set ::plan_sram_channel 4.0

# every macro has its pins on its west edge and faces west
set ::plan_macro_orient R0

# pins: the first rule that matches a port's name gives its edge and layers
# Side pins stay on M4 alone. The top mirrors every other partition (MX), and no origin
# puts a mirrored copy on both the M4 and the M6 tracks, whose offsets differ by 8 nm modulo
# their common 16 nm. In t16 the M6 pins of the four mirrored copies lay off the top's
# tracks, and about 5,000 of the 11,112 detailed-route violations sat at their side edges.
set ::plan_pin_rules {
  {^fec_ west {M4}}
  {^dmp_ east {M4}}
  {.* north {M5}}
}

proc pin_edge {name} {
  foreach rule $::plan_pin_rules {
    lassign $rule pattern edge layers
    if {[regexp $pattern $name]} { return [list $edge $layers] }
  }
}

# macros by master and instance name
proc find_insts {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Deskew file order: the slice from the generate index, then bits 63:0 before 127:64,
# told apart by the wrapper's instance name.
set ::plan_rf_halves {*.u_rf_lo.* *.u_rf_hi.*}

proc rf_order {insts} {
  set ranked {}
  foreach inst $insts {
    set name [$inst getName]
    set half ""
    foreach pattern $::plan_rf_halves index {0 1} {
      if {[string match $pattern $name]} { set half $index }
    }
    if {![regexp {\[(\d+)} $name all slice] || $half eq ""} {
      utl::error FLW 900 "no slice or half in register file name $name"
    }
    lappend ranked [list [expr {2 * $slice + $half}] $inst]
  }
  return [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
}
