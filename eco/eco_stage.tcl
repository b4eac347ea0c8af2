proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 9100 "$name is not set."
  }
  return $::env($name)
}

proc to_um { value } {
  return [expr { $value / 1000.0 }]
}

# The database keeps brackets in names escaped, as the netlist reader wrote
# them, so new names are made the same way, or the DEF and the parasitics of
# the final layout would name them differently.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]
}
proc find_net { name } {
  set net [$::block findNet [db_name $name]]
  if { $net eq "NULL" } {
    set net [$::block findNet $name]
  }
  return $net
}
proc find_inst { name } {
  set inst [$::block findInst [db_name $name]]
  if { $inst eq "NULL" } {
    set inst [$::block findInst $name]
  }
  return $inst
}
set figures_file $::env(REPORTS_DIR)/eco_figures.txt
set figures [open $figures_file w]
proc figure { name value } {
  puts $::figures [format "%-32s %s" $name $value]
  flush $::figures
  utl::info FLW 9101 "$name $value"
}

# libraries, the released database and its constraints
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db [setting ECO_START_ODB]
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc [setting CQE_SDC_FILE]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [setting ECO_START_SPEF]
}
figure setup_before_ps [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]]
figure hold_before_ps [format %.1f [expr { [sta::worst_slack_cmd min] * 1e12 }]]

# the edit that the netlist comparison wrote
source [setting ECO_EDIT_TCL]

# Released nets that the edit loads, with their setup slack before it. Where
# that slack is short, or the edit adds several loads, the new loads hang
# behind a buffer of their own, so that no released path slows and no
# released driver, which the repair may not size, drives a slow edge.
set new_net_names {}
foreach name $eco_new_nets {
  dict set new_net_names $name 1
}
set loaded {}
foreach cell $eco_new_cells {
  foreach {pin net_name} [lindex $cell 2] {
    if { $pin ni {QN Y CON SN} && ![dict exists $new_net_names $net_name] } {
      dict lappend loaded $net_name [list [lindex $cell 0] $pin]
    }
  }
}
foreach item $eco_reconnect {
  lassign $item inst_name pin net_name
  if { ![dict exists $new_net_names $net_name] && ![string match "*.g_entry*" $inst_name] } {
    dict lappend loaded $net_name [list $inst_name $pin]
  }
}
set isolate_below [setting ECO_ISOLATE_SLACK_PS]
set isolated {}
foreach net_name [dict keys $loaded] {
  set net [find_net $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 9115 "The edit loads net $net_name, which the database lacks."
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  if { [llength $pin] != 1 } {
    utl::error FLW 9116 "No timing pin for the driver of $net_name."
  }
  set slack [get_property $pin slack_max]
  if { $slack < $isolate_below || [llength [dict get $loaded $net_name]] >= [setting ECO_ISOLATE_LOADS] } {
    dict set isolated $net_name $slack
  }
}

# Metal fill is drawn again at the end, so the router sees only real metal.
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
figure metal_fill_removed $fills

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# nets and cells of the edit
set touched {}
proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] $net
  }
}
proc net_of { name } {
  set net [find_net $name]
  if { $net eq "NULL" } {
    utl::error FLW 9102 "The edit names net $name, which the database lacks."
  }
  return $net
}

foreach name $eco_new_nets {
  if { [find_net $name] ne "NULL" } {
    utl::error FLW 9103 "New net $name exists already."
  }
  touch [odb::dbNet_create $block [db_name $name]]
}

set new_insts {}
foreach cell $eco_new_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 9104 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 9105 "Cannot create $name."
  }
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 9106 "$master_name has no pin $pin."
    }
    set net [net_of $net_name]
    $iterm connect $net
    touch $net
  }
}

foreach item $eco_reconnect {
  lassign $item inst_name pin net_name
  set inst [find_inst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 9107 "The edit names instance $inst_name, which the database lacks."
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_of $net_name]
  $iterm connect $net
  touch $net
}

