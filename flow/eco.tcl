source flow/common.tcl

# CORNERS
define_corners slow fast
foreach role {slow fast} {
  foreach lib $kit_libs($role) {
    read_liberty -corner $role $lib
  }
}
suppress_message STA 1212

# PASSES
# The first pass reads the routed database, moves far leaf drivers, splits slow leaves and clock
# gates' leaves, and repairs. The second reads the first's, extracted again, splits the leaves that
# the first pass's gate copies slowed, and repairs what the first pass could judge only from new
# nets without wires. The third repairs what the second left. FLOW_ECO_LEAVES is 1, 2 and 0 for them.
# The gate copies of the first pass load the leaves that drive the gates, and one leaf with 25
# gate loads then read up to 107.8 ps at SS (rel-7), judged before the copies existed.
set eco_from $::env(FLOW_ECO_FROM)
set eco_to $::env(FLOW_ECO_TO)
set eco_leaves $::env(FLOW_ECO_LEAVES)
read_db $flow_build/$eco_from.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed database is extracted in a session of its own, since extract_parasitics drops the
# router's patches from the database that it reads. The SDC measures the registers' mean clock
# arrival for the port budgets when it is read, so it is read after the SPEF, as sign-off does.
# Read before it, the budgets came from unloaded wires and the inputs missed hold by 6.6 ps at FF
# in sign-off where this stage read +2 ps (run full_10). The SPEF is read again for the SDC's loads.
read_spef -corner slow $flow_build/$eco_from.spef
read_spef -corner fast $flow_build/$eco_from.spef
read_constraints
read_spef -corner slow $flow_build/$eco_from.spef
read_spef -corner fast $flow_build/$eco_from.spef

puts "ECO before"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns -max
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Cells that the repair leaves alone are locked, so that legalization moves only new and resized
# ones.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
lassign $longlife_signal_layers signal_bottom signal_top
if {$signal_bottom eq "M1"} {
  set signal_bottom M2
}
lassign $longlife_clock_trunk_layers trunk_bottom trunk_top
set_routing_layers -signal $signal_bottom-$signal_top -clock $trunk_bottom-$trunk_top
set_global_routing_layer_adjustment $signal_bottom-M5 0.25
set_global_routing_layer_adjustment M6-$signal_top 0.10
remove_fillers
global_route -start_incremental

# CLOCK LEAVES
# OpenSTA applies the SDC's clock-path transition limit to no register clock pin, so neither the
# tree's repair nor repair_design sees a slow leaf. A leaf net whose slowest load is over 75 ps
# at SS, against the specification's 80, gets a second buffer at the centre of its loads over
# 60 ps. One detoured 96 um leaf gave 99 ps on 11 registers (run full_10). Nets that drive
# buffers or clock gates are left alone: a buffer there delays whole branches, and one on the
# macros' trunk cost 40 ps of setup and 20 ps of hold (run eco-3).
# The tree's dummy inverters drive nothing and sit on the leaves, so they do not make a trunk net.
proc drives_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

# A leaf buffer placed far from its registers drives a long leaf. The ingress register's leaf
# buffer stood 30 um from its five registers on a 96 um wire and gave 69.6 ps at TT against 60
# (run full_12). Such a driver moves to the centre of its registers with the leaf's dummy loads,
# and its input wire grows instead, which carries one buffer input.
set leaf_move_um 20.0
set moved [dict create]
if {$eco_leaves == 1} {
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set registers {}
    set dummies {}
    set trunk 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        if {[drives_loads $inst]} {
          set trunk 1
        } else {
          lappend dummies $inst
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers $inst
      } else {
        set trunk 1
      }
    }
    if {$trunk || $driver eq "" || [llength $registers] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $registers {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set centre_x [expr {$sum_x / [llength $registers]}]
    set centre_y [expr {$sum_y / [llength $registers]}]
    set box [$driver getBBox]
    set distance [expr {(abs([$box xMin] + [$box getDX] / 2.0 - $centre_x) + abs([$box yMin] + [$box getDY] / 2.0 - $centre_y)) / $dbu}]
    if {$distance <= $leaf_move_um} {
      continue
    }
    foreach inst [concat [list $driver] $dummies] {
      set inst_box [$inst getBBox]
      $inst setLocation [expr {int($centre_x - [$inst_box getDX] / 2.0)}] [expr {int($centre_y - [$inst_box getDY] / 2.0)}]
      $inst setPlacementStatus PLACED
      dict set moved [$inst getName] $inst
    }
    puts [format "ECO leaf driver %s moved %.1f um to its %d registers" [$driver getName] $distance [llength $registers]]
  }
}

