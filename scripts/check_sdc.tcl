set sdc $::env(CQE_SDC)
set verdict_file $::env(CQE_VERDICT)
set failures {}
file delete $verdict_file

# kit libraries, final netlist and parasitics only
foreach library $::env(CQE_LIBS) {
  read_liberty $library
}
read_verilog $::env(CQE_NETLIST)
link_design cqe
read_spef $::env(CQE_SPEF)

# Every message of the read is a fault. The body runs in a scope of its own
# and hands back an error as its result, not as a Tcl error.
set said ""
if { [catch { with_output_to_variable said [list read_sdc $sdc] } result] || $result ne "" } {
  lappend failures "read_sdc stopped: $result"
}
foreach line [split $said \n] {
  if { [string trim $line] ne "" } {
    lappend failures "read_sdc said: $line"
  }
}

# clocks on their ports, propagated
foreach name $::env(CQE_CLOCKS) {
  set clock [get_clocks -quiet $name]
  if { [llength $clock] != 1 } {
    lappend failures "no clock $name"
    continue
  }
  set sources [lmap source [get_property $clock sources] { get_property $source name }]
  if { $sources ne $name } {
    lappend failures "clock $name is on '$sources', not on its port"
  }
  if { ![get_property $clock is_propagated] } {
    lappend failures "clock $name is not propagated"
  }
}

# Port slacks against the flow's session of this mode and corner, which read
# the committed constraints on the routed DEF. They are compared before the
# clock gates' test enables are touched below, as that session left them.
set tolerance 0.01
set reference [open $::env(CQE_REFERENCE)]
set rows [split [string trim [read $reference]] \n]
close $reference
if { ![llength $rows] } {
  lappend failures "no port slacks in $::env(CQE_REFERENCE)"
}
set compared 0
set worst 0.0
foreach row $rows {
  lassign $row name expected(max) expected(min)
  set port [get_ports -quiet $name]
  if { [llength $port] != 1 } {
    lappend failures "port $name of the flow's session is missing"
    continue
  }
  foreach delay {max min} {
    set slack [get_property $port slack_$delay]
    set found [expr { ![string is double -strict $slack] || abs($slack) > 1e20 ? "none" : [format %.4f $slack] }]
    if { $found eq "none" || $expected($delay) eq "none" } {
      if { $found ne $expected($delay) } {
        lappend failures "$name $delay slack $found, the flow's session $expected($delay)"
      }
      continue
    }
    set difference [expr { abs($found - $expected($delay)) }]
    set worst [expr { max($worst, $difference) }]
    if { $difference > $tolerance } {
      lappend failures "$name $delay slack $found, the flow's session $expected($delay)"
    }
    incr compared
  }
}
puts [format "port slacks: %d compared, largest difference %.4f ps" $compared $worst]

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift mode every register behind a gate would look unclocked.
# The gates' test enables are set to 0 here, after the read, which leaves each
# gate to follow its free enable as in functional mode.
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == SE"]
set overridden [lmap pin $enables { get_full_name $pin }]
if { [llength $enables] } {
  set_case_analysis 0 $enables
}

# gaps: unclocked registers, inputs without a delay, unconstrained endpoints
with_output_to_variable gaps {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks
}
foreach line [split $gaps \n] {
  if { [regexp {^Warning 1521: .* on pin (\S+)\.$} $line -> pin] && $pin in $overridden } {
    continue
  }
  if { [string trim $line] ne "" } {
    lappend failures "check_setup: $line"
  }
}

# every input carries a clock, a constant or a delay, and every output a delay
set constant {}
foreach command [split [read [open $sdc]] \n] {
  if { [regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $command -> port] } {
    lappend constant $port
  }
}
foreach port [get_ports -quiet *] {
  set name [get_property $port name]
  set direction [get_property $port direction]
  if { $direction eq "input" && ($name in $::env(CQE_CLOCKS) || $name in $constant) } {
    continue
  }
  # a port that nothing reads, such as an input bit that the logic ignores
  if { $direction eq "input" && [llength [get_fanout -from $port -endpoints_only -flat]] == 0 } {
    continue
  }
  set paths [expr { $direction eq "input" ? [find_timing_paths -from $port] : [find_timing_paths -to $port] }]
  if { ![llength $paths] } {
    lappend failures "$direction $name has no timed path"
  }
}

set verdict [open $verdict_file w]
if { [llength $failures] } {
  foreach failure $failures {
    puts $verdict "FAIL $failure"
  }
  puts $verdict "HANDOFF SDC CHECK FAILED: $sdc, [llength $failures] faults"
} else {
  puts $verdict [format "HANDOFF SDC CHECK PASSED: %s, %d port slacks within %.2f ps of the flow's session,\
    largest difference %.4f ps" $sdc $compared $tolerance $worst]
}
close $verdict
puts [read [open $verdict_file]]
exit [expr { [llength $failures] ? 1 : 0 }]
