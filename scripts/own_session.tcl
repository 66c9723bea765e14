# OWN CHECK SESSION
# Starts OpenROAD on a check script and ends with its status: 0 with its PASSED line, 1 with its
# FAILED line, 2 otherwise. A Tcl error also ends OpenROAD with status 1, so a status counts only
# with its verdict line.
proc run_check_session {script verdict_name seconds} {
  set verdict ""
  set session [open |[list timeout $seconds openroad -no_init -exit -threads 4 $script 2>@1]]
  while {[gets $session line] >= 0} {
    puts $line
    regexp "^$verdict_name (PASSED|FAILED)" $line -> verdict
  }
  set status 0
  if {[catch {close $session} message outcome]} {
    set code [dict get $outcome -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      puts "ERROR $message"
      exit 2
    }
    set status [lindex $code 2]
  }
  if {$status == 124} {
    puts "ERROR OpenROAD timed out"
    exit 2
  }
  if {($status == 0 && $verdict eq "PASSED") || ($status == 1 && $verdict eq "FAILED")} {
    exit $status
  }
  if {$status != 2} {
    puts "ERROR OpenROAD ended with status $status and no verdict"
  }
  exit 2
}

# SLOW CORNER
# Reads the kit's slow-corner libraries and a database into the check's session. The kit's settings
# are sourced at global level, as the flow's scripts source them.
proc read_slow_corner {odb} {
  uplevel #0 {
    source flow/kit.tcl
    source flow/settings.tcl
    source flow/longlife.tcl
  }
  suppress_message STA 1212
  foreach lib $::kit_libs(slow) {
    read_liberty $lib
  }
  read_db $odb
  set ::env(FLOW_CORNER_ROLE) slow
}