# A leaf over 66 ps at SS is split. The ratio of TT to SS clock slew on the slowest leaf was 0.88
# (69.6 and 78.7 ps, run full_12), so 66 ps keeps the command's 60 ps at TT with a margin. The
# macros' leaves are left alone: split, they drove a buffer without the trunk rule (eco-8), and the
# TT limit is for register clock pins. Leaves of clock gates are split too. One BUFx8 drove four
# gates over 65 um and gave 117.8 ps at two of them (rel-1).
# The new buffer takes the slow loads within 30 um of the slowest, since slow loads on both sides
# of the driver have their centre next to it. A buffer or macro on the leaf stays on it and is not
# counted, so that no branch is delayed; the slow registers and gates beside it move. Skipped as a
# trunk net, one leaf that drove a buffer and 24 gates kept 25 pins over 80 ps (trial eco3); split
# so, it had none (trial eco4).
# The slow loads are cut by position into groups of at most 12 loads that span at most 20 um, and
# each group gets a buffer at its centre. One BUFx12 for 24 clock gates within 30 um still gave
# them up to 80.9 ps (trial s20). A driver smaller than a BUFx8, such as a delay buffer, is sized up
# to the BUFx8 of its flavor instead: a BUFx12 put beside the far gate of a BUFx4's net read
# 80.5 ps at its own input, since the weak driver kept the long wire (trial s20).
set leaf_limit 66.0
set leaf_far 55.0
set leaf_cluster_um 30.0
set leaf_group_loads 12
set leaf_group_um 20.0
# A group whose centre lies more than 30 um from the leaf's driver gets its buffer halfway between
# them, so that the long wire is cut in two. At the group's centre the buffer took the far end of the
# wire with it: in rel-13 a tree-stage gate copy 78 um from its BUFx8 leaf driver went alone to a
# BUFx12 beside it, whose input then read 100.4 ps at SS, and the leaf's 15 other loads, within
# 20 um of the driver, read up to 94.5 ps behind the same wire.
set leaf_midpoint_um 30.0
# A leaf that keeps slow loads after its split has its driver sized up to a BUFx12. The midpoint
# buffer still left rel-13's leaf at 85.9 ps on the BUFx8 (second pass on rel-13's first, trial
# eco-mid), and the same wires read 67.6 ps behind a BUFx12.

# Groups of the items {object x y} by position, with at most size items that span at most span dbu.
proc spread_groups {items span} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  if {[llength $items] < 2 || max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) <= $span} {
    return [list $items]
  }
  set groups {}
  foreach half [split_groups $items [expr {([llength $items] + 1) / 2}]] {
    set groups [concat $groups [spread_groups $half $span]]
  }
  return $groups
}

