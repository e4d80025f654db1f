# SRAM clocks off the tree while it is built
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. The clock step hangs them on the register tree instead.
# Where a clock gate drives an SRAM's clock pin, it is the gate's clock pin
# that comes off, so that the gate stays in front of the macro.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set gate [$driver getInst]
    set gate_pins {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend gate_pins $iterm
      }
    }
    if {[llength $gate_pins] != 1} {
      error "sram_clock_detach: [$gate getName] drives [$inst getName] clk with [llength $gate_pins] clock inputs"
    }
    [$pin getNet] setSigType CLOCK
    set pin [lindex $gate_pins 0]
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getInst] getName] [[$pin getMTerm] getName]]
  $pin disconnect
  puts "sram_clock_detach: [[$pin getInst] getName]/[[$pin getMTerm] getName] off the tree, for [$inst getName]"
}
