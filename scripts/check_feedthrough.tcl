# LAUNCH
# Run as 'tclsh scripts/check_feedthrough.tcl DATABASE'. The script starts OpenROAD on itself and
# hands it the database through the environment, since OpenROAD passes no arguments to a script.
if {[info commands read_db] eq ""} {
  if {[llength $argv] != 1} {
    puts "usage: check_feedthrough.tcl DATABASE"
    exit 2
  }
  set script [file normalize [info script]]
  set ::env(FEEDTHROUGH_DATABASE) [file normalize [lindex $argv 0]]
  cd [file dirname [file dirname $script]]

  source scripts/own_session.tcl
  run_check_session $script {FEEDTHROUGH} 1800
}

# Every error below ends the session with status 2.
proc cannot_run {message} {
  puts "ERROR $message"
  exit 2
}

set odb $::env(FEEDTHROUGH_DATABASE)
if {![file isfile $odb]} {
  cannot_run "$odb is missing"
}

# SLOW CORNER
if {[catch {
  source scripts/own_session.tcl
  read_slow_corner $odb
  read_sdc constraints/func.sdc
} message]} {
  cannot_run "session: $message"
}

# PORTS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set input_names [lmap port $inputs {get_full_name $port}]
set clock_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $input_names} {
    lappend clock_ports [get_full_name $port]
  }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0 || [llength $clock_ports] == 0} {
  cannot_run "[llength $inputs] input, [llength $outputs] output and [llength $clock_ports] clock\
    ports"
}
puts "feedthrough: [file tail $odb] at the slow corner with constraints/func.sdc"
puts [format "feedthrough: %d input ports searched (clock ports %s left out), %d output ports" \
  [llength $inputs] [join $clock_ports ", "] [llength $outputs]]

# TIMING SEARCH
# Paths from every input port to every output port, unconstrained ones included. Two more searches
# from the inputs and to the outputs must find paths, so that an empty answer comes from a search
# that ran. The path ends of one search are freed by the next, so each is read at once.
set paths {}
proc search {setting} {
  global inputs outputs paths reached
  if {[catch {
    set found {}
    foreach end [find_timing_paths -from $inputs -to $outputs -unconstrained \
      -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
      set start [get_full_name [get_property $end startpoint]]
      dict set found "$start -> [get_full_name [get_property $end endpoint]]" 1
    }
    set from_inputs [llength [find_timing_paths -from $inputs -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1]]
    set reached($setting) {}
    foreach end [find_timing_paths -to $outputs -unconstrained \
      -group_path_count 100000 -endpoint_path_count 1] {
      lappend reached($setting) [get_full_name [get_property $end endpoint]]
    }
  } message]} {
    cannot_run "search with $setting: $message"
  }
  if {$from_inputs == 0 || [llength $reached($setting)] == 0} {
    cannot_run "search with $setting found $from_inputs paths from the inputs and\
      [llength $reached($setting)] to the outputs"
  }
  foreach pair [dict keys $found] {
    dict lappend paths $pair $setting
  }
  puts [format "feedthrough: %s: %d paths from an input to an output" $setting [dict size $found]]
  puts [format "feedthrough: %s: %d endpoints reached from the inputs, %d outputs from any start" \
    $setting $from_inputs [llength [lsort -unique $reached($setting)]]]
}

set settings {"scan_en at 0" "scan_en free"}
search [lindex $settings 0]
if {[catch {unset_case_analysis [get_ports scan_en]} message]} {
  cannot_run "freeing scan_en: $message"
}
search [lindex $settings 1]

# STRUCTURE
# The fanin of each output on every timing arc, case analysis ignored, must start only at registers
# or tie cells. This also covers the clock ports, which the search leaves out.
set structural 0
set constant {}
foreach port $outputs {
  set name [get_full_name $port]
  if {[catch {set starts [get_fanin -to $port -startpoints_only -flat -trace_arcs all]} message]} {
    cannot_run "fanin of $name: $message"
  }
  if {[llength $starts] == 0} {
    cannot_run "$name has no startpoint in its fanin"
  }
  set ties 0
  foreach start $starts {
    if {[$start is_top_level_port]} {
      incr structural
      dict lappend paths "[get_full_name $start] -> $name" fanin
    } elseif {[string match TIE* [get_property [$start instance] ref_name]]} {
      incr ties
    }
  }
  if {$ties == [llength $starts]} {
    lappend constant $name
  }
}
puts [format "feedthrough: fanin on every arc: %d paths from an input port, %d constant outputs" \
  $structural [llength $constant]]

# Every output that is not a constant must be an endpoint of the timing search, or the search
# could not have seen a path into it.
foreach setting $settings {
  set blind {}
  foreach port $outputs {
    set name [get_full_name $port]
    if {$name ni $reached($setting) && $name ni $constant} {
      lappend blind $name
    }
  }
  if {[llength $blind] > 0} {
    cannot_run "search with $setting has no path into [llength $blind] outputs: [lrange $blind 0 9]"
  }
}

# SCAN CHAIN ENDS
# A chain's last flop reaches its scan_out through buffers only, so scan_in to scan_out is no
# feed-through. Anything else between them is printed for a look.
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set starts [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
  set flops [lsort -unique [lmap start $starts {get_full_name [$start instance]}]]
  set others {}
  set buffers 0
  foreach cell [get_fanin -to $port -flat -only_cells -trace_arcs all] {
    set cell_name [get_full_name $cell]
    if {$cell_name eq "" || $cell_name in $flops} {
      continue
    }
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      incr buffers
    } else {
      lappend others "$cell_name [get_property $cell ref_name]"
    }
  }
  if {[llength $flops] == 1} {
    set master [get_property [get_cells [lindex $flops 0]] ref_name]
    puts "feedthrough: $name from [lindex $flops 0] ($master) through $buffers buffers"
  } else {
    puts "feedthrough: $name from [llength $flops] startpoints through $buffers buffers"
  }
  if {[llength $others] > 0} {
    puts "feedthrough: $name also through [join $others ", "]"
  }
}

# VERDICT
if {[dict size $paths] > 0} {
  set shown 0
  foreach pair [lsort [dict keys $paths]] {
    if {$shown < 10} {
      puts "FAIL $pair ([join [dict get $paths $pair] ", "])"
    }
    incr shown
  }
  lassign [split [lindex [lsort [dict keys $paths]] 0] " "] start - end
  catch {report_checks -from [get_ports $start] -to [get_ports $end] -unconstrained -format full}
  puts [format "FEEDTHROUGH FAILED: %d paths from an input port to an output port without a register" \
    [dict size $paths]]
  exit 1
}
puts [format "FEEDTHROUGH PASSED: no path without a register from %d input ports to %d output ports" \
  [llength $inputs] [llength $outputs]]
exit 0