set split_leaves {}
set split_trunks {}
set leaf_buffers 0
set leaf_midpoints 0
if {$eco_leaves} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set slow {}
    set worst 0.0
    set worst_xy {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {([regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [drives_loads $inst])
          || [[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        continue
      }
      set slew [get_property $pin slew_max]
      lassign [$iterm getAvgXY] found x y
      if {$slew > $worst} {
        set worst $slew
        set worst_xy [list $x $y]
      }
      if {$slew > $leaf_far} {
        lappend slow [list $pin $x $y]
      }
    }
    if {$worst <= $leaf_limit || [llength $slow] == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
        || [dict exists $moved [$driver getName]]} {
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set driver_master [[$driver getMaster] getName]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $driver_master -> drive flavor] && $drive < 8} {
      replace_cell [$driver getName] BUFx8_ASAP7_75t_$flavor
      lappend split_leaves [format "%s %.1f ps, driver %s to BUFx8_ASAP7_75t_%s" [$net getName] $worst \
        $driver_master $flavor]
      continue
    }
    lassign $worst_xy worst_x worst_y
    set far {}
    foreach load $slow {
      lassign $load pin x y
      if {max(abs($x - $worst_x), abs($y - $worst_y)) <= $leaf_cluster_um * $dbu} {
        lappend far [list $pin [expr {int($x)}] [expr {int($y)}]]
      }
    }
    set sized ""
    if {[llength $far] < [llength $slow] && [regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $driver_master -> drive flavor]
        && $drive < 12} {
      replace_cell [$driver getName] BUFx12_ASAP7_75t_$flavor
      set sized ", driver $driver_master to BUFx12_ASAP7_75t_$flavor"
    }
    set groups {}
    foreach group [split_groups $far $leaf_group_loads] {
      set groups [concat $groups [spread_groups $group [expr {$leaf_group_um * $dbu}]]]
    }
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach item $group {
        lappend pins [lindex $item 0]
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
      if {max(abs($centre_x - $driver_x), abs($centre_y - $driver_y)) > $leaf_midpoint_um * $dbu} {
        set centre_x [expr {($centre_x + $driver_x) / 2.0}]
        set centre_y [expr {($centre_y + $driver_y) / 2.0}]
        incr leaf_midpoints
      }
      set location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
      set index $leaf_buffers
      incr leaf_buffers
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name eco_leaf_buf_$index -net_name eco_leaf_net_$index
      # insert_buffer may add a number to the names, so the new net is found from a moved load.
      set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      $new_net setSigType CLOCK
    }
    lappend split_leaves [format "%s %.1f ps, %d loads moved to %d buffers%s" [$net getName] $worst \
      [llength $far] [llength $groups] $sized]

    # A leaf that gave every load to the new buffer is now a trunk net, and takes the trunk rule
    # before the first route (two such nets went without it in run rel-1).
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffers_only 0
      }
    }
    if {$buffers_only} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      lappend split_trunks [$net getName]
    }
  }
}
puts "ECO [llength $split_leaves] clock leaves split, [llength $split_trunks] of them now trunk nets, $leaf_midpoints buffers halfway to the driver"
foreach line $split_leaves {
  puts "  $line"
}

