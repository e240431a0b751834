# The memories' clock pins leave the clock net while the tree is built, and post_cts.tcl
# hangs each on the register tree's nearest leaf. With the pins in, the tree builder put the
# memories and the row clock gates on a tree of their own, balanced to the registers' tree
# only through estimated wires, and after global route the two trees were 130 ps apart at
# SS (runs/07).
set ::sram_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne $clock_net} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] != 18} {
  utl::error FLW 931 "expected 18 memory clock pins on clk, found [llength $::sram_clock_pins]"
}
utl::info FLW 930 "[llength $::sram_clock_pins] memory clock pins taken off the clock net for the tree"
