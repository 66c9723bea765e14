source flow/common.tcl

# CORNERS
# Setup is repaired at SS and hold at FF in one session. The SDC is read with the slow role, whose
# late cell derate of 1.092 also covers the clock path, so FF hold sees exactly the derates of the
# fast role. Only FF setup is judged pessimistically, and it never binds.
define_corners slow fast
foreach role {slow fast} {
  foreach lib $kit_libs($role) {
    read_liberty -corner $role $lib
  }
}
suppress_message STA 1212
read_db $flow_build/3_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Non-leaf clock nets are estimated on the trunk layers instead of the platform's 51 ohm/um. The
# resistance is that of a minimum-width wire, so it is pessimistic for the wide trunk.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layers $::longlife_clock_trunk_layers
}
set_clock_wire_rc

# MACRO CLOCK PINS
# The tree builder puts macros on a macro tree of their own, clocked well before the flops of their
# level stage. Their pins leave the clock net here and get leaves of the register tree afterwards.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "core_clk"} {
      error "[$inst getName]/$pin is not on core_clk"
    }
    $iterm disconnect
  }
}

# CLOCK GATES
# The clock gate wrapper maps to ICGx1, which drove its gated branch with 197 ps of slew and 105 ps
# of delay after the first tree. Every gate is taken to ICGx4 before the tree is built, so that the
# tree builder sees the delay that the gate will have.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "CLOCK GATES $gates taken to [$gate_master getName]"

# CLOCK GATE CLONES
# A gate that clocked hundreds of flops sat high in the tree with a gated tree of its own below it,
# so a path between its flops and ungated ones shared only the port and lost about 75 ps to the
# derates (run cts-rb11). Each gate is copied so that every copy clocks at most 16 sinks, placed
# at their centre, and the copies are sinks of the one register tree. The copies share the gate's
# enable and test enable.
set clone_size 16
set gate_list {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_list $inst
  }
}
set clones 0
foreach gate $gate_list {
  set items {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $iterm $x $y]
    }
  }
  if {[llength $items] <= $clone_size} {
    continue
  }
  set first 1
  foreach group [split_groups $items $clone_size] {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] clkgate_clone_$clones]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clkgate_clone_net_$clones]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "CLOCK GATE CLONES $clones copies of [llength $gate_list] gates, at most $clone_size sinks each"
global_connect
detailed_placement

# CLOCK TREES
# The tree builder's own rule is left off, since timing repair after the tree can stop on it with
# ODB-0445. The trunk gets its rule at the end of this stage. The gates are sinks like the flops
# (-no_insertion_delay), and only the clock ports' nets get a tree, so each gate drives its 16 sinks
# directly instead of through a tree of its own that nobody shares.
set clock_buffer BUFx12_ASAP7_75t_L
# Leaf clusters are kept to 16 sinks within 30 um. The default clusters drove their flops with up to
# 190 ps of slew against the 80 ps limit.
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $clock_buffer] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -balance_levels -repair_clock_nets -apply_ndr none -no_insertion_delay \
  -clk_nets {core_clk reg_clk}

# MACROS ON THE REGISTER TREE
# The clock port that a leaf net comes from through buffers alone, or "" behind a clock gate.
proc buffer_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Candidates are leaves that clock flops without a gate.
proc clocks_flops {net} {
  foreach iterm [$net getITerms] {
    if {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {[buffer_root $net] eq "core_clk" && [clocks_flops $net]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
if {![llength $leaves]} {
  error "core_clk has no leaf buffer that clocks flops outside its clock gates"
}

# Each macro gets a leaf buffer of its own beside its clock pins, a copy of the nearest flop leaf
# driven from the same parent. Two macros on one leaf took that leaf's pins to 199 ps of slew.
set macro_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst findITerm rclk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf [[driver_of $best] getInst]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$macro_index]
  set net [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }
  puts [format "MACRO CLOCK %s on %s, copy of %s %.1f um away" [$inst getName] [$buffer getName] \
    [$leaf getName] [expr {double($best_distance) / $dbu}]]
  incr macro_index
}

# LEGALIZATION
detailed_placement

# REPORTS
check_placement -verbose
report_cts

save_stage 4_1_tree
