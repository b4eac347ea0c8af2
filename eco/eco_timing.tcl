proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 9120 "$name is not set."
  }
  return $::env($name)
}

set report_file [setting ECO_TIMING_REPORT]
set out [open $report_file.new w]

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

proc ps { value } {
  return [format %.1f $value]
}

proc worst { kind corner } {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    utl::error FLW 9121 "No $kind path at the $corner corner."
  }
  return $worst
}

set mode [setting CQE_MODE]
read_db [setting ECO_ODB]
set ::clock_tree_built 1
read_sdc [setting CQE_SDC]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [setting ECO_SPEF]
}
foreach {check kind corner} {setup max slow setup max fast hold min slow hold min fast} {
  puts $out [format "worst %-5s %-5s %-5s %8s ps" $mode $check $corner [ps [worst $kind $corner]]]
}

foreach {check kind corner} {setup max slow hold min fast} {
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "path  %-5s %-5s %-5s %8s ps  %s -> %s" $mode $check $corner [ps [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# paths at the new cells, where the layout has them
if { [info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne "" } {
  source $::env(ECO_EDIT_TCL)
  set pins {}
  foreach cell $eco_new_cells {
    foreach pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $cell 0]]/*] {
      if { [get_property $pin direction] eq "output" } {
        lappend pins $pin
      }
    }
  }
  set flop_pins {}
  foreach name $eco_new_flops {
    lappend flop_pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
    lappend flop_pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} $name]/SI]
  }
  if { [llength $pins] < [llength $eco_new_cells] || [llength $flop_pins] != 2 * [llength $eco_new_flops] } {
    utl::error FLW 9122 "Found [llength $pins] outputs of [llength $eco_new_cells] new cells and [llength $flop_pins] inputs of [llength $eco_new_flops] new flops."
  }
  foreach {check kind corner} {setup max slow hold min fast} {
    set found [concat \
      [find_timing_paths -path_delay $kind -corner $corner -through $pins -group_path_count 4 -endpoint_path_count 1] \
      [find_timing_paths -path_delay $kind -corner $corner -to $flop_pins -group_path_count 4 -endpoint_path_count 1]]
    set rows {}
    foreach path $found {
      lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 -unique $rows] 0 3] {
      lassign $row slack from to
      puts $out [format "new   %-5s %-5s %-5s %8s ps  %s -> %s" $mode $check $corner [ps $slack] $from $to]
    }
  }
}
close $out
file rename -force $report_file.new $report_file
