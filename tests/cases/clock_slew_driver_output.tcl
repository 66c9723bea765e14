read_db $::env(ODB_IN)
set block [ord::get_db_block]

# The leaf buffer of the first 128-word macro that has no level buffer becomes a BUFx8. On
# routed wires its output then reads over 80 ps at SS while the macro's two clock pins stay
# under it, so only the check's reading of driver outputs finds the miss.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set buffer ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set leaf [driver_of [[$inst findITerm rclk] getNet]]
  set parent [driver_of [[$leaf findITerm A] getNet]]
  if {$parent ne "" && ![string match clkbuf_macro_level_* [$parent getName]]} {
    set buffer $leaf
    break
  }
}
if {$buffer eq ""} {
  puts "ERROR no 128-word macro without a level buffer"
  exit 1
}
set flavor [regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] ""]
puts "[$buffer getName] [[$buffer getMaster] getName] -> BUFx8_ASAP7_75t_$flavor"
$buffer swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_$flavor]

write_db $::env(ODB_OUT)
