# Before the clock tree: SRAM clock pins off the clock net

# The tree builder would put the SRAMs on a macro tree of their own, balanced
# apart from the registers, which clocked them well before their neighbours
# and cost hold buffers. Their pins are taken off here and hung on the
# register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
    puts "clock pin [$iterm getName] taken off [$net getName]"
  }
}
if {![llength $::sram_clock_pins]} {
  error "no SRAM clock pin found"
}
