# one corner a session, as for the views
set corner $::env(CQE_VIEW_CORNER)
set rows_file $::env(CQE_CLOCK_ROWS)
file delete $rows_file

source $::env(PLATFORM_TCL)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $corner $::env(CQE_SPEF)

# The views' SDC has no driving cells, so each clock starts as an ideal edge
# at its port. The derates are taken off, so the delays are nominal.
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# clock-path slew limits of the SDC, as the timer holds them
set written $::env(CQE_CLOCK_ROWS).sdc
write_sdc -no_timestamp $written
set limits {}
set text [open $written]
foreach line [split [read $text] \n] {
  if { [regexp {^set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line] } {
    if { ![regexp {\s([0-9.]+)\s} $line -> limit] || ![regexp {get_clocks \{([^\}]+)\}} $line -> names] } {
      utl::error FLW 9090 "Unparsed clock slew limit: $line"
    }
    foreach name $names {
      if { ![dict exists $limits $name] || $limit < [dict get $limits $name] } {
        dict set limits $name $limit
      }
    }
  }
}
close $text

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each tree is followed from its port through buffers and clock gates, down
# to the registers and SRAMs whose clock pins end it.
set block [ord::get_db_block]
set rows [open $rows_file w]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set port [$block findBTerm $name]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    utl::error FLW 9091 "Clock $name has no port of its name."
  }
  set nets [list [$port getNet]]
  set seen [dict create [[$port getNet] getName] 1]
  set latencies {}
  set sink_slew 0.0
  set sink_pin ""
  set tree_slew 0.0
  set tree_pin ""
  set untimed {}
  set over {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set label [pin_name $iterm]
      set pin [get_pins $label]
      set slew [get_property $pin slew_max]
      if { $slew > $tree_slew } {
        set tree_slew $slew
        set tree_pin $label
      }
      if { [dict exists $limits $name] && $slew > [dict get $limits $name] } {
        lappend over [list $slew $label]
      }
      set onward {}
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if { [$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK" } {
          lappend onward $next
        }
      }
      if { [llength $onward] } {
        foreach next $onward {
          if { ![dict exists $seen [$next getName]] } {
            dict set seen [$next getName] 1
            lappend nets $next
          }
        }
        continue
      }
      if { ![get_property $pin is_register_clock] } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        lappend untimed $label
        continue
      }
      lappend latencies $arrival
      if { $slew > $sink_slew } {
        set sink_slew $slew
        set sink_pin $label
      }
    }
  }

  set count [llength $latencies]
  if { $count == 0 } {
    puts $rows "FAIL $corner $name reaches no register"
    continue
  }
  set least [tcl::mathfunc::min {*}$latencies]
  set most [tcl::mathfunc::max {*}$latencies]
  set mean [expr { [tcl::mathop::+ {*}$latencies] / $count }]
  set limit [expr { [dict exists $limits $name] ? [format %.1f [dict get $limits $name]] : "none" }]
  puts $rows [format "ROW %-5s %-9s %6d %7.1f %7.1f %7.1f %6.1f %9.1f %7s  %s" $corner $name $count \
    $least $mean $most [expr { $most - $least }] $sink_slew $limit $sink_pin]
  puts $rows [format "TREE %s %s %.1f %s" $corner $name $tree_slew $tree_pin]
  foreach label $untimed {
    puts $rows "FAIL $corner $name: no clock arrival at $label"
  }
  if { [llength $over] } {
    lassign [lindex [lsort -real -decreasing -index 0 $over] 0] worst label
    puts $rows [format "FAIL %s %s: %d clock-network pins over the SDC's clock-path slew limit of %.1f ps,\
      worst %.1f ps at %s" $corner $name [llength $over] [dict get $limits $name] $worst $label]
  }
}
puts $rows "DONE $corner"
close $rows
