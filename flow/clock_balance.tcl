source flow/common.tcl

# SESSION
# Latencies are balanced at the slow corner, where the setup and port budgets bind.
read_libraries
read_db $flow_build/4_1_tree.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $longlife_clock_trunk_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder balances the clock gates' pins like the flops', so the flops behind a gate run
# one gate's delay behind the ungated ones, and the macros' leaves were added after it. Each
# leaf is brought to a common target here. An early leaf gets delay buffers in front
# of it, and a late one is moved one buffer up the tree first.
set delay_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 12.0               ;# ps, half a delay buffer's step
set macro_lead 15.0                      ;# ps, macros clocked ahead of the flops for their hold

# LEAVES
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match *DFF* $name] || [string match SDF* $name]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# The register port's own tree on reg_clk is left as it is.
set register_port_cells [dict create]
foreach cell [all_registers -clock reg_clk -cells] {
  dict set register_port_cells [[sta::sta_to_db_inst $cell] getName] 1
}

# A group is the sinks of one clock net, with their mean arrival. Where the net drives sinks only,
# the group is delayed at its driver's input. Where it also drives buffers, the group is delayed
# at its own pins.
proc sink_groups {} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set sinks {}
    set only_sinks 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      if {[is_sink $iterm]} {
        lappend sinks $iterm
      } else {
        set only_sinks 0
      }
    }
    if {![llength $sinks] || [llength [$net getBTerms]]} {
      continue
    }
    if {[dict exists $::register_port_cells [[[lindex $sinks 0] getInst] getName]]} {
      continue
    }
    set total 0.0
    set macro 0
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {$only_sinks} {
      set loads [list [clock_input [$driver getInst]]]
    } else {
      set loads $sinks
    }
    lappend groups [list $loads [expr {$total / [llength $sinks]}] [llength $sinks] $macro]
  }
  return [merge_banks $groups]
}

# The banks of one level read into each other's write data, so they are balanced as one group at
# their level buffer, and every delay buffer they need is shared by all of them.
proc merge_banks {groups} {
  set merged {}
  set banks [dict create]
  foreach group $groups {
    lassign $group loads latency count macro
    set level ""
    if {$macro && [llength $loads] == 1} {
      set driver [driver_of [[lindex $loads 0] getNet]]
      if {$driver ne "" && [string match clkbuf_macro_level_* [[$driver getInst] getName]]} {
        set level [$driver getInst]
      }
    }
    if {$level eq ""} {
      lappend merged $group
      continue
    }
    dict lappend banks [$level getName] [list $level $latency $count]
  }
  dict for {name entries} $banks {
    set level [lindex $entries 0 0]
    set total 0.0
    set sinks 0
    foreach entry $entries {
      lassign $entry level latency count
      set total [expr {$total + $latency * $count}]
      incr sinks $count
    }
    lappend merged [list [list [clock_input $level]] [expr {$total / $sinks}] $sinks 1]
  }
  return $merged
}

proc pin_names {iterms} {
  lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}
}

# Legalization waits for the last round. Between rounds, a legalization followed by an estimate
# stopped with EST-0104, and the delay buffers stand beside their loads, so they move little.
proc update_clock_changes {} {
  estimate_parasitics -placement
}

proc target_of {group target} {
  if {[lindex $group 3]} {
    return [expr {$target - $::macro_lead}]
  }
  return $target
}

proc group_spread {label groups} {
  foreach kind {0 1} name {flop macro} {
    set latencies {}
    foreach group $groups {
      if {[lindex $group 3] == $kind} {
        lappend latencies [lindex $group 1]
      }
    }
    if {![llength $latencies]} {
      puts "BALANCE $label: no $name groups"
      continue
    }
    set latencies [lsort -real $latencies]
    set count [llength $latencies]
    puts [format "BALANCE %s: %d %s groups, %.1f min, %.1f at 5%%, %.1f median, %.1f at 95%%, %.1f max ps" \
      $label $count $name [lindex $latencies 0] [lindex $latencies [expr {$count / 20}]] \
      [lindex $latencies [expr {$count / 2}]] [lindex $latencies [expr {$count * 19 / 20}]] [lindex $latencies end]]
  }
}