set removed_cells 0
foreach inst_name $eco_removed {
  set inst [find_inst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 9108 "The edit removes $inst_name, which the database lacks."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      touch $net
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  incr removed_cells
}

# nets that the edit left without any pin
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
figure logic_cells_removed $removed_cells

set buffer_master [$db findMaster [setting ECO_ISOLATE_BUFFER]]
set index 0
set isolate_drivers {}
foreach net_name [lsort [dict keys $isolated]] {
  set net [find_net $net_name]
  incr index
  set name "[setting ECO_PREFIX]_isolate_$index"
  set inst [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_y]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  dict set isolate_drivers $name [[$net getFirstOutput] getInst]
  foreach load [dict get $loaded $net_name] {
    lassign $load inst_name pin
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $output
  }
  lappend new_insts $inst
  touch $net
  touch $output
}
figure isolating_buffers $index

# Clock leaves of the status register. A leaf qualifies when its drivers lead
# back to core_clk through buffers and inverters alone, with no clock gate.
proc clock_source { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "undriven"
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if { ![regexp {^(BUF|CKINV|INV|HB)} $name] } {
      return "gate:[[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return "undriven"
    }
  }
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set status_pattern [setting ECO_STATUS_PATTERN]
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match $status_pattern [$inst getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" } {
    continue
  }
  set net [$clock getNet]
  if { $net ne "NULL" && [clock_source $net] eq "core_clk" } {
    dict set leaves [$net getName] $net
  }
}
if { [dict size $leaves] == 0 } {
  utl::error FLW 9109 "No ungated core_clk leaf clocks $status_pattern."
}
figure status_leaves [join [lsort [dict keys $leaves]] " "]

# target places: each new cell goes to the mean of the cells that its nets
# reach, new cells counting once they have a place
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set targets {}

