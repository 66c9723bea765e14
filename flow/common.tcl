source flow/kit.tcl
source flow/settings.tcl
source flow/longlife.tcl

set flow_build $::env(FLOW_BUILD)

# SESSION
proc read_libraries {} {
  suppress_message STA 1212
  foreach lib $::kit_libs($::env(FLOW_CORNER_ROLE)) {
    read_liberty $lib
  }
}

# Signal wires are estimated 15% more resistive and 20% more capacitive than the platform's
# figures. With those factors the tree stage's placement estimate read what the first global route
# read (-75 ps, TNS -39 ns), where the platform's figures read -1.5 ps, so the repairs before
# routing aim at the delays that routing gives.
proc read_constraints {} {
  read_sdc constraints/func.sdc
  source $::kit_rc
  set_wire_rc -signal -resistance [expr {$::kit_signal_resistance * $::wire_resistance_factor}] \
    -capacitance [expr {$::kit_signal_capacitance * $::wire_capacitance_factor}]
  set_dont_use $::env(FLOW_DONT_USE)
}

# SETUP REPAIR ROUNDS
# repair_timing ends its run when its worst endpoint stops improving, though others still can. On
# the placement of commit cef8e3a the first call stopped at -218.4 ps and a second call on its
# result reached -137.4 ps, so the repair is called again while a round gains at least 2 ps.
proc repair_setup_rounds {rounds args} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  for {set round 1} {$round <= $rounds} {incr round} {
    repair_timing -setup {*}$args
    set previous $worst
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "SETUP ROUND %d: worst slack %.1f ps, from %.1f ps" $round $worst $previous]
    if {$worst >= 0 || $worst < $previous + 2.0} {
      break
    }
  }
}

# PLACEMENT GROUPS
# Groups of at most $size items {object x y}, split by halves across the longer extent.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set items [lsort -integer -index 1 $items]
  } else {
    set items [lsort -integer -index 2 $items]
  }
  set half [expr {[llength $items] / 2}]
  return [concat [split_groups [lrange $items 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $items $half end] $size]]
}

proc open_stage {name} {
  read_libraries
  read_db $::flow_build/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::flow_build/$name.odb
}

# SCAN
# Scan twin of a flop master, or "" for a cell that stays as it is.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

proc is_sync_flop {inst_name} {
  foreach pattern $::scan_sync_patterns {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# OUTLINE
# The notch's inner corner in microns: the one vertex of the die that is not on its bounding box.
proc notch_corner {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set x [[$points get $i] getX]
    set y [[$points get $i] getY]
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  error "the die has no notch"
}

# ROUTING SESSION
# Both corners, the stage's database and the routing layers, for the global-route stages.
proc open_routing_stage {name} {
  define_corners slow fast
  foreach role {slow fast} {
    foreach lib $::kit_libs($role) {
      read_liberty -corner $role $lib
    }
  }
  suppress_message STA 1212
  read_db $::flow_build/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layers $::longlife_clock_trunk_layers

  # M1 holds the cells' pins and rails, so signals route from M2 as in the platform. Nets above
  # the leaf buffers keep to the trunk layers, and M8 and M9 stay for the grid.
  lassign $::longlife_signal_layers signal_bottom signal_top
  if {$signal_bottom eq "M1"} {
    set signal_bottom M2
  }
  lassign $::longlife_clock_trunk_layers trunk_bottom trunk_top
  set_routing_layers -signal $signal_bottom-$signal_top -clock $trunk_bottom-$trunk_top

  # M6 and M7 hold no cell pins, so they keep more of their tracks. Over the macros M6 is the
  # only layer for east-west wires.
  set_global_routing_layer_adjustment $signal_bottom-M5 0.25
  set_global_routing_layer_adjustment M6-$signal_top 0.10
}