# TARGET
# The target is the sink-weighted 90th percentile of the flop groups, so that few groups are late.
set groups [sink_groups]
group_spread "after the tree" $groups
set weighted {}
foreach group $groups {
  if {![lindex $group 3]} {
    lappend weighted [list [lindex $group 1] [lindex $group 2]]
  }
}
set weighted [lsort -real -index 0 $weighted]
set total_sinks 0
foreach entry $weighted {
  incr total_sinks [lindex $entry 1]
}
set count 0
foreach entry $weighted {
  incr count [lindex $entry 1]
  if {$count >= 0.9 * $total_sinks} {
    set target [lindex $entry 0]
    break
  }
}
puts [format "BALANCE target %.1f ps for flops, %.1f ps for macros" $target [expr {$target - $macro_lead}]]

# LATE LEAVES
# A leaf more than one tolerance late takes its input from its driver's input, one buffer up.
set moved 0
foreach group $groups {
  lassign $group loads latency
  if {$latency <= [target_of $group $target] + $balance_tolerance || [llength $loads] != 1} {
    continue
  }
  set input [lindex $loads 0]
  set parent [[driver_of [$input getNet]] getInst]
  if {![string match BUF* [[$parent getMaster] getName]]} {
    continue
  }
  $input disconnect
  $input connect [[clock_input $parent] getNet]
  incr moved
}
puts "BALANCE $moved late leaves moved one buffer up"
update_clock_changes

# DELAY BUFFERS
proc add_delay_buffer {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {double($x) / [llength $loads] / $::dbu}]
  set y [expr {double($y) / [llength $loads] / $::dbu}]
  set buffer [insert_buffer -buffer_cell $::delay_buffer -load_pins [pin_names $loads] \
    -location [list $x $y] -buffer_name clkdelay -net_name clkdelay_net]
  [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
}

# Each round puts one delay buffer in front of every group still early by more than the tolerance.
# The tolerance is half a delay buffer's step, so that a group is never pushed past the target by
# more than that. Buffers are never taken out again: removing one with odb left the estimated
# parasitics inconsistent (EST-0104).
set inserted 0
for {set round 1} {$round <= 8} {incr round} {
  set round_inserted 0
  foreach group [sink_groups] {
    lassign $group loads latency
    set group_target [target_of $group $target]
    if {$latency >= $group_target - $balance_tolerance} {
      continue
    }
    add_delay_buffer $loads
    incr round_inserted
  }
  puts "BALANCE round $round: $round_inserted delay buffers"
  incr inserted $round_inserted
  if {$round_inserted == 0} {
    break
  }
  update_clock_changes
}
puts "BALANCE $inserted delay buffers in all"

# LEAF SIZES
# Delay buffers come in steps of about 24 ps, so groups stood up to 12 ps either side of the
# target, and a path from a late group into an early one lost both with the derates (run cts-rb13).
# A buffer that drives only sinks takes the size and flavor that bring its sinks' mean arrival
# nearest the target, twice over, since a new size changes the load on the buffer above.
# A size that takes a sink's clock slew over 66 ps at SS is not taken, the limit of the ECO's leaf
# split, nor one that takes the leaf buffer's own output over 75 ps, the limit of the ECO's driver
# step. The macros' clock pins load 25 fF each, so the sizing for latency alone gave four macro
# leaves a BUFx5 and their clock pins 85 to 87 ps against the specification's 80 (rel-7). The
# SDC's clock-path limit holds at the buffer's output too, which reads slower than its loads: on
# routed wires a BUFx8 macro leaf reads 66.0 ps at its clock pins and 87.5 ps at its output.
set leaf_slew_limit 66.0                 ;# ps
set leaf_output_limit 75.0               ;# ps
proc max_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_sink $iterm]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Whether the net's sinks and its driver's output are within their limits.
proc leaf_slews_met {net} {
  if {[max_sink_slew $net] > $::leaf_slew_limit} {
    return 0
  }
  set driver [driver_of $net]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [expr {[get_property $pin slew_max] <= $::leaf_output_limit}]
}

