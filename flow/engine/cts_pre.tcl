# Engine clock tree preparation

# Take the SRAM clock pins off the clock nets for the tree build. The tree builder would
# put them on a macro tree of their own, with an arrival far from the registers', and
# their hold would then need many buffers. They are hung on the register tree afterwards.
global sram_clock_pins
set sram_clock_pins {}
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "Clock tree: [llength $sram_clock_pins] SRAM clock pins set aside"
