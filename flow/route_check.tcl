# Findings of a routed layout in one mode. A finding whose key a row of the
# pending list covers is reported as listed, and any other fails the check.
# Keys follow the sign-off's NAME:CHECK:ITEM, and a row may name a check alone.
set mode $::env(CQE_MODE)
set ::level cqe
if { [info exists ::env(CQE_LEVEL)] } { set ::level $::env(CQE_LEVEL) }
set stem $::env(CQE_CHECK_STEM)
set verdict_file $::env(REPORTS_DIR)/route_check_$mode.txt
set findings {}

proc finding { key message } {
  global findings
  lappend findings [list $key $message]
}

set listed {}
if { [info exists ::env(CQE_PENDING)] && $::env(CQE_PENDING) ne "" } {
  set pending [open $::env(CQE_PENDING)]
  foreach line [split [read $pending] \n] {
    if { [regexp {^\s*([^\s#]+)} $line -> key] } {
      lappend listed $key
    }
  }
  close $pending
}

proc covered { key } {
  global listed
  foreach row $listed {
    if { [string match $row $key] || [string match "$row:*" $key] } {
      return $row
    }
  }
  return ""
}

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/$stem.odb
set block [ord::get_db_block]

# constraints of the mode, with every query that matches nothing counted
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::counted_$command
  proc ::$command { args } [format {
    set result [::counted_%1$s {*}$args]
    if { [llength $result] == 0 && "-quiet" ni $args } {
      lappend ::empty_queries "%1$s $args"
    }
    return $result
  } $command]
}
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
foreach command $queries {
  rename ::$command {}
  rename ::counted_$command ::$command
}
foreach query $empty_queries {
  finding $::level:sdc:matches/$mode "matches nothing: $query"
}

# parasitics of the final extraction, read by each corner
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
}

# unconstrained ends and other gaps
set setup_report $::env(REPORTS_DIR)/route_check_setup_$mode.txt
check_setup -verbose > $setup_report
set gaps [open $setup_report]
set lines [lsearch -all -inline -not [split [read $gaps] \n] {}]
close $gaps
if { [llength $lines] > 0 } {
  finding $::level:constrained/$mode "constraint gaps, see $setup_report: [lindex $lines 0]"
}

# slack at each corner
source [file join [file dirname [info script]] timing_summary.tcl]
timing_summary $::env(REPORTS_DIR)/route_check_timing_$mode.rpt "$mode mode, $stem, extracted parasitics"
foreach corner $::env(CORNERS) {
  foreach {check kind} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -corner $corner] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst ne "" && $worst < 0 } {
      finding $::level:slack:$check/$mode/$corner [format "worst %s slack %.1f ps" $check $worst]
    }
  }
}

if { $mode eq "func" } {
  # placement, macros included
  set placement_report $::env(REPORTS_DIR)/route_check_placement.txt
  file delete $placement_report
  if { [catch { check_placement -verbose -report_file_name $placement_report } message] \
    || ([file exists $placement_report] && [file size $placement_report] > 0) } {
    finding $::level:placement "illegal placement, see $placement_report"
  }
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    foreach other $macros {
      set a [$inst getBBox]
      set b [$other getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        finding $::level:macros "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax] } {
      finding $::level:macros "[$inst getName] lies outside the core"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      finding $::level:macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }

  # every supply pin on its supply net
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        if { $loose < 5 } {
          finding $::level:grid "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr loose
      }
    }
  }
  if { $loose > 5 } {
    finding $::level:grid "[expr { $loose - 5 }] more supply pins off their nets"
  }
  foreach net_name {VDD VSS} {
    if { [catch { check_power_grid -net $net_name } message] } {
      finding $::level:grid "$net_name grid is not connected: $message"
    }
  }

  # every signal net with two or more pins has wires
  set unrouted {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] > 0 } {
    finding $::level:routing:opens "[llength $unrouted] nets unrouted, such as [lindex $unrouted 0]"
  }

  # the router's markers, checked afresh
  set drc_report $::env(REPORTS_DIR)/route_check_drc.rpt
  file delete $drc_report
  drt::check_drc -output_file $drc_report
  set markers 0
  if { [file exists $drc_report] } {
    set drc [open $drc_report]
    set markers [llength [regexp -all -inline -line {^violation type} [read $drc]]]
    close $drc
  }
  if { $markers > 0 } {
    finding $::level:routing:rules "$markers router markers, see $drc_report"
  }
}

# verdict
set out [open $verdict_file w]
set failed 0
foreach entry $findings {
  lassign $entry key message
  set row [covered $key]
  if { $row ne "" } {
    puts $out "LISTED $key: $message (pending row $row)"
  } else {
    puts $out "FAIL $key: $message"
    incr failed
  }
}
puts $out [expr { $failed > 0 ? "ROUTE CHECK FAILED: $failed findings" : "ROUTE CHECK PASSED" }]
close $out
set in [open $verdict_file]
puts [read $in]
close $in
