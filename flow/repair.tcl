source flow/common.tcl
open_stage 3_2_stitch
estimate_parasitics -placement

# BUFFERS
# The synthesis and placer buffers are removed and the nets buffered again by gain. Left alone,
# repair_design strings the large fanouts (scan_en, core_rst_n) into chains of 30 buffers.
remove_buffers
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# WIDE NETS
# A net of more than 100 loads (scan_en, the resets, the stage enables) gets a tree by region:
# its loads are split in halves across their longer extent until a group has at most 24, each group
# gets a buffer at its centre, and the buffers are grouped the same way up to the driver. Left to
# repair_design, such nets got buffers whose wires crossed the macro column with 442 ps of slew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_group_size 24
set tree_leaf_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set tree_upper_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tree_buffers 0

proc region_tree {net} {
  set block [ord::get_db_block]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $iterm $x $y]
    }
  }
  set master $::tree_leaf_buffer
  while {[llength $items] > $::tree_group_size} {
    set next {}
    foreach group [split_groups $items $::tree_group_size] {
      set name "[string map {\\ {} [ _ ] _ . _} [$net getName]]_tree_$::tree_buffers"
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $out
      set x 0
      set y 0
      foreach item $group {
        lassign $item iterm item_x item_y
        incr x $item_x
        incr y $item_y
        $iterm disconnect
        $iterm connect $out
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr ::tree_buffers
    }
    foreach item $next {
      [lindex $item 0] connect $net
    }
    set items $next
    set master $::tree_upper_buffer
  }
}

set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] > 101} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  region_tree $net
  puts "WIDE NET [$net getName]: $loads loads"
}
puts "WIDE NETS [llength $wide_nets] nets, $tree_buffers tree buffers"

# REPAIR AT THE SLOW CORNER
# Slew and load are repaired with a 10% margin, because legalization moves cells by a few microns.
repair_design -buffer_gain 4 -slew_margin 10 -cap_margin 10

# Sign-off's functional mode holds scan_en low and its shift mode holds it high, so no check times
# scan_en itself. Setup is repaired with scan_en low as in the functional mode. Hold is repaired
# and reported with it free, so that the shift paths into the scan inputs are seen as well.
set_case_analysis 0 [get_ports scan_en]

# Setup is repaired to 70 ps of slack. The clocks are ideal here, and the tree later takes about
# 75 ps from paths between gated and ungated branches, which share only the port (derates and
# skew, run cts-rb11). With 20 ps the tree read -94.7 ps and a TNS of -76.1 ns, with 70 ps
# -71.2 ps and -71.6 ns (place-rb13).
repair_setup_rounds $::env(FLOW_PLACE_ROUNDS) -setup_margin 70 -repair_tns 100

# LEGALIZATION
# The buffers of the repair join the supply nets here, so that the placed database has no cell off
# the grid.
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

save_stage 3_place
write_def $flow_build/3_place.def