# An isolating buffer goes beside the driver of the net that it taps. Placed
# among its loads, it left a long wire on a released driver, which the repair
# may not size, and a reset path of the edit failed setup after routing.
foreach name [dict keys $isolate_drivers] {
  dict set targets $name [inst_center [dict get $isolate_drivers $name]]
}
for { set round 0 } { $round < 6 } { incr round } {
  foreach inst $new_insts {
    if { [dict exists $isolate_drivers [$inst getName]] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if { $other_inst eq $inst } {
          continue
        }
        if { [dict exists $new_names $other_name] } {
          if { ![dict exists $targets $other_name] } {
            continue
          }
          lassign [dict get $targets $other_name] x y
        } else {
          lassign [inst_center $other_inst] x y
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set targets [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $new_insts {
  if { ![dict exists $targets [$inst getName]] } {
    utl::error FLW 9110 "New cell [$inst getName] reaches no placed cell."
  }
}

# new flops: the nearest status leaf with room, and the scan enable of a
# flop on that leaf
set leaf_room [setting ECO_LEAF_SINKS]
set leaf_use {}
foreach name [dict keys $leaves] {
  dict set leaf_use $name 0
}
proc leaf_center { net } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [inst_center [$iterm getInst]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}
set leaf_centers {}
foreach name [dict keys $leaves] {
  dict set leaf_centers $name [leaf_center [dict get $leaves $name]]
}

# the scan enable net of a leaf's flops with the fewest pins, since the
# floorplan check holds every scan enable net to 64 loads
proc leaf_enable { leaf skip } {
  set enable ""
  foreach iterm [$leaf getITerms] {
    set se [[$iterm getInst] findITerm SE]
    if { $se eq "NULL" || [$se getNet] eq "NULL" || [$iterm getInst] eq $skip } {
      continue
    }
    set net [$se getNet]
    if { $enable eq "" || [llength [$net getITerms]] < [llength [$enable getITerms]] } {
      set enable $net
    }
  }
  return $enable
}

set new_flops {}
foreach name $eco_new_flops {
  set inst [find_inst $name]
  set name [$inst getName]
  lappend new_flops $inst
  lassign [dict get $targets $name] x y
  set best ""
  foreach leaf [dict keys $leaves] {
    if { [dict get $leaf_use $leaf] >= $leaf_room } {
      continue
    }
    set enable [leaf_enable [dict get $leaves $leaf] $inst]
    if { $enable ne "" && [llength [$enable getITerms]] >= 64 } {
      continue
    }
    lassign [dict get $leaf_centers $leaf] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 9111 "The status leaves have no room for $name."
  }
  dict incr leaf_use $best
  set leaf [dict get $leaves $best]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  set enable [leaf_enable $leaf $inst]
  if { $enable eq "" } {
    utl::error FLW 9112 "No scan enable on leaf $best."
  }
  if { [llength [$enable getITerms]] >= 64 } {
    utl::error FLW 9117 "The scan enable nets of leaf $best have no room for $name."
  }
  [$inst findITerm SE] connect $enable
  touch $enable
}
foreach leaf [lsort [dict keys $leaf_use]] {
  figure "new_sinks $leaf" [dict get $leaf_use $leaf]
}

# The new flops form one run in a chain of 4 to 15, between two neighbours
# on ungated core_clk leaves, the pair nearest to the new flops' mean place.
set order_file [setting ECO_SCAN_ORDER]
set chains {}
set stream [open $order_file]
gets $stream
while { [gets $stream line] >= 0 } {
  lassign [split $line ,] chain position name
  dict lappend chains $chain [string map {\\ ""} $name]
}
close $stream

set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [dict get $targets [$inst getName]] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
set mean_x [expr { $sum_x / [llength $new_flops] }]
set mean_y [expr { $sum_y / [llength $new_flops] }]

proc core_flop { inst } {
  if { $inst eq "NULL" } {
    return 0
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
    return 0
  }
  return [expr { [clock_source [$clock getNet]] eq "core_clk" }]
}

set best ""
foreach chain [dict keys $chains] {
  if { $chain < 4 || $chain > 15 } {
    continue
  }
  set members [dict get $chains $chain]
  for { set i 0 } { $i + 1 < [llength $members] } { incr i } {
    set first [find_inst [lindex $members $i]]
    set second [find_inst [lindex $members [expr { $i + 1 }]]]
    if { $first eq "NULL" || $second eq "NULL" } {
      continue
    }
    lassign [inst_center $first] x1 y1
    lassign [inst_center $second] x2 y2
    set distance [expr { abs(($x1 + $x2) / 2 - $mean_x) + abs(($y1 + $y2) / 2 - $mean_y) }]
    if { $best ne "" && $distance >= $best_distance } {
      continue
    }
    if { ![core_flop $first] || ![core_flop $second] } {
      continue
    }
    set si_net [[$second findITerm SI] getNet]
    if { $si_net eq "NULL" || [$si_net getFirstOutput] eq "NULL"
         || [[$si_net getFirstOutput] getInst] ne $first } {
      continue
    }
    set best [list $chain $i $first $second]
    set best_distance $distance
  }
}
if { $best eq "" } {
  utl::error FLW 9113 "No pair of core_clk flops in chains 4 to 15 takes the new flops."
}
lassign $best chain index first second
figure chain $chain
figure chain_after [$first getName]
figure chain_before [$second getName]

# Run order: leaf by leaf, since a shift path between two leaves needs a hold
# buffer far more often than one inside a leaf, and inside a leaf the nearest
# remaining flop first, from the first neighbour on.
proc nearest_first { flops x y } {
  set order {}
  while { [llength $flops] > 0 } {
    set pick -1
    set pick_distance 0
    for { set i 0 } { $i < [llength $flops] } { incr i } {
      lassign [dict get $::targets [[lindex $flops $i] getName]] fx fy
      set distance [expr { abs($fx - $x) + abs($fy - $y) }]
      if { $pick < 0 || $distance < $pick_distance } {
        set pick $i
        set pick_distance $distance
      }
    }
    set inst [lindex $flops $pick]
    lappend order $inst
    set flops [lreplace $flops $pick $pick]
    lassign [dict get $::targets [$inst getName]] x y
  }
  return $order
}
set by_leaf {}
foreach inst $new_flops {
  dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
}
set run {}
lassign [inst_center $first] x y
set leaves_left [dict keys $by_leaf]
while { [llength $leaves_left] > 0 } {
  set pick -1
  for { set i 0 } { $i < [llength $leaves_left] } { incr i } {
    lassign [dict get $leaf_centers [lindex $leaves_left $i]] lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $pick < 0 || $distance < $pick_distance } {
      set pick $i
      set pick_distance $distance
    }
  }
  set leaf [lindex $leaves_left $pick]
  set leaves_left [lreplace $leaves_left $pick $pick]
  set part [nearest_first [dict get $by_leaf $leaf] $x $y]
  lappend run {*}$part
  lassign [dict get $targets [[lindex $part end] getName]] x y
}
set crossings 0
set previous [[[$first findITerm CLK] getNet] getName]
foreach inst [concat $run [list $second]] {
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if { $leaf ne $previous } {
    incr crossings
  }
  set previous $leaf
}
figure chain_leaf_crossings $crossings

set link [[$second findITerm SI] getNet]
[$second findITerm SI] disconnect
touch $link
foreach inst $run {
  [$inst findITerm SI] connect $link
  set link [[$inst findITerm QN] getNet]
  touch $link
}
[$second findITerm SI] connect $link

# the chain reports of the ECO's layout
set members [dict get $chains $chain]
set names {}
foreach inst $run {
  lappend names [string map {\\ ""} [$inst getName]]
}
dict set chains $chain [concat [lrange $members 0 $index] $names [lrange $members [expr { $index + 1 }] end]]
set stream [open $::env(REPORTS_DIR)/scan_order.csv w]
puts $stream "chain,position,instance"
foreach chain_id [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain_id] {
    puts $stream "$chain_id,$position,[string map {[ \\[ ] \\]} $name]"
    incr position
  }
}
close $stream
set in [open [setting ECO_SCAN_CHAINS]]
set out [open $::env(REPORTS_DIR)/scan_chains.csv w]
puts $out [gets $in]
while { [gets $in line] >= 0 } {
  set fields [split $line ,]
  if { [lindex $fields 0] == $chain } {
    lset fields 2 [llength [dict get $chains $chain]]
  }
  puts $out [join $fields ,]
}
close $in
close $out
figure chain_length [llength [dict get $chains $chain]]

global_connect

# Placement: fill and decap cells near each target are taken out, every
# released cell is held, the new cells are legalized into the free sites, and
# the fill that no new cell covers is put back under its own name.
proc is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x [expr { 110 * $site_width }]
set window_y [expr { 5 * $row_height }]
set bin_size [expr { 2 * $window_x }]
set bins {}
foreach target [dict values $targets] {
  lassign $target x y
  dict lappend bins "[expr { int($x / $bin_size) }],[expr { int($y / $bin_size) }]" $target
}
set taken {}
set fill_insts {}
foreach inst [$block getInsts] {
  if { [is_fill $inst] } {
    lappend fill_insts $inst
  }
}
foreach inst $fill_insts {
  set box [$inst getBBox]
  set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set bx [expr { int($cx / $bin_size) }]
  set by [expr { int($cy / $bin_size) }]
  set near {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr { $bx + $dx }],[expr { $by + $dy }]"
      if { [dict exists $bins $key] } {
        lappend near {*}[dict get $bins $key]
      }
    }
  }
  foreach target $near {
    lassign $target x y
    if { abs($cx - $x) <= $window_x && abs($cy - $y) <= $window_y } {
      dict set taken [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      break
    }
  }
}
foreach name [dict keys $taken] {
  odb::dbInst_destroy [$block findInst $name]
}

# places of the released cells, which no step may change
set start_places {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] && ![is_fill $inst] } {
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $new_names [$inst getName]] } {
    continue
  }
  set status [$inst getPlacementStatus]
  if { $status eq "PLACED" } {
    lappend held $inst
    $inst setPlacementStatus FIRM
  }
}
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { int($x - $width / 2) }] [expr { int($y - $row_height / 2) }]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set moves {}
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  lassign [inst_center $inst] px py
  lappend moves [expr { abs($px - $x) + abs($py - $y) }]
}
figure new_cells_placed [llength $new_insts]
figure largest_move_from_target_um [format %.2f [to_um [tcl::mathfunc::max {*}$moves]]]

