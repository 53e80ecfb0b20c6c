# Clock wire estimate before the tree
# The platform estimates clock wires at 51 ohm/um, well above M5's 19, where the trunks run.
set_wire_rc -clock -layer M5

# Tile and SRAM clock pins off the tree
# On one net with the tiles, the builder put the tiles, the SRAMs and the clock gates on one macro
# tree and padded the registers with delay buffers to match it, which spread the registers' clock
# over 400 ps. The tree is built for the top's own registers alone. After it each tile hangs on an
# early tap by its own insertion delay, each membrane macro on its tile's clock net, and each list
# macro on a tap ahead of the registers.
set ::tile_clock_pins {}
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sce_tile"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend ::tile_clock_pins $pin
  } elseif {[string match fakeram* $master]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend ::sram_clock_pins $pin
  }
}
utl::info FLW 951 "[llength $::tile_clock_pins] tile and [llength $::sram_clock_pins] SRAM clock pins taken off the clock net."