# CLOCK DRIVERS
# A clock buffer whose own output reads over 75 ps at SS is sized up in every pass, since the SDC's
# clock-path limit holds at outputs too and the timer can read a driver's output slower than any of
# its loads: a macro's leaf buffer reads 15 to 18 ps more at its output than at its clock pins.
# The third pass splits nothing, so there a clock net whose slowest load still reads over 75 ps on
# the second pass's wires has its driver sized up too. A driver takes the first larger size of
# its flavor that brings its output and loads to 75 ps or under, or the largest, so that its
# latency changes no more than it must. The wires stay, and only the driver's own pins are routed
# again. Nets split or drivers moved in this pass are left, since their wires are not yet drawn.
set driver_limit 75.0
set driver_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f}
set sized_drivers {}
set split_nets [dict create]
foreach line $split_leaves {
  dict set split_nets [lindex $line 0] 1
}
proc clock_net_slews {net} {
  set output 0.0
  set loads 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[$iterm isOutputSignal]} {
      set output [expr {max($output, $slew)}]
    } else {
      set loads [expr {max($loads, $slew)}]
    }
  }
  return [list $output $loads]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [dict exists $split_nets [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUFx(\d+f?)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> drive flavor]
      || $drive eq "16f" || [dict exists $moved [$driver getName]]} {
    continue
  }
  lassign [clock_net_slews $net] output loads
  set worst [expr {$eco_leaves == 0 ? max($output, $loads) : $output}]
  if {$worst <= $driver_limit} {
    continue
  }
  set original [[$driver getMaster] getName]
  set index [lsearch -exact $driver_sizes $drive]
  if {$index < 0} {
    continue
  }
  set target $original
  lassign [list $output $loads] new_output new_loads
  set larger [lrange $driver_sizes [expr {$index + 1}] end]
  foreach size $larger {
    set candidate BUFx${size}_ASAP7_75t_$flavor
    if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
      continue
    }
    replace_cell [$driver getName] $candidate
    set target $candidate
    lassign [clock_net_slews $net] new_output new_loads
    set new_worst [expr {$eco_leaves == 0 ? max($new_output, $new_loads) : $new_output}]
    if {$new_worst <= $driver_limit} {
      break
    }
  }
  lappend sized_drivers [format "%s output %.1f ps, loads %.1f ps, %s to %s, then %.1f and %.1f ps" \
    [$net getName] $output $loads $original $target $new_output $new_loads]
}
puts "ECO [llength $sized_drivers] clock drivers sized up"
foreach line $sized_drivers {
  puts "  $line"
}

# CLOCK GATE LEAVES
# A gate's leaf over 66 ps at SS is split in two halves by position, and a half whose loads span
# over 20 um is halved again. The gate moves to the centre of the first group, and a copy on the
# same clock, enable and test enable takes each other group, because a buffer behind a gate would
# delay its loads against the ungated flops. The ingress queue's gate drove 15 registers over
# 57 by 30 um along the notch with up to 151.6 ps at SS (run rb15), and its halves still read
# 104.6 ps. The gate is marked as moved, so its nets lose the old branches and are routed again.
set gate_span_um 20.0

set split_gates {}
if {$eco_leaves == 1} {
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set items {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
    }
    if {$worst <= $leaf_limit || [llength $items] < 2} {
      continue
    }
    set groups {}
    foreach half [split_groups $items [expr {([llength $items] + 1) / 2}]] {
      set groups [concat $groups [spread_groups $half [expr {$gate_span_um * $dbu}]]]
    }
    set drivers [list $gate]
    foreach group [lrange $groups 1 end] {
      set index [llength $split_gates]
      set copy [odb::dbInst_create $block [$gate getMaster] eco_gate_$index]
      foreach pin_name {CLK ENA SE} {
        [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      set copy_net [odb::dbNet_create $block eco_gate_net_$index]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $copy_net
      }
      lappend drivers $copy
      lappend split_gates [format "%s %.1f ps, %d of %d loads to eco_gate_%d" [$net getName] $worst \
        [llength $group] [llength $items] $index]
    }
    foreach inst $drivers group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set box [$inst getBBox]
      $inst setLocation [expr {int($sum_x / [llength $group] - [$box getDX] / 2.0)}] \
        [expr {int($sum_y / [llength $group] - [$box getDY] / 2.0)}]
      $inst setPlacementStatus PLACED
    }
    dict set moved [$gate getName] $gate
  }
}
puts "ECO [llength $split_gates] copies of clock gates"
foreach line $split_gates {
  puts "  $line"
}