proc mean_arrival {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_sink $iterm]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set leaf_cells {}
foreach size {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
  foreach flavor {L SL} {
    lappend leaf_cells ${size}_ASAP7_75t_$flavor
  }
}
set leaf_tolerance 2.0                   ;# ps

# With the slew bound a macro leaf cannot be slowed to its target: rel-8's macros stood up to 16 ps
# early, and a level-8 macro-to-macro path missed setup by 4.6 ps between two of them. Where a
# leaf stays early by more than the leaf tolerance and a delay buffer drives it alone, that delay
# buffer takes the size and flavor that bring the leaf nearest its target.
set delay_cells {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5} {
  foreach flavor {L SL} {
    lappend delay_cells ${size}_ASAP7_75t_$flavor
  }
}
# The cell of the list that brings the mean arrival of the sinks of net nearest target, with their
# clock slew within the limit, if it beats error; inst keeps it. Returns the cell and its error.
proc size_for_target {inst cells net target error} {
  set original [[$inst getMaster] getName]
  set best $original
  foreach cell $cells {
    if {$cell eq $original} {
      continue
    }
    replace_cell [$inst getName] $cell
    set cell_error [expr {abs([mean_arrival $net] - $target)}]
    if {$cell_error < $error && [leaf_slews_met $net]} {
      set best $cell
      set error $cell_error
    }
  }
  replace_cell [$inst getName] $best
  return [list $best $error]
}

proc sole_delay_driver {inst} {
  set net [[clock_input $inst] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match clkdelay* [[$driver getInst] getName]]} {
    return ""
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 ? [$driver getInst] : ""}]
}
proc size_leaves {pass} {
  global target leaf_tolerance leaf_cells delay_cells leaf_slew_limit
  set resized 0
  foreach group [sink_groups] {
    lassign $group loads latency
    set group_target [target_of $group $target]
    if {abs($latency - $group_target) <= $leaf_tolerance || [llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    set original [[$inst getMaster] getName]
    if {![string match BUF* $original] || [string match clkbuf_macro_level_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set best $original
    set best_error [expr {abs($latency - $group_target)}]
    if {![leaf_slews_met $net]} {
      set best_error Inf
    }
    lassign [size_for_target $inst $leaf_cells $net $group_target $best_error] best best_error
    if {$best ne $original} {
      incr resized
    }
    set delay [sole_delay_driver $inst]
    if {$best_error > $leaf_tolerance && $delay ne ""} {
      set delay_original [[$delay getMaster] getName]
      lassign [size_for_target $delay $delay_cells $net $group_target $best_error] delay_best best_error
      if {$delay_best ne $delay_original} {
        incr resized
      }
    }
  }
  puts "BALANCE leaf sizes, pass $pass: $resized buffers resized"
}
size_leaves 1
size_leaves 2

# EARLY MACROS
# A macro's leaf that the slew bound keeps early, and whose delay buffer is already the slowest
# size, takes one more delay buffer and is sized again among faster leaves. Three macros stood
# 13.8 to 16.4 ps before the macro target on rel-8's tree database, and their BUFx4 delay buffer
# gave a later arrival than BUFx2, BUFx3 or BUFx5 would (trial s20).
set macro_early 8.0                      ;# ps, a third of a delay buffer's step
# The estimate is made again first: an insert_buffer straight after the sizing's cell swaps
# stopped with EST-0104.
update_clock_changes
set extra 0
foreach group [sink_groups] {
  lassign $group loads latency count macro
  if {!$macro || [llength $loads] != 1 || $latency >= [target_of $group $target] - $macro_early} {
    continue
  }
  add_delay_buffer $loads
  incr extra
}
puts "BALANCE $extra delay buffers for early macros"
if {$extra} {
  update_clock_changes
  size_leaves 3
}

# REPORTS
detailed_placement
check_placement -verbose
estimate_parasitics -placement
group_spread "balanced" [sink_groups]
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

save_stage 4_2_balance
