# LAUNCH
# Run as 'tclsh scripts/check_ir.tcl DATABASE [SPEF] [-out DIR] [-activity A|FILE] [-sources TOML]
# [-limits TOML]'. The script starts OpenROAD on itself and hands it the arguments through the
# environment, since OpenROAD passes none to a script. Under OpenROAD it reads IR_DROP_ARGS.
# A number after -activity is the assumed activity of every input. Anything else is a file of
# set_power_activity commands for this netlist, as scripts/workload_activity.py writes it.
set defaults [dict create -out build/own_checks/ir -activity 0.1 -sources signoff/obe.power.toml \
  -limits signoff/obe.limits.toml]
if {[info commands read_db] eq ""} {
  set usage "usage: check_ir.tcl DATABASE \[SPEF\] \[-out DIR\] \[-activity A|FILE\] \[-sources TOML\] \[-limits TOML\]"
  set options {}
  set paths {}
  while {[llength $argv] > 0} {
    set argv [lassign $argv word]
    if {[dict exists $defaults $word] && [llength $argv] > 0} {
      set argv [lassign $argv value]
      dict set options $word $value
    } elseif {[string match -* $word]} {
      puts $usage
      exit 2
    } else {
      lappend paths $word
    }
  }
  if {[llength $paths] < 1 || [llength $paths] > 2} {
    puts $usage
    exit 2
  }
  set paths [lmap path $paths {file normalize $path}]
  foreach name {-out -sources -limits -activity} {
    if {[dict exists $options $name] && ![string is double -strict [dict get $options $name]]} {
      dict set options $name [file normalize [dict get $options $name]]
    }
  }
  set script [file normalize [info script]]
  cd [file dirname [file dirname $script]]
  set ::env(IR_DROP_ARGS) [list [lindex $paths 0] [lindex $paths 1] {*}$options]

  source scripts/own_session.tcl
  run_check_session $script {IR DROP} 3600
}