# TRUNK DRIVERS
# A net above the leaves whose slowest load is over 75 ps at SS gets a copy of its driver on the
# same input, at the centre of its loads over 70 ps within 30 um of the slowest, and the copy takes
# them. A buffer in front of them would delay their branches by a stage. A BUFx12 with 19 leaf
# and delay buffers on 172 um gave eight leaf buffers up to 83.2 ps at their inputs (rel-9), where
# the same loads on another route of 177 um had read 73.8 ps (rel-8).
set trunk_limit 75.0
set trunk_far 70.0
set trunk_nets [dict create]
set trunk_copies {}
if {$eco_leaves >= 1} {
  set dbu [$block getDbUnitsPerMicron]
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    set buffers_only 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        if {[drives_loads $inst]} {
          lappend loads $iterm
        }
      } else {
        set buffers_only 0
      }
    }
    if {$buffers_only && $driver ne "" && [llength $loads] > 1 && [string match BUF* [[$driver getMaster] getName]]
        && ![dict exists $moved [$driver getName]]} {
      lappend trunks [list $net $driver $loads]
    }
  }
  foreach trunk $trunks {
    lassign $trunk net driver loads
    set worst 0.0
    set worst_xy {}
    set slow {}
    foreach iterm $loads {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        continue
      }
      set slew [get_property $pin slew_max]
      lassign [$iterm getAvgXY] found x y
      if {$slew > $worst} {
        set worst $slew
        set worst_xy [list $x $y]
      }
      if {$slew > $trunk_far} {
        lappend slow [list $iterm $x $y]
      }
    }
    if {$worst <= $trunk_limit} {
      continue
    }
    lassign $worst_xy worst_x worst_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $slow {
      lassign $item iterm x y
      if {max(abs($x - $worst_x), abs($y - $worst_y)) <= $leaf_cluster_um * $dbu} {
        lappend far $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] == [llength $loads]} {
      continue
    }
    set index [llength $trunk_copies]
    set copy [odb::dbInst_create $block [$driver getMaster] eco_trunk_buf_$index]
    set input_net [[$driver findITerm A] getNet]
    [$copy findITerm A] connect $input_net
    set copy_net [odb::dbNet_create $block eco_trunk_net_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    assign_ndr -ndr clock_trunk -net [$copy_net getName]
    set box [$copy getBBox]
    $copy setLocation [expr {int($sum_x / [llength $far] - [$box getDX] / 2.0)}] \
      [expr {int($sum_y / [llength $far] - [$box getDY] / 2.0)}]
    $copy setPlacementStatus PLACED
    dict set trunk_nets [$net getName] $net
    dict set trunk_nets [$input_net getName] $input_net
    lappend trunk_copies [format "%s %.1f ps, %d of %d loads to eco_trunk_buf_%d" [$net getName] $worst \
      [llength $far] [llength $loads] $index]
  }
}
puts "ECO [llength $trunk_copies] copies of trunk drivers"
foreach line $trunk_copies {
  puts "  $line"
}

# DESIGN RULES
# Buffers stay, since a removed buffer would leave the merged net's old wires on unchanged cells.
# repair_design reads unchanged nets from the SPEF and new ones from no wire at all (EST-0027),
# and left 11 pins over 150 ps (run full_10). The drivers of the pins still over the limit are
# then sized up one step within their family.
repair_design -slew_margin 5 -cap_margin 5

proc next_drive {master} {
  if {![regexp {^(.+?x)(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} [$master getName] -> stem whole fraction strong flavor]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.+?x)(\d+)(p\d+)?(f?)(_ASAP7_75t_\w+)$} [$other getName] -> other_stem other_whole other_fraction other_strong other_flavor]} {
        continue
      }
      if {$other_stem ne $stem || $other_flavor ne $flavor || $other_fraction ne ""} {
        continue
      }
      if {$other_whole > $drive && ($best eq "" || $other_whole < $best_drive)} {
        set best [$other getName]
        set best_drive $other_whole
      }
    }
  }
  return $best
}

