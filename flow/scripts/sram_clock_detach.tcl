# SRAM clock pins off their net while the tree is built
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. The clock step hangs them on the register tree instead.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [$inst getName]
  $iterm disconnect
  puts "sram_clock_detach: [$inst getName] clk off the tree"
}
