source [file join [file dirname [info script]] scan_chains.tcl]

proc to_um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# nets of the tree that drive register clock pins, with their drivers' places
proc register_leaves { net } {
  set leaves {}
  set queue [list [list $net 0]]
  while { [llength $queue] > 0 } {
    set next {}
    foreach entry $queue {
      lassign $entry net inverted
      set registers 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" \
          && [$inst findITerm GCLK] eq "NULL" } {
          incr registers
        } elseif { [regexp {^(BUF|HB|CKINV|INV)} [$master getName] -> kind] } {
          set flip [expr { $kind in {CKINV INV} }]
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [list [$output getNet] [expr { $inverted ^ $flip }]]
            }
          }
        }
      }
      set driver [$net getFirstOutput]
      if { $registers > 0 && !$inverted && $driver ne "NULL" } {
        set box [[$driver getInst] getBBox]
        lappend leaves [list $net [$box xCenter] [$box yCenter]]
      }
    }
    set queue $next
  }
  return $leaves
}

# nearest point of a row, in database units
proc nearest_row_point { x y } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - 1) }]
    set row_y [$box yMin]
    set distance [expr { abs($row_x - $x) + abs($row_y - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set point [list $row_x $row_y]
    }
  }
  return $point
}

# clock arrival furthest from the mean
proc arrival_spread { pins mean } {
  set worst 0.0
  foreach pin $pins {
    set late [expr { [get_property $pin arrival_max_rise] - $mean }]
    if { abs($late) > abs($worst) } {
      set worst $late
    }
  }
  return $worst
}

# Each SRAM gets a buffer of its own, beside its clock pin or at the mouth of
# its channel, fed from the parent of the nearest register leaf, so that it
# stands at the registers' depth without loading their leaf. The largest tree
# buffer keeps the slew down on the 42 um up to a witness bank's clock pin.
set block [ord::get_db_block]
set sram_buffer [lindex $::env(CTS_BUF_LIST) end]
set index 0
set sram_feeds {}
foreach entry $::sram_clock_nets {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set leaves [register_leaves [$block findNet $net_name]]
  if { [llength $leaves] == 0 } {
    utl::error FLW 9051 "No register tree below $net_name for $inst_name."
  }
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr { abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set parent [$iterm getNet]
    }
  }
  set name "clkbuf_sram_$index"
  incr index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] $name]
  set sram_net [odb::dbNet_create $block "${name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  lassign [nearest_row_point [$pin_box xCenter] [$pin_box yCenter]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_feeds [list $buffer $clock_pin]
  utl::info FLW 9052 [format "%s clocked by %s from %s, %.1f um from its pin." $inst_name $name \
    [$parent getName] [to_um [expr { abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter]) }]]]
}
global_connect
detailed_placement

# Chains keep the flops that placement gave them, in the order of their clock
# leaves now: a link between two leaves needs hold buffers for their skew, one
# within a leaf does not. Buffers left on the old links are dropped. The mixed
# chain keeps its fab_clk flops ahead of the lockup latch and its core_clk
# flops after it.
proc leaf_groups { flops } {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set placed {}
    foreach flop $members {
      set box [$flop getBBox]
      lappend placed [list $flop [$box xCenter] [$box yCenter]]
      set sum_x [expr { $sum_x + [$box xCenter] }]
      set sum_y [expr { $sum_y + [$box yCenter] }]
    }
    set count [llength $members]
    lappend keyed [list [lsort -real -index 2 $placed] [expr { $sum_x / $count }] \
      [expr { $sum_y / $count }]]
  }
  return $keyed
}

