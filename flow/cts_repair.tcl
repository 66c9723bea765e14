source flow/common.tcl

# CORNERS
# Hold is repaired at FF in one session with setup at SS. The SDC is read with the slow role, whose
# late cell derate of 1.092 also covers the clock path, so FF hold sees exactly the derates of the
# fast role. Only FF setup is judged pessimistically, and it never binds.
define_corners slow fast
foreach role {slow fast} {
  foreach lib $kit_libs($role) {
    read_liberty -corner $role $lib
  }
}
suppress_message STA 1212
read_db $flow_build/4_3_setup.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layers $longlife_clock_trunk_layers
set block [ord::get_db_block]
estimate_parasitics -placement

# USEFUL SKEW
# The balance stage brings every register to one target, and the tree stage's setup repair then
# stops on paths whose logic it cannot shorten further. Many registers that capture those misses
# launch paths with far more room: on rel-15's balance database, the level-3 log entries that
# capture the node read multiplexer (-42.3 ps) launch with 346 ps to spare, and the rebuild chain's
# registers that capture the flush decision with 28 to 102 ps. Such a register takes its clock
# later, through a delay buffer in front of its clock pin and those of the other registers of its
# clock net that qualify.
#
# A register qualifies when its data pin misses setup at SS, every path from it keeps at least
# useful_skew_out_room of setup at SS, and its data pin keeps at least useful_skew_hold_room of
# hold, so that one step (a delay buffer, about 24 ps at SS) leaves its own paths met and its hold
# within what the hold repair below mends. Flops only: no macro or clock gate moves. A round adds
# at most one buffer in front of a register, and the room is read again before the next. On
# rel-15's balance database, three rounds took the TNS at SS from -13.4 to -8.8 ns and the misses
# from 796 to 463 endpoints (run skewtrial).
set useful_skew_buffer BUFx4_ASAP7_75t_L
set useful_skew_out_room 45.0            ;# ps of setup on every path from the register
set useful_skew_hold_room 25.0           ;# ps of hold at the register's data pin
set useful_skew_group_loads 16           ;# clock pins on one delay buffer

proc useful_skew_slack {inst pins kind} {
  set worst 1e9
  foreach name $pins {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {[llength $pin] != 1} {
      continue
    }
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc useful_skew_round {round} {
  global useful_skew_buffer useful_skew_out_room useful_skew_hold_room useful_skew_group_loads
  set block [ord::get_db_block]
  # Database objects only: an edit below invalidates the timing engine's path objects.
  set misses [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {[llength $cell] == 1} {
      set inst [sta::sta_to_db_inst $cell]
      dict set misses [$inst getName] $inst
    }
  }
  set by_net [dict create]
  set taken 0
  dict for {name inst} $misses {
    if {[[$inst getMaster] isBlock] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set out [useful_skew_slack $inst {Q QN} slack_max]
    set hold [useful_skew_slack $inst {D} slack_min]
    if {$out < $useful_skew_out_room || $hold < $useful_skew_hold_room} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    dict lappend by_net [[$clock_pin getNet] getName] [list $clock_pin $x $y]
    incr taken
  }
  set dbu [$block getDbUnitsPerMicron]
  set buffers 0
  dict for {net_name items} $by_net {
    foreach group [split_groups $items $useful_skew_group_loads] {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        lassign $item iterm x y
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
      set buffer [insert_buffer -buffer_cell $useful_skew_buffer -load_pins $pins -location $location \
        -buffer_name clkskew -net_name clkskew_net]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      incr buffers
    }
  }
  puts "USEFUL SKEW round $round: [dict size $misses] endpoints miss setup, $taken registers qualify, $buffers delay buffers"
  return $buffers
}

proc useful_skew_rounds {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set_case_analysis 0 [get_ports scan_en]
    set buffers [useful_skew_round $round]
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns -max
    unset_case_analysis [get_ports scan_en]
    report_worst_slack -min
    if {$buffers == 0} {
      break
    }
  }
}
useful_skew_rounds 3

# HOLD
# Hold is repaired with a margin for the routed parasitics and may not take setup below its own
# margin. The repair puts its buffers beside the driver, which left a chain of them in front of a
# long wire into a macro's write data. Each chain that ends on one pin is moved beside that pin,
# so that the long wire stays with the original driver.
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -setup_margin 20
set_case_analysis 0 [get_ports scan_en]
puts "HOLD repaired"
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
set moved 0
foreach inst $hold_buffers {
  set net [[$inst findITerm Y] getNet]
  set loads {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [dict exists $before_hold [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] != 1} {
    continue
  }
  set box [[lindex $loads 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  incr moved
}
puts "HOLD [llength $hold_buffers] buffers, $moved moved beside their capturing pin"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# SETUP AFTER HOLD
# Where one net feeds both a macro's write data, which needs 50 ps of hold, and a flop, the hold
# buffers delay the flop's long path too. After the hold repair the level-8 write data and bypass
# flops read -27 ps (cts-9). Setup is repaired again around the hold buffers, which stay, and the
# few hold misses that the resizing makes are repaired once more. The repair is bounded at 600
# moves: with both corners loaded and the hold buffers in, rel-16's took 115 minutes for 1,200
# moves and its TNS pass, and moved the worst endpoint from -20.25 to -17.76 ps in the first
# 1,200; the routing stage repairs again with routed parasitics.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -max_iterations 600
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 10
detailed_placement

# TRUNK RULE
# The trunk keeps the minimum width with twice the minimum spacing. The kit's width table allows
# M6 and M7 only 0.032 um and then 0.16 um and up, and the router neither keeps nor reports the
# LEF's 0.072 um spacing beside a wider wire, which left spacing markers and an open trunk net at
# sign-off with 0.16 um trunk wires (runs eco-6 and eco-8).
set trunk_width {}
set trunk_spacing {}
foreach layer $longlife_clock_trunk_layers {
  lappend trunk_width $layer 0.032
  lappend trunk_spacing $layer 0.064
}
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing

# A net above the leaf buffers drives only clock buffers. The tree's dummy loads are inverters, and a
# net that drives them beside its buffers is a trunk net too (10 nets went without the rule in
# run eco-2).
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
    }
  }
  if {$loads > 0 && $buffers_only} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
if {$trunk_nets == 0} {
  error "no clock net above the leaf buffers"
}
puts "TRUNK $trunk_nets nets take clock_trunk"

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 20 -format end
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

report_cts

save_stage 4_cts
