# USEFUL SKEW
# Used by the routing stage on the tree repair's result. Two steps, each read again after the other:
#
# A register whose data pin misses setup at SS takes its clock later, through a delay buffer
# (about 24 ps at SS) in front of its clock pin and those of the other registers of its clock net
# that qualify, when every path from it keeps at least useful_skew_out_room of setup at SS and its
# data pin at least useful_skew_hold_room of hold. Flops only. The tree repair (flow/cts_repair.tcl)
# runs the same step with its own copy of these procedures.
#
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

# A register that launches a miss can take its clock earlier instead: the pin below the first
# buffer up its clock path (the register's own clock pin, or that of its clock gate) moves to
# that buffer's input, one buffer earlier; a delay buffer left without loads is taken out. After
# rel-15's tree stage, the level-3 read select copy that launches the level-4 bank read address
# and bypass hit (-17.6 and -20.0 ps, at pins with no room) kept 120.5 ps at its data pin. The
# move is taken when every flop and clock gate below the pin keeps useful_skew_in_room of setup
# at its data or enable pin and useful_skew_hold_out_room of hold on the paths from it, none
# captures a miss, and no macro is below it. The token registers below the level-3 read select
# gate keep 11 to 32 ps of hold on their paths, so the bound is 10 ps and the ECO's hold repair
# after routing mends what the step takes from them.
set useful_skew_in_room 45.0             ;# ps of setup at the data or enable pins below
set useful_skew_hold_out_room 10.0       ;# ps of hold on the paths from the flops below

proc useful_skew_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend sinks $inst
    if {[string match ICG* $master] || [regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set sinks [concat $sinks [useful_skew_sinks [$out getNet]]]
        }
      }
    }
  }
  return $sinks
}

proc useful_skew_launch_round {round} {
  global useful_skew_in_room useful_skew_hold_out_room
  # Database objects only: an edit below invalidates the timing engine's path objects.
  set captures [dict create]
  set launches [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {[llength $cell] == 1} {
      dict set captures [[sta::sta_to_db_inst $cell] getName] 1
    }
    set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {[llength $cell] == 1} {
      set inst [sta::sta_to_db_inst $cell]
      dict set launches [$inst getName] $inst
    }
  }
  set moved 0
  set removed 0
  set judged [dict create]
  dict for {name inst} $launches {
    if {[[$inst getMaster] isBlock] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    # Up the clock path through clock gates to the first buffer.
    set pin [$inst findITerm CLK]
    set buffer ""
    while {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      set driver ""
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set pin [$driver findITerm CLK]
      } elseif {[string match BUF* $master]} {
        set buffer $driver
        break
      } else {
        break
      }
    }
    if {$buffer eq ""} {
      continue
    }
    set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {[dict exists $judged $key]} {
      continue
    }
    dict set judged $key 1
    set in_net [[$buffer findITerm A] getNet]
    set out_net [$pin getNet]
    set loads 0
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    # Only a delay buffer may be left without loads and taken out.
    if {$in_net eq "NULL" || [llength [$in_net getBTerms]]
        || ($loads < 2 && ![string match clk*delay* [$buffer getName]] && ![string match clkskew* [$buffer getName]])} {
      continue
    }
    set below [list [$pin getInst]]
    if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
      set below [concat $below [useful_skew_sinks [[[$pin getInst] findITerm GCLK] getNet]]]
    }
    set ok 1
    foreach sink $below {
      if {[[$sink getMaster] isBlock] || [dict exists $captures [$sink getName]]
          || [useful_skew_slack $sink {D ENA} slack_max] < $useful_skew_in_room
          || [useful_skew_slack $sink {Q QN} slack_min] < $useful_skew_hold_out_room} {
        set ok 0
        break
      }
    }
    if {!$ok} {
      continue
    }
    $pin disconnect
    $pin connect $in_net
    incr moved
    if {$loads < 2} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      incr removed
    }
  }
  puts "USEFUL SKEW launch round $round: [dict size $launches] registers launch misses, $moved clock pins one buffer earlier, $removed delay buffers taken out"
  return $moved
}

proc useful_skew_rounds {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set_case_analysis 0 [get_ports scan_en]
    set changes [useful_skew_round $round]
    estimate_parasitics -placement
    incr changes [useful_skew_launch_round $round]
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns -max
    unset_case_analysis [get_ports scan_en]
    report_worst_slack -min
    if {$changes == 0} {
      break
    }
  }
}
