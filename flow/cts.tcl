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
# The banks of one level read into each other's write data, so their leaf buffers hang from one
# level buffer at the banks' centre. On separate branches the banks of level 8 shared only the
# first 117 ps of their 300 ps of latency, and the derates cost their paths 53 ps (rel-13).
proc nearest_leaf {x y} {
  set best ""
  set best_distance 0
  foreach leaf $::leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list [[driver_of $best] getInst] $best_distance]
}

proc add_clock_buffer {leaf input name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set levels [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend levels [regsub {[./]g_bank\\?\[[0-9]+\\?\]} [$inst getName] ""] $inst
  }
}
# The balance stage sizes no bank buffer, so each takes a size that drives its two clock pins
# (50 fF) within the leaf slew limit.
set bank_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_index 0
set level_index 0
dict for {level macros} $levels {
  set pins {}
  foreach inst $macros {
    set box [[$inst findITerm rclk] getBBox]
    lappend pins [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set center_x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
  set center_y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / double([llength $pins]))}]
  lassign [nearest_leaf $center_x $center_y] leaf distance
  set input [[$leaf findITerm A] getNet]
  if {[llength $macros] > 1} {
    set input [add_clock_buffer $leaf $input macro_level_$level_index $center_x $center_y]
    puts [format "MACRO CLOCK level buffer clkbuf_macro_level_%d for %d banks of %s, copy of %s %.1f um away" \
      $level_index [llength $macros] $level [$leaf getName] [expr {double($distance) / $dbu}]]
    incr level_index
  }
  foreach pin $pins {
    set inst [lindex $pin 0]
    set box [[$inst findITerm rclk] getBBox]
    set net [add_clock_buffer $leaf $input macro_$macro_index [$box xMin] [$box yMin]]
    if {[llength $macros] > 1} {
      [$block findInst clkbuf_macro_$macro_index] swapMaster $bank_buffer
    }
    foreach clock_pin {rclk wclk} {
      [$inst findITerm $clock_pin] connect $net
    }
    puts [format "MACRO CLOCK %s on clkbuf_macro_%d, copy of %s" [$inst getName] $macro_index [$leaf getName]]
    incr macro_index
  }
}

# LEGALIZATION
detailed_placement

# REPORTS
check_placement -verbose
report_cts

save_stage 4_1_tree
