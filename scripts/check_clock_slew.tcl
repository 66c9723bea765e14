# LAUNCH
# Run as 'tclsh scripts/check_clock_slew.tcl DATABASE [SPEF]'. The script starts OpenROAD on itself
# and hands it the arguments through the environment, since OpenROAD passes none to a script.
if {[info commands read_db] eq ""} {
  if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts "usage: check_clock_slew.tcl DATABASE \[SPEF\]"
    exit 2
  }
  set script [file normalize [info script]]
  set ::env(CLOCK_SLEW_ARGS) [lmap path $argv {file normalize $path}]
  cd [file dirname [file dirname $script]]
  if {[catch {exec timeout 1800 openroad -no_init -exit -threads 4 $script >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      if {[lindex $code 2] == 124} {
        puts "ERROR OpenROAD timed out"
        exit 2
      }
      exit [lindex $code 2]
    }
    puts "ERROR $message"
    exit 2
  }
  exit 0
}

# Every error below ends the session with status 2.
proc miss {message} {
  puts "ERROR $message"
  exit 2
}

lassign $::env(CLOCK_SLEW_ARGS) odb spef
set limit 80.0
foreach path [list $odb {*}$spef] {
  if {![file isfile $path]} {
    miss "$path is missing"
  }
}

# SLOW CORNER
if {[catch {
  source scripts/own_session.tcl
  read_slow_corner $odb
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
} message]} {
  miss "session: $message"
}
set block [ord::get_db_block]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {[catch {
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
  } elseif {$routed > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set extracted [file normalize build/own_checks/clock_slew_[pid].spef]
    file mkdir [file dirname $extracted]
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
    set parasitics "extracted from the routing of $routed clock nets ([file tail $kit_dir]/rcx_patterns.rules)"
  } else {
    # As in the tree stage, clock wires are estimated on the trunk layers.
    source $kit_rc
    set_wire_rc -clock -layers $longlife_clock_trunk_layers
    estimate_parasitics -placement
    set parasitics "placement estimates (no routed clock net)"
  }
} message]} {
  miss "parasitics: $message"
}
puts "clock_slew: [file tail $odb] at the slow corner, parasitics from $parasitics"

# CLOCK PINS
# Every load of a net from a clock port, through buffers, inverters and clock gates, and the output
# of each such buffer, inverter and gate.
set kinds {}
set pending {}
foreach clock {core_clk reg_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "no net on port $clock"
  }
  lappend pending [$port getNet]
}
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set next ""
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set kind "clock gate"
      set next GCLK
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set kind buffer
      set next Y
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master] && $pin eq "CLK"} {
      set kind register
    } else {
      set kind other
    }
    dict set kinds "[$inst getName]/$pin" $kind
    if {$next ne "" && [[$inst findITerm $next] getNet] ne "NULL"} {
      # The SDC's clock-path limit holds at a driver's output as well as at its loads, and the
      # timer can read a driver's output slower than every load on its net.
      dict set kinds "[$inst getName]/$next" "$kind output"
      lappend pending [[$inst findITerm $next] getNet]
    }
  }
}

# TRANSITIONS
set rows {}
set counts {}
foreach name [dict keys $kinds] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    miss "timer has no pin $name"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    miss "no transition at $name ($slew)"
  }
  lappend rows [list $slew [dict get $kinds $name] $name]
  dict incr counts [dict get $kinds $name]
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach kind {register "clock gate" macro buffer other "buffer output" "clock gate output"} {
  if {![dict exists $counts $kind]} {
    dict set counts $kind 0
  }
}
puts [format "clock_slew: %d register, %d clock gate, %d macro and %d buffer pins, %d other loads" \
  [dict get $counts register] [dict get $counts "clock gate"] [dict get $counts macro] \
  [dict get $counts buffer] [dict get $counts other]]
puts [format "clock_slew: %d buffer and %d clock gate outputs" \
  [dict get $counts "buffer output"] [dict get $counts "clock gate output"]]
if {[dict get $counts register] == 0 || [dict get $counts macro] == 0 || [dict get $counts "buffer output"] == 0} {
  miss "the clock nets reach no register, no macro or no buffer"
}

puts [format "%10s  %-17s  %s" "slew (ps)" kind pin]
foreach row [lrange $rows 0 9] {
  lassign $row slew kind name
  puts [format "%10.1f  %-17s  %s" $slew $kind $name]
}

# VERDICT
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}
if {[dict get $counts other] > 0} {
  puts "FAIL [dict get $counts other] clock loads are no register, clock gate, macro or buffer input"
}
if {$over > 0} {
  puts [format "CLOCK SLEW FAILED: %d of %d clock pins above %.0f ps, worst %.1f ps" \
    $over [llength $rows] $limit [lindex $rows 0 0]]
  exit 1
}
if {[dict get $counts other] > 0} {
  puts "CLOCK SLEW FAILED"
  exit 1
}
puts [format "CLOCK SLEW PASSED: %d clock pins at most %.1f ps, limit %.0f ps" \
  [llength $rows] [lindex $rows 0 0] $limit]
exit 0