# Three rounds, since a step up can leave a pin a few picoseconds over.
set repeaters 0
foreach round {1 2 3} {
  set slew_report [with_output_to_variable slew_text {report_check_types -max_slew -violators}]
  set sized {}
  set unsized {}
  foreach line [split $slew_text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "  slew miss $name: no such pin"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      puts "  slew miss $name: no net"
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[dict exists $sized [$driver getName]] || [$driver isFixed]} {
        continue
      }
      set bigger [next_drive [$driver getMaster]]
      puts "  slew miss $name: driver [$driver getName] [[$driver getMaster] getName] to '$bigger'"
      if {$bigger ne ""} {
        replace_cell [$driver getName] $bigger
        dict set sized [$driver getName] $bigger
      } elseif {![[$driver getMaster] isBlock]} {
        dict lappend unsized [$net getName] $pin
      }
    }
  }
  puts "ECO round $round: [dict size $sized] drivers of slew misses sized up"

  # A driver at its family's largest size gets a repeater halfway to the loads that miss.
  dict for {net_name pins} $unsized {
    set net [$block findNet $net_name]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_slew_buf_$repeaters -net_name eco_slew_net_$repeaters
    incr repeaters
  }
  puts "ECO round $round: $repeaters repeaters for slew misses in all"
}

# LAUNCH CLOCK
# The worst paths of rel-8 after routing start at the level-3 stage's decision register, whose
# clock gate sits behind two delay buffers that the tree stage added for balance, while the node
# registers that capture them sit on a gate without any: launch at 312.0 ps and capture at 240.7 ps
# at SS with the derates, -11.1 ps. Where the launch clock of a miss at SS runs through a delay
# buffer, the buffer is taken out when every register and clock gate below it keeps at least 45 ps
# of setup at its data or enable pin, no macro is below it and no register of a miss captures
# below it. The step is one buffer, about 30 ps. Hold below it is repaired after, with the rest.
# Not in the first pass, whose new nets have no wires yet.
set skew_room 45.0                       ;# ps
set skew_nets [dict create]
set skew_removed {}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The clock loads below a clock net: registers, gates and macros, through buffers and gates.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend sinks $inst
      set sinks [concat $sinks [clock_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set sinks [concat $sinks [clock_sinks $out]]
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc setup_room {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return -1e9
  }
  set room 1e9
  foreach name {D ENA} {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {[llength $pin] == 1} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack ne ""} {
        set room [expr {min($room, $slack)}]
      }
    }
  }
  return $room
}

if {$eco_leaves != 1} {
  set_case_analysis 0 [get_ports scan_en]
  foreach round {1 2} {
    # Database objects only: an edit below invalidates the timing engine's path objects.
    set captures [dict create]
    set launches [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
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
    puts "ECO launch clock round $round: [dict size $captures] registers capture a miss from [dict size $launches] launch points"
    set removed 0
    set judged [dict create]
    dict for {launch_name launch} $launches {
      set clock_pin [$launch findITerm CLK]
      if {$clock_pin eq "NULL"} {
        continue
      }
      # Up the launch clock to the first delay buffer, through clock gates.
      set buffer ""
      set driver [clock_driver $clock_pin]
      while {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set driver [clock_driver [$driver findITerm CLK]]
        } elseif {[string match clkdelay* [$driver getName]] && [string match BUF* $master]} {
          set buffer $driver
          break
        } else {
          break
        }
      }
      if {$buffer eq "" || [dict exists $judged [$buffer getName]]} {
        continue
      }
      dict set judged [$buffer getName] 1
      set sinks [clock_sinks [[$buffer findITerm Y] getNet]]
      set room 1e9
      foreach sink $sinks {
        if {[dict exists $captures [$sink getName]]} {
          set room -1e9
          break
        }
        set room [expr {min($room, [setup_room $sink])}]
      }
      if {$room < $skew_room} {
        puts [format "ECO launch clock: %s kept, %.1f ps of room below it" [$buffer getName] $room]
        continue
      }
      set in_net [[$buffer findITerm A] getNet]
      set out_net [[$buffer findITerm Y] getNet]
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      set name [$buffer getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      dict set skew_nets [$in_net getName] $in_net
      lappend skew_removed [format "%s for %s, %d sinks below with %.1f ps of room" $name \
        [$launch getName] [llength $sinks] $room]
      incr removed
    }
    puts "ECO launch clock round $round: $removed delay buffers taken out"
    report_worst_slack -max
    if {$removed == 0} {
      break
    }
  }
  unset_case_analysis [get_ports scan_en]
}
foreach line $skew_removed {
  puts "  $line"
}

# SETUP PATHS
# repair_timing here has no estimated parasitics (EST-0027), so it cannot buffer (RSZ-0075), and
# its threshold swap leaves registers alone. The last misses of rel-7 were five level-3 node
# registers at -1.7 ps whose paths were SLVT up to the capture register, an LVT SDFHx4, whose
# setup time at SS is about 5 ps longer than its SLVT twin's. So each cell on a path within 3 ps of
# a miss at SS, the registers at both ends too, takes its SLVT twin first. The flavors have one
# footprint and one set of pin shapes in the kit, so a swapped cell keeps its place and its wires.
set vt_margin 3.0                        ;# ps
set vt_swapped [dict create]
set_case_analysis 0 [get_ports scan_en]
foreach round {1 2} {
  set swaps 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $vt_margin] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[dict exists $vt_swapped [$inst getName]] || [string match ICG* $master]
          || ![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell || [[ord::get_db] findMaster ${stem}SL] eq "NULL"} {
        continue
      }
      replace_cell [$inst getName] ${stem}SL
      dict set vt_swapped [$inst getName] ${stem}SL
      dict set before [$inst getName] ${stem}SL
      incr swaps
    }
  }
  puts "ECO setup round $round: $swaps cells on paths within $vt_margin ps of a miss take their SLVT twin"
  report_worst_slack -max
}
unset_case_analysis [get_ports scan_en]