# Repair of the new cells and the nets that the edit touched. Every other
# cell and net is held, wires are estimated from the placement and the
# released nets read their extracted parasitics again. No cell moves and the
# clock tree stays, so the repair may only size, swap thresholds and buffer.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [setting ECO_START_SPEF]
}

# The released parasitics of a touched net lack the pins that the edit put on
# it, so a new load far from the net's driver looked free. Each touched net
# takes the placement estimate instead.
foreach name [dict keys $touched] {
  est::estimate_parasitic_net $name
}
set before_repair {}
set held_cells {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
  if { ![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN_PS] -sequence "size,vt_swap,buffer,unbuffer,swap" \
  -skip_last_gasp -skip_gate_cloning -skip_placing_again -max_passes 100
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN_PS] -skip_cell_moves -skip_placing_again
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# cells that the repair added take the ECO's names
set repaired 0
foreach inst [$block getInsts] {
  if { ![dict exists $before_repair [$inst getName]] } {
    incr repaired
    set name "[setting ECO_PREFIX]_repair_$repaired"
    $inst rename $name
    dict set new_names $name 1
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        touch $net
      }
    }
  }
}
figure repair_cells_added $repaired
# The repair of slew and capacitance may shift a released cell beside a new
# buffer. Each goes back to its released place, and only new cells are
# legalized around it.
set put_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] } {
    continue
  }
  lassign [dict get $start_places $name] location master_name
  if { [$inst getLocation] ne $location } {
    $inst setLocation {*}$location
    incr put_back
  }
}
figure released_cells_put_back $put_back
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    lappend held $inst
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}
set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_places $name]
       && [dict get $start_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]] } {
    lappend moved "$name [dict get $start_places $name] -> [$inst getLocation] [[$inst getMaster] getName]"
  }
}
figure released_cells_moved_or_resized [llength $moved]
if { [llength $moved] > 0 } {
  utl::error FLW 9118 "[llength $moved] released cells moved or changed size, such as [lindex $moved 0]."
}

