# One mode and corner a session in OpenROAD on the routed DEF, as the sign-off
# timing reads the layout, because the budgets' reference register can differ
# from one tool to another.
set corner $::env(CQE_VIEW_CORNER)
set mode $::env(CQE_MODE)
set work $::env(CQE_HANDOFF_WORK)
set stem $work/${mode}_$corner
file mkdir $work
file delete $stem.sdc $stem.arrivals $stem.slacks

# The constraints fall back to release 1.0's clocks without the grade, so a
# session of the fast level would pass silently with the wrong period.
if { ![info exists ::env(CQE_GRADE)] } {
  utl::error FLW 9082 "CQE_GRADE is not set, so the constraints can't tell the level."
}

source $::env(PLATFORM_TCL)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
read_spef -corner $corner $::env(CQE_SPEF)

# The port budgets resolve to a reference register of each clock here.
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
set_propagated_clock [all_clocks]
# Three digits, because the timer holds a period in single precision and four
# would write 952 ps as 952.0001, which moves every edge of a crossing without
# a common period.
write_sdc -no_timestamp -digits 3 $stem.sdc

# reference registers and their derated arrivals, late for -max and early for -min
set written [open $stem.sdc]
set text [read $written]
close $written
set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
set references {}
foreach {match clock pin} [regexp -all -inline -- $pattern $text] {
  dict set references $clock $pin 1
}
set arrivals [open $stem.arrivals w]
dict for {clock pins} $references {
  if { [dict size $pins] != 1 } {
    utl::error FLW 9080 "$clock has [dict size $pins] reference pins in $mode at $corner, the hand-off SDC expects one."
  }
  set name [lindex [dict keys $pins] 0]
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set mean [mean_clock_arrival $clock]
  puts $arrivals [list $clock $name $late $early $mean]
}
close $arrivals
utl::info FLW 9081 "Reference arrivals of $mode at $corner in $stem.arrivals."

# Worst setup and hold slack at every signal port, which the standalone SDC
# must give again in a fresh session of the same corner.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_property $source name]
  }
}
set block [ord::get_db_block]
set slacks [open $stem.slacks w]
foreach port [get_ports *] {
  set name [get_property $port name]
  set terminal [$block findBTerm $name]
  if { $name in $clock_ports || ($terminal ne "NULL" && [$terminal getSigType] in {POWER GROUND}) } {
    continue
  }
  set row [list $name]
  foreach delay {max min} {
    set slack [get_property $port slack_$delay]
    lappend row [expr { ![string is double -strict $slack] || abs($slack) > 1e20 ? "none" : [format %.4f $slack] }]
  }
  puts $slacks $row
}
close $slacks
utl::info FLW 9083 "Port slacks of $mode at $corner in $stem.slacks."