proc north_order { groups } {
  set order {}
  foreach group [lsort -real -index 2 $groups] {
    foreach flop [lindex $group 0] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

proc south_order { groups } {
  set order {}
  foreach group [lsort -real -decreasing -index 2 $groups] {
    foreach flop [lsort -real -decreasing -index 2 [lindex $group 0]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

set chain_index 0
while { [$block findInst "scan_in_buffer_$chain_index"] ne "NULL" } {
  lassign [chain_flops $chain_index] flops repeaters lockups
  if { [llength $lockups] == 0 } {
    set by_x [lsort -real -index 1 [leaf_groups $flops]]
    set half [expr { [llength $by_x] / 2 }]
    set up [north_order [lrange $by_x 0 [expr { $half - 1 }]]]
    set down [south_order [lrange $by_x $half end]]
    set leaves [llength $by_x]
    set latch ""
  } else {
    lassign [lindex $lockups 0] latch ahead
    set launch [leaf_groups [lrange $flops 0 [expr { $ahead - 1 }]]]
    set capture [leaf_groups [lrange $flops $ahead end]]
    set up [north_order $launch]
    set down [south_order $capture]
    set leaves [expr { [llength $launch] + [llength $capture] }]
  }

  set out_buffer [$block findInst "scan_out_buffer_$chain_index"]
  set chain_net [[[$block findInst "scan_in_buffer_$chain_index"] findITerm Y] getNet]
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect
  foreach flop $up {
    [$flop findITerm SI] connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
  }
  if { $latch ne "" } {
    [$latch findITerm D] disconnect
    [$latch findITerm D] connect $chain_net
    set chain_net [[$latch findITerm Q] getNet]
  }
  foreach flop $down {
    [$flop findITerm SI] connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $chain_net
  set order [concat $up $down]
  set repeaters [lsort -unique $repeaters]
  set removed 1
  while { $removed } {
    set removed 0
    set kept {}
    foreach repeater $repeaters {
      set output [[$repeater findITerm Y] getNet]
      if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
        set removed 1
      } else {
        lappend kept $repeater
      }
    }
    set repeaters $kept
  }
  utl::info FLW 9053 "Scan chain $chain_index: [llength $order] flops over $leaves clock leaves."
  incr chain_index
}
write_chain_files

# The SDC is read again now that the tree exists, so that port budgets count
# from the clock's mean arrival at the registers.
set ::clock_tree_built 1
source $::env(CQE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock arrival
# While an SRAM's clock comes more than 10 ps after the registers' mean, its
# buffer is fed from one buffer further up the tree, because a late clock eats
# into the macro's 50 ps hold time. A witness bank's buffer drives 42 um of
# wire to its pin and ends up a stage or so higher.
for { set pass 0 } { $pass < 3 } { incr pass } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set mean [expr { $sum / $count }]
  set moved 0
  foreach feed $sram_feeds {
    lassign $feed buffer clock_pin
    set late [expr { [get_property [get_pins "[[$clock_pin getInst] getName]/clk"] arrival_max_rise] - $mean }]
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if { $late <= 10.0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    incr moved
    utl::info FLW 9055 [format "%s %+.1f ps after the mean, fed from %s now." [$buffer getName] $late [$upper getName]]
  }
  estimate_parasitics -placement
  if { $moved == 0 } {
    break
  }
}

# The scan enable tree has no timing in functional mode, so the repair would
# take its buffers out as idle and hang up to 148 scan enable pins on one
# net, 368 ps of slew at SS. Its buffers and nets, and the port buffers, are
# held through the repair.
set scan_enable_held {}
set scan_enable_nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while { [llength $scan_enable_nets] > 0 } {
  set net [lindex $scan_enable_nets 0]
  set scan_enable_nets [lrange $scan_enable_nets 1 end]
  if { [$net isDoNotTouch] } {
    continue
  }
  $net setDoNotTouch 1
  lappend scan_enable_held $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      lappend scan_enable_held $inst
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend scan_enable_nets $output
      }
    }
  }
}
utl::info FLW 9056 "Scan enable tree held through the repair: [llength $scan_enable_held] buffers and nets."

# port buffers, which the repair may take out as idle as well
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend scan_enable_held $inst
    }
  }
}

repair_timing_helper
foreach object $scan_enable_held {
  $object setDoNotTouch 0
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock report: skew, clock-pin slew, and the arrivals at SRAMs and port
# registers against each clock's mean arrival at its registers
set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]
set inputs [get_ports -quiet {in_* out_credit}]
set outputs [get_ports -quiet {out_* in_credit}]
set port_clock_pins {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
  [get_fanin -to $outputs -startpoints_only -flat]] {
  if { [get_property $pin direction] eq "input" } {
    set pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  }
  if { [llength $pin] == 1 && [get_property $pin is_clock] } {
    lappend port_clock_pins $pin
  }
}
set slowest_slew 0.0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
    set slowest_slew [expr { max($slowest_slew, [get_property $pin slew_max]) }]
  }
  set mean [expr { $sum / $count }]
  set ports {}
  foreach pin $port_clock_pins {
    if { [get_name [get_property $pin clocks]] eq $name } {
      lappend ports $pin
    }
  }
  puts $report [format "%s: %d registers, mean arrival %.1f ps at the slow corner" $name $count $mean]
  puts $report [format "  port registers: %d, furthest from the mean %+.1f ps" [llength $ports] \
    [arrival_spread $ports $mean]]
  foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $inst -filter "name == clk"]
    if { [get_name [get_property $pin clocks]] eq $name } {
      puts $report [format "  %s clock %+.1f ps from the mean, slew %.1f ps" [get_full_name $inst] \
        [expr { [get_property $pin arrival_max_rise] - $mean }] [get_property $pin slew_max]]
      set slowest_slew [expr { max($slowest_slew, [get_property $pin slew_max]) }]
    }
  }
}
puts $report [format "largest clock-pin slew at the slow corner %.1f ps" $slowest_slew]
close $report

report_clock_skew -corner slow >> $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_skew -hold -corner fast >> $::env(REPORTS_DIR)/4_cts_clock.rpt
report_wns >> $::env(REPORTS_DIR)/4_cts_clock.rpt
report_tns >> $::env(REPORTS_DIR)/4_cts_clock.rpt
report_wns -min >> $::env(REPORTS_DIR)/4_cts_clock.rpt
report_tns -min >> $::env(REPORTS_DIR)/4_cts_clock.rpt