# TIMING
# New nets have no wire until they are routed (EST-0027), so setup is repaired with a margin of
# 5 ps. Hold is repaired with a margin of 4 ps, since sign-off's hold read up to 2 ps apart from
# this stage's on internal paths (run full_10).
set_case_analysis 0 [get_ports scan_en]
# The repair only sizes and swaps thresholds here: its buffering found no estimated parasitics and
# failed on every driver (RSZ-0075, rel-7), and on a third pass it stopped the stage with RSZ-0074,
# a net whose global route reached 2 of its 3 pins (trial s20).
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 4

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] && ![dict exists $moved $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# Nets on a changed cell lose their wires and are routed again from new guides.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} [dict merge $skew_nets $trunk_nets] {
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $touched] nets rerouted"
global_route -end_incremental

# The router can stop with DRT-1231 on a pin next to a moved cell whose net kept its old wires
# (run eco-4), or with DRT-0206 on a net that it left open (a clock leaf in eco-6). That net loses
# its wires, and the route starts again.
set log_file $flow_build/$eco_to.log
set attempts 0
while {[catch {detailed_route -output_drc $flow_build/${eco_to}_drc.rpt -verbose 1} message]} {
  incr attempts
  flush stdout
  set handle [open $log_file]
  set text [read $handle]
  close $handle
  if {$attempts > 4} {
    error "detailed route: $message"
  }
  set codes [regexp -all -inline {\[ERROR (DRT-\d+)\]} $text]
  set code [lindex $codes end]
  if {$code eq "DRT-1231"} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "detailed route: $message"
    }
    set pin_name [lindex $pins end]
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "detailed route: no pin $pin_name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {$code eq "DRT-0206"} {
    set nets [regexp -all -inline {checkConnectivity break, net (\S+)} $text]
    if {[llength $nets] == 0} {
      error "detailed route: $message"
    }
    set net_name [lindex $nets end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    if {$net eq "NULL"} {
      error "detailed route: no net $net_name"
    }
  } else {
    error "detailed route: $message"
  }
  puts "ECO attempt $attempts: [$net getName] loses its wires after $code"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# FILL
filler_placement [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL]
check_placement
global_connect

save_stage $eco_to