# Every error below ends the session with status 2.
proc miss {message} {
  puts "ERROR $message"
  exit 2
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# A table's own lines, up to the next table header.
proc toml_table {path name} {
  set text "\n[read_text $path]"
  set start [string first "\n\[$name\]\n" $text]
  if {$start < 0} {
    return ""
  }
  set body [string range $text [expr {$start + [string length $name] + 3}] end]
  if {[regexp -indices {\n\[} $body found]} {
    set body [string range $body 0 [lindex $found 0]]
  }
  return $body
}

proc check_ir {defaults} {
  set started [clock seconds]
  if {![info exists ::env(IR_DROP_ARGS)]} {
    miss "IR_DROP_ARGS is not set (DATABASE SPEF and options)"
  }
  set arguments [lassign $::env(IR_DROP_ARGS) odb spef]
  if {[llength $arguments] % 2 != 0} {
    miss "IR_DROP_ARGS: options must come in pairs"
  }
  set options [dict merge $defaults $arguments]
  set out [dict get $options -out]
  foreach path [list $odb {*}$spef [dict get $options -sources] [dict get $options -limits]] {
    if {![file isfile $path]} {
      miss "$path is missing"
    }
  }
  file mkdir $out

  # LIMIT
  set limits_file [dict get $options -limits]
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.eE+-]+)\s*(#.*)?$} [toml_table $limits_file limits] \
      -> limit_pct] || ![string is double -strict $limit_pct] || $limit_pct <= 0} {
    miss "$limits_file has no ir_drop_pct in \[limits\]"
  }

  # FEED POINTS
  set sources_file [dict get $options -sources]
  set power_table [toml_table $sources_file power]
  set point_pattern {\[\s*"(\w+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]}
  foreach net {VDD VSS} {
    set feeds($net) {}
    set pattern [format {(?:^|\n)\s*sources\.%s\s*=\s*\[((?:[^][]|\[[^][]*\])*)\]} $net]
    if {[regexp $pattern $power_table -> list]} {
      foreach {- layer x y} [regexp -all -inline $point_pattern $list] {
        lappend feeds($net) [list $layer $x $y]
      }
    }
    if {[llength $feeds($net)] == 0} {
      miss "$sources_file gives no feed point for $net in \[power\] sources.$net"
    }
  }

  # TYPICAL CORNER
  # The kit's typical libraries are the slow list with TT in place of SS. The macros have one view.
  if {[catch {
    source flow/kit.tcl
    source flow/settings.tcl
    source flow/longlife.tcl
  } message]} {
    miss "settings: $message"
  }
  set typical_libs [lmap lib $kit_libs(slow) {string map {_SS_ _TT_} $lib}]
  set supply ""
  foreach lib $typical_libs {
    if {![file isfile $lib]} {
      miss "typical library $lib is missing"
    }
    set stream [open $lib rb]
    if {[string match *.gz $lib]} {
      zlib push gunzip $stream
    }
    set head [read $stream 8192]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]} {
      miss "$lib states no nom_voltage"
    }
    if {$supply eq ""} {
      set supply $voltage
    } elseif {$voltage != $supply} {
      miss "$lib is at $voltage V, the others at $supply V"
    }
  }
  set cell_libs [lmap lib $typical_libs {
    if {$lib in $kit_macro_libs} continue
    file tail $lib
  }]
  puts "ir_drop: typical corner at $supply V: [join $cell_libs {, }]; macros [join [lmap lib $kit_macro_libs {file tail $lib}] {, }]"

  if {[catch {
    suppress_message STA 1212
    foreach lib $typical_libs {
      read_liberty $lib
    }
    read_db $odb
    set ::env(FLOW_CORNER_ROLE) typical
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
  } message]} {
    miss "session: $message"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ACTIVITY
  # With a number, every input switches at that rate and OpenSTA propagates it through the logic
  # and the registers. With a file, its pins and ports carry the workload's activity and OpenSTA
  # propagates the rest from them. Clocks toggle at their SDC periods, except below annotated gates.
  set activity [dict get $options -activity]
  set clock_rates [lmap clock [all_clocks] {
    format "%s %.0f MHz" [get_name $clock] [expr {1e6 / [get_property $clock period]}]
  }]
  if {[string is double -strict $activity]} {
    if {$activity <= 0} {
      miss "input activity '$activity' is not a positive number"
    }
    set input_duty 0.5
    if {[catch {
      set_power_activity -input -activity $activity -duty $input_duty -clock core_clk
    } message]} {
      miss "activity: $message"
    }
    set activity_note "assumed activity $activity"
    puts [format "ir_drop: activity assumed, not the workload's: inputs %g transitions per core_clk cycle at duty %g, propagated by OpenSTA; clocks two transitions per period (%s); scan_en held low" \
      $activity $input_duty [join $clock_rates {, }]]
  } else {
    if {![file isfile $activity]} {
      miss "activity file $activity is missing"
    }
    set activity_lines [regexp -all -line -inline {^set_power_activity .*$} [read_text $activity]]
    if {[llength $activity_lines] == 0} {
      miss "$activity holds no set_power_activity command"
    }

    # A pin that the file names but the netlist lacks gives only a warning, so the annotated pins
    # are counted against the file's lines. Inputs that the file leaves out get no activity.
    set annotation ""
    suppress_message STA 363
    if {[catch {
      set_power_activity -input -activity 0 -duty 0 -clock core_clk
      source $activity
      tee -variable annotation {report_activity_annotation}
    } message]} {
      miss "activity file [file tail $activity]: $message"
    }
    unsuppress_message STA 363
    if {![regexp {input\s+(\d+)} $annotation -> annotated]} {
      set annotated 0
    }
    if {$annotated < [llength $activity_lines]} {
      set absent 0
      foreach line $activity_lines {
        if {[regexp {^set_power_activity -(pins|input_ports) \{([^\}]*)\}} $line -> kind name]} {
          set found [expr {$kind eq "pins" ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
          if {$found eq "" && [incr absent] <= 3} {
            puts "ERROR activity file names [string map {pins pin input_ports port} $kind] $name, which [file tail $odb] does not hold"
          }
        }
        if {$absent >= 3} {
          break
        }
      }
      miss "[expr {[llength $activity_lines] - $annotated}] of the [llength $activity_lines] pins and ports of [file tail $activity] are not in [file tail $odb], so it was written for another netlist"
    }
    set activity_note "workload activity of [llength $activity_lines] pins"
    puts [format "ir_drop: activity of the workload from %s: %d pins and ports annotated (flop outputs, gated clocks, macro outputs, inputs), other nets propagated by OpenSTA; clocks two transitions per period (%s) above the clock gates" \
      [file tail $activity] $annotated [join $clock_rates {, }]]
  }

  # PARASITICS
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {[catch {
    if {$spef ne ""} {
      read_spef $spef
      set parasitics "from SPEF [file tail $spef]"
    } elseif {$routed > 0} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
      set extracted [file normalize $out/extracted_[pid].spef]
      write_spef $extracted
      read_spef $extracted
      file delete $extracted
      set parasitics "extracted from the routing of $routed nets ([file tail $kit_dir]/rcx_patterns.rules)"
    } else {
      miss "the database is not routed and no SPEF was given"
    }
  } message]} {
    miss "parasitics: $message"
  }
  puts "ir_drop: [file tail $odb], parasitics $parasitics"

  # POWER
  set scene [sta::cmd_scene]
  if {[catch {
    report_power
    set design [sta::design_power $scene]
  } message]} {
    miss "power: $message"
  }
  set total_w [lindex $design 3]
  if {![string is double -strict $total_w] || $total_w <= 0} {
    miss "report_power gives no total power ($design)"
  }
  set group_mw {}
  foreach {name index} {sequential 7 combinational 11 clock 15 macro 19} {
    lappend group_mw [format "%s %.1f" $name [expr {1e3 * [lindex $design $index]}]]
  }

  # MACRO POWER
  # Each macro draws at least the specification's 2 mW. Where its own Liberty power at the given
  # activity is lower, psm gets the difference as an added instance power.
  set macro_floor_w 2e-3
  set macro_count 0
  set added_w 0.0
  puts [format "%-72s  %-20s  %s" macro master "Liberty mW"]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macro_count
    set name [$inst getName]
    set macro_w [lindex [sta::instance_power [get_cells $name] $scene] 3]
    if {![string is double -strict $macro_w]} {
      miss "no power for macro $name"
    }
    set note ""
    if {$macro_w < $macro_floor_w} {
      set_pdnsim_inst_power -inst $name -power [expr {$macro_floor_w - $macro_w}]
      set added_w [expr {$added_w + $macro_floor_w - $macro_w}]
      set note "  raised to 2.0 mW"
    }
    puts [format "%-72s  %-20s  %6.2f%s" [string map {\\ ""} $name] [[$inst getMaster] getName] [expr {1e3 * $macro_w}] $note]
  }
  if {$macro_count == 0} {
    miss "the database holds no macro"
  }
  set analysed_w [expr {$total_w + $added_w}]
  puts [format "ir_drop: total power %.1f mW at %s V (%s mW), %.1f mW added to reach 2 mW a macro, %.1f mW analysed" \
    [expr {1e3 * $total_w}] $supply [join $group_mw {, }] [expr {1e3 * $added_w}] [expr {1e3 * $analysed_w}]]

  # LAYER RESISTANCE
  # The platform gives M8 and M9 no resistance, so they take the extraction rules' figure for the
  # minimum width. The other layers and the vias keep the platform's.
  if {[catch {
    source $kit_rc
  } message]} {
    miss "$kit_rc: $message"
  }
  set rules_text [read_text $kit_dir/rcx_patterns.rules]
  foreach {layer level} {M8 8 M9 9} {
    if {![regexp "\nMetal $level RESOVER 0\nDIST count \\d+ width (\[0-9.\]+)\n\\S+ \\S+ \\S+ (\[0-9.eE+-\]+)" \
        $rules_text -> width resistance]} {
      miss "rcx_patterns.rules gives no resistance for $layer"
    }
    set_layer_rc -layer $layer -resistance $resistance
    puts [format "ir_drop: %s %.2f ohm/um at %.3f um (%.3f ohm per square) from rcx_patterns.rules" \
      $layer [expr {1e3 * $resistance}] $width [expr {1e3 * $resistance * $width}]]
  }

  # SOURCE FILES
  # psm places a source on the nearest node of the net's top layer, so each feed point must lie on
  # one of the net's own wires there, or it would feed a strap of the other net.
  set source_size 0.1
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL" || ![$db_net isSpecial]} {
      miss "no supply net $net in the database"
    }
    set top_level 0
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level > $top_level} {
            set top_level $level
            set top_layer [[$box getTechLayer] getName]
          }
        }
      }
    }
    if {$top_level == 0} {
      miss "$net has no supply wires"
    }
    set straps {}
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set voltage [expr {[$db_net getSigType] eq "GROUND" ? 0.0 : $supply}]
    set vsrc($net) [file normalize $out/$net.vsrc]
    set stream [open $vsrc($net) w]
    set off 0
    foreach point $feeds($net) {
      lassign $point layer x y
      if {$layer ne $top_layer} {
        miss "$net feed point ($x, $y) is on $layer, the net's top layer is $top_layer"
      }
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set on 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set on 1
          break
        }
      }
      if {!$on} {
        incr off
        if {$off <= 3} {
          puts "ERROR $net feed point ($x, $y) lies on no $top_layer wire of $net"
        }
      }
      puts $stream "$x,$y,$source_size,$voltage"
    }
    close $stream
    if {$off > 0} {
      miss "$off of [llength $feeds($net)] feed points of $net lie on no $top_layer wire of the net"
    }
    puts "ir_drop: $net fed at [llength $feeds($net)] points on $top_layer from [file tail $sources_file]"
  }

  # ANALYSIS
  if {[catch {
    set_pdnsim_net_voltage -net VDD -voltage $supply
  } message]} {
    miss "supply voltage: $message"
  }
  foreach net {VDD VSS} {
    set report ""
    set voltage_file [file normalize $out/$net.voltage.csv]
    file delete $voltage_file
    if {[catch {
      tee -variable report [list analyze_power_grid -net $net -vsrc $vsrc($net) -voltage_file $voltage_file]
    } message]} {
      miss "analyze_power_grid on $net: $message"
    }
    if {![regexp {Net\s*:\s*(\S+)} $report -> reported] || $reported ne $net
        || ![regexp {Worstcase IR drop:\s*([-0-9.eE+]+) V} $report -> worst_v]
        || ![regexp {Total power\s*:\s*([-0-9.eE+]+) W} $report -> psm_w]} {
      miss "analyze_power_grid gave no IR report for $net"
    }
    if {$psm_w <= 0} {
      miss "analyze_power_grid drew no current on $net"
    }

    # Worst pin of the voltage file, as locator and as a finer figure than the report's.
    if {![file isfile $voltage_file]} {
      miss "analyze_power_grid wrote no voltage file for $net"
    }
    set worst_pin ""
    set pin_drop -1.0
    set stream [open $voltage_file]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] inst term layer x y voltage
      set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
      if {$drop > $pin_drop} {
        set pin_drop $drop
        set worst_pin [list $inst $term $x $y]
      }
    }
    close $stream
    if {$worst_pin eq ""} {
      miss "the voltage file of $net holds no pin"
    }
    set drop_v [expr {max($worst_v, $pin_drop)}]
    set drop_mv($net) [expr {1e3 * $drop_v}]
    set drop_pct($net) [expr {100.0 * $drop_v / $supply}]
    lassign $worst_pin inst term x y
    set master [[[$block findInst $inst] getMaster] getName]
    set worst_at($net) "[string map {\\ ""} $inst]/$term ($master) at ($x, $y)"
  }

  # VERDICT
  puts ""
  puts [format "%-4s  %10s  %12s  %s" net "drop (mV)" "% of [format %.2f $supply] V" "worst pin"]
  foreach net {VDD VSS} {
    puts [format "%-4s  %10.2f  %12.2f  %s" $net $drop_mv($net) $drop_pct($net) $worst_at($net)]
  }
  set minutes [expr {([clock seconds] - $started) / 60.0}]
  set failed {}
  foreach net {VDD VSS} {
    if {$drop_pct($net) > $limit_pct} {
      lappend failed [format "%s %.2f%%" $net $drop_pct($net)]
    }
  }
  puts [format "ir_drop: %.1f mW analysed at the %s, run time %.1f min" [expr {1e3 * $analysed_w}] $activity_note $minutes]
  if {[llength $failed] > 0} {
    puts [format "IR DROP FAILED: %s above %.1f%% of the supply" [join $failed {, }] $limit_pct]
    exit 1
  }
  puts [format "IR DROP PASSED: VDD %.2f%% and VSS %.2f%%, at most %.1f%% of the supply" \
    $drop_pct(VDD) $drop_pct(VSS) $limit_pct]
  exit 0
}

# A Tcl error ends the check as one that cannot run, not as a miss.
if {[catch {check_ir $defaults} message]} {
  miss "script: $message"
}
exit 2