# every placed cell, by row and stretch of 5 um, for the fill to put back
set occupied {}
foreach inst [$block getInsts] {
  if { [is_fill $inst] || [[$inst getMaster] getType] eq "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  for { set bin [expr { [$box xMin] / 5000 }] } { $bin <= [$box xMax] / 5000 } { incr bin } {
    dict lappend occupied "[$box yMin],$bin" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set displaced {}
foreach name [lsort [dict keys $taken]] {
  lassign [dict get $taken $name] master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set box [list $x $y [expr { $x + [$master getWidth] }] [expr { $y + [$master getHeight] }]]
  set covered 0
  for { set bin [expr { $x / 5000 }] } { $bin <= ($x + [$master getWidth]) / 5000 && !$covered } { incr bin } {
    if { ![dict exists $occupied "$y,$bin"] } {
      continue
    }
    foreach other [dict get $occupied "$y,$bin"] {
      if { [overlaps $box $other] } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
figure fill_taken_out [dict size $taken]
figure fill_put_back $restored
figure fill_displaced [llength $displaced]
set stream [open $::env(REPORTS_DIR)/eco_displaced_fill.txt w]
puts $stream [join $displaced \n]
close $stream

set before_fill [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
figure fill_added [expr { [llength [$block getInsts]] - $before_fill }]
global_connect
check_placement -verbose

# incremental routing of every net whose pins changed
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
figure nets_touched [dict size $touched]
set stream [open $::env(REPORTS_DIR)/eco_touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
  DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

set markers 0
if { [file exists $::env(REPORTS_DIR)/eco_route_drc.rpt] } {
  set stream [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  foreach line [split [read $stream] \n] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr markers
    }
  }
  close $stream
}
figure router_violations $markers
if { $markers > 0 } {
  utl::error FLW 9114 "The router left $markers violations after the ECO."
}

# metal fill as the released flow draws it
density_fill -rules $::env(FILL_CONFIG)

write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $figures
