read_db $::env(ODB_IN)
set block [ord::get_db_block]

# An AND gate between op_ready's output buffer and the logic before it also reads core_rst_n,
# so the reset port reaches op_ready through logic alone.
set ready_net [[$block findBTerm op_ready] getNet]
foreach iterm [$ready_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
set buffer_input [$buffer findITerm A]
set logic_net [$buffer_input getNet]
set reset_net [[$block findBTerm core_rst_n] getNet]

set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] feedthrough_gate]
set gate_net [odb::dbNet_create $block feedthrough_gate]
[$gate findITerm A] connect $logic_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gate_net
$buffer_input connect $gate_net
set box [$buffer getBBox]
$gate setOrigin [$box xMin] [$box yMin]
$gate setPlacementStatus PLACED
puts "[$gate getName] AND2x2_ASAP7_75t_L: A [$logic_net getName], B [$reset_net getName], drives [$buffer getName]/A before op_ready"

write_db $::env(ODB_OUT)
