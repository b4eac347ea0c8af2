set utilization_target 66.0
set utilization_tolerance 2.0
set aspect_target 1.25
set aspect_tolerance 0.01
set channel_width 8.0
set chain_count 16
set chain_balance 0.9
set pin_layer M5
set top_signal_layer M7
set sync_stage {(^|\.)u_sync[^.]*\.stage\\?\[}

# Both grades keep release 1.0's outline, pins and pin order, so that either
# drops into the same place at the chip top.
set reference_lef views/cqe/cqe.lef
if { [info exists ::env(FLOW_REFERENCE_LEF)] } {
  set reference_lef $::env(FLOW_REFERENCE_LEF)
}
set reference_pin_order views/cqe/pin_order.csv
if { [info exists ::env(FLOW_REFERENCE_PIN_ORDER)] } {
  set reference_pin_order $::env(FLOW_REFERENCE_PIN_ORDER)
}

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc pass { message } {
  puts "ok: $message"
}

# Misses that the pending list names are reported as listed and do not fail
# the check. A listed item that is met fails, so that its row is removed.
set listed {}
if { [info exists ::env(FLOW_PENDING)] && $::env(FLOW_PENDING) ne "" } {
  set pending [open $::env(FLOW_PENDING)]
  foreach line [split [read $pending] \n] {
    if { [regexp {^\s*([^\s#]+)} $line -> key] } {
      lappend listed $key
    }
  }
  close $pending
}
proc miss { key message } {
  global listed
  if { $key in $listed } {
    puts "LISTED: $message (pending row $key)"
  } else {
    fail $message
  }
}
proc met { key message } {
  global listed
  if { $key in $listed } {
    fail "$message, but the pending list still names $key"
  } else {
    pass $message
  }
}

# flow settings, as the last assignment in the flow's configuration or in a
# file that it includes from its own folder
proc read_settings { path } {
  set lines {}
  set config [open $path]
  foreach line [split [read $config] \n] {
    if { [regexp {^\s*-?include\s+.*?([^/\s)]+\.mk)\s*$} $line -> included] } {
      lappend lines {*}[read_settings [file join [file dirname $path] $included]]
    } else {
      lappend lines $line
    }
  }
  close $config
  return $lines
}
set setting_lines [read_settings $::env(FLOW_CONFIG)]
proc setting { name } {
  set value ""
  foreach line $::setting_lines {
    if { [regexp "^\\s*(?:override\\s+)?(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found] } {
      set value $found
    }
  }
  return $value
}

# A level in its own outline has its own utilization band and abstract, and
# its pins keep the released order and layers at places of their own.
if { [setting CQE_UTILIZATION_TARGET] ne "" } {
  set utilization_target [setting CQE_UTILIZATION_TARGET]
}
if { [setting CQE_REFERENCE_LEF] ne "" } {
  set reference_lef [setting CQE_REFERENCE_LEF]
}
set pin_places [expr { [setting CQE_PIN_PLACES] eq "abstract" ? "abstract" : "order" }]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro [setting CQE_MACROS] {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr { $die_width / $die_height }]
if { abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target } {
  fail [format "outline %.3f x %.3f um is %.4f : 1, not %.2f : 1 within 1%%" $die_width $die_height \
    $aspect $aspect_target]
} else {
  pass [format "outline %.3f x %.3f um, %.4f : 1" $die_width $die_height $aspect]
}
set die_setting [format "0 0 %.3f %.3f" $die_width $die_height]
if { [lmap value [setting DIE_AREA] { format %.3f $value }] ne [lmap value $die_setting { format %.3f $value }] } {
  fail "DIE_AREA [setting DIE_AREA] is not the layout's $die_setting"
}

# utilization of the core by cells, taps and macros
lassign [setting CORE_AREA] core_x0 core_y0 core_x1 core_y1
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
# The target is one of the placed layout. An ECO level has only its final
# layout, so the cells that the released flow added after placement (the
# clock tree and the repair's buffers, the released final layout's cell area
# less its placed one) are taken off again.
set after_placement 0.0
if { [info exists ::env(FLOW_CELLS_AFTER_PLACEMENT)] && $::env(FLOW_CELLS_AFTER_PLACEMENT) ne "" } {
  set after_placement $::env(FLOW_CELLS_AFTER_PLACEMENT)
}
set utilization [expr { 100.0 * ($cell_area - $after_placement + $macro_area) / $core_area }]
set report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if { $after_placement != 0.0 } {
  set report [format "%s, with the released layout's %.0f um2 of cells added after placement taken off" $report $after_placement]
}
if { abs($utilization - $utilization_target) > $utilization_tolerance } {
  fail "$report, target $utilization_target% within $utilization_tolerance points"
} else {
  pass $report
}

# macros inside the core, fixed and apart
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if { [um [$box xMin]] < $core_x0 - 1e-6 || [um [$box yMin]] < $core_y0 - 1e-6 \
    || [um [$box xMax]] > $core_x1 + 1e-6 || [um [$box yMax]] > $core_y1 + 1e-6 } {
    fail "[$inst getName] lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# facing pairs, MY then R0 around a channel, pairs back to back in one row
proc check_pair_row { master_name expected_count top_at_core } {
  global macros channel_width core_y1
  set row {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend row [list $inst [[$inst getBBox] xMin]]
    }
  }
  if { [llength $row] != $expected_count } {
    fail "$master_name: [llength $row] macros, planned $expected_count"
    return
  }
  set row [lsort -integer -index 1 $row]
  set y [[[lindex $row 0 0] getBBox] yMin]
  set previous ""
  set index 0
  foreach entry $row {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set expected [expr { $index % 2 == 0 ? "MY" : "R0" }]
    if { [$inst getOrient] ne $expected } {
      fail "[$inst getName] is [$inst getOrient], planned $expected"
    }
    if { [$box yMin] != $y } {
      fail "[$inst getName] is out of its row"
    }
    if { $previous ne "" } {
      set gap [um [expr { [$box xMin] - [$previous xMax] }]]
      set planned [expr { $index % 2 == 1 ? $channel_width : 0.0 }]
      if { abs($gap - $planned) > 0.01 } {
        fail [format "%s is %.3f um from its west neighbour, planned %.1f" [$inst getName] $gap $planned]
      }
    }
    set previous $box
    incr index
  }
  if { $top_at_core && abs([um [[[lindex $row 0 0] getBBox] yMax]] - $core_y1) > 0.01 } {
    fail "$master_name row does not reach the north edge of the core"
  }
  pass "$master_name: $expected_count macros in facing pairs, MY and R0 around $channel_width um channels"
}
set streamers [expr { [llength [lsearch -all -inline [lmap inst $macros { [$inst getMaster] getName }] \
  fakeram_256x64]] }]
check_pair_row fakeram7_256x32 16 1
check_pair_row fakeram_256x64 $streamers 0
foreach inst $macros {
  if { [[$inst getMaster] getName] eq "fakeram7_128x64" } {
    if { [$inst getOrient] ne "R0" } {
      fail "[$inst getName] is [$inst getOrient], planned R0"
    } elseif { abs([um [[$inst getBBox] xMax]] - $core_x1) > 0.01 } {
      fail "[$inst getName] is not at the east edge of the core"
    } else {
      pass "[$inst getName] R0 at the east edge"
    }
  }
}

# no cell or row in a macro's halo
set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
if { $halo_x <= 0 || $halo_y <= 0 } {
  fail "macro halos are not set"
}
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }] [$inst getName]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach zone $keep_outs {
    lassign $zone x0 y0 x1 y1 name
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      if { $intruders < 5 } {
        fail "[$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach zone $keep_outs {
    lassign $zone x0 y0 x1 y1 name
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      fail "row [$row getName] reaches into the keep-out of $name"
    }
  }
}
if { $intruders == 0 } {
  pass [format "no cell within the macro halos (%.2f um by %.2f um)" [um $halo_x] [um $halo_y]]
} else {
  fail "$intruders cells in macro keep-outs"
}

# pin sides and order
set places [dict create]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    fail "$name has [llength $bpins] pins"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if { $layer ne $pin_layer } {
    fail "$name is on $layer, not $pin_layer"
  }
  if { [$box yMin] != [$die yMin] } {
    fail [format "%s is not on the south edge (at %.3f %.3f)" $name \
      [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  dict set places $name [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}
set centre [expr { $die_width / 2.0 }]
set groups [dict create inbound {} outbound {} clocks {} scan {}]
dict for {name x} $places {
  switch -glob -- $name {
    scan_* { dict lappend groups scan $x }
    in_* { dict lappend groups inbound $x }
    out_* { dict lappend groups outbound $x }
    default { dict lappend groups clocks $x }
  }
}
set inbound [dict get $groups inbound]
set outbound [dict get $groups outbound]
if { [tcl::mathfunc::max {*}$inbound] >= $centre } {
  fail "inbound link pins reach into the east half"
}
if { [tcl::mathfunc::min {*}$outbound] <= $centre } {
  fail "outbound link pins reach into the west half"
}
foreach x [dict get $groups clocks] {
  if { $x <= [tcl::mathfunc::max {*}$inbound] || $x >= [tcl::mathfunc::min {*}$outbound] } {
    fail [format "a clock or reset pin at %.3f um is not between the links" $x]
  }
}
foreach x [dict get $groups scan] {
  if { $x >= [tcl::mathfunc::min {*}$inbound] && $x <= [tcl::mathfunc::max {*}$outbound] } {
    fail [format "a scan pin at %.3f um is not at an end of the edge" $x]
  }
}
pass "[dict size $places] pins checked on the south edge"

# outline and pin shapes against the committed abstract
proc shape_text { shape } {
  lassign $shape layer x0 y0 x1 y1
  return [format "%s (%.3f %.3f) (%.3f %.3f)" $layer [um $x0] [um $y0] [um $x1] [um $y1]]
}
proc same_shape { a b } {
  if { [lindex $a 0] ne [lindex $b 0] } {
    return 0
  }
  foreach i {1 2 3 4} {
    if { abs([lindex $a $i] - [lindex $b $i]) > 1 } {
      return 0
    }
  }
  return 1
}

set abstract NULL
if { ![file readable $reference_lef] } {
  fail "no abstract at $reference_lef"
} elseif { [catch { read_lef $reference_lef } message] } {
  fail "$reference_lef can't be read: $message"
} else {
  set abstract [[ord::get_db] findMaster [$block getName]]
  if { $abstract eq "NULL" } {
    fail "$reference_lef has no macro [$block getName]"
  }
}
if { $abstract ne "NULL" } {
  lassign [$abstract getOrigin] origin_x origin_y
  set size [list $origin_x $origin_y [expr { $origin_x + [$abstract getWidth] }] \
    [expr { $origin_y + [$abstract getHeight] }]]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if { ![same_shape [concat die $outline] [concat die $size]] } {
    fail [format "die (%.3f %.3f) (%.3f %.3f) is not the abstract's SIZE %.3f BY %.3f at (%.3f %.3f)" \
      {*}[lmap value $outline { um $value }] [um [$abstract getWidth]] [um [$abstract getHeight]] \
      [um $origin_x] [um $origin_y]]
  } else {
    pass [format "die %.3f x %.3f um equals the abstract's SIZE" [um [$die dx]] [um [$die dy]]]
  }

  set abstract_pins [dict create]
  foreach mterm [$abstract getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set abstract_pins [$mterm getName] $shapes
  }
  set differing 0
  set layout_names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend layout_names $name
    if { ![dict exists $abstract_pins $name] } {
      fail "$name is not a pin of the abstract"
      incr differing
      continue
    }
    set remaining [dict get $abstract_pins $name]
    set extra {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set found -1
        for { set i 0 } { $i < [llength $remaining] } { incr i } {
          if { [same_shape $shape [lindex $remaining $i]] } {
            set found $i
            break
          }
        }
        if { $found < 0 } {
          lappend extra $shape
        } else {
          set remaining [lreplace $remaining $found $found]
        }
      }
    }
    if { [llength $extra] > 0 || [llength $remaining] > 0 } {
      set extra_text [join [lmap shape $extra { shape_text $shape }] {, }]
      set missing_text [join [lmap shape $remaining { shape_text $shape }] {, }]
      if { $differing < 5 } {
        if { [llength $remaining] == 0 } {
          fail "$name has $extra_text, which the abstract lacks"
        } elseif { [llength $extra] == 0 } {
          fail "$name lacks the abstract's $missing_text"
        } else {
          fail "$name has $extra_text where the abstract has $missing_text"
        }
      }
      incr differing
    }
  }
  foreach name [dict keys $abstract_pins] {
    if { $name ni $layout_names } {
      fail "the abstract's pin $name is not in the layout"
      incr differing
    }
  }
  if { $differing > 0 } {
    fail "$differing of [llength $layout_names] pins differ from the abstract $reference_lef"
  } else {
    pass "[llength $layout_names] pins match the abstract's layers and shapes within one database unit"
  }
}

# pin order of the committed view
set edge_rank {south 0 east 1 north 2 west 3}
set layout_order {}
foreach name [dict keys $places] {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$box yMin] == [$die yMin] } {
    lassign [list south $x] edge along
  } elseif { [$box xMax] == [$die xMax] } {
    lassign [list east $y] edge along
  } elseif { [$box yMax] == [$die yMax] } {
    lassign [list north [expr { -$x }]] edge along
  } else {
    lassign [list west [expr { -$y }]] edge along
  }
  lappend layout_order [list $name [dict get $edge_rank $edge] $along $edge \
    [[$box getTechLayer] getName] [um $x]]
}
set layout_order [lsort -integer -index 2 $layout_order]
set layout_order [lsort -integer -index 1 $layout_order]

set reference_order {}
if { ![file readable $reference_pin_order] } {
  fail "no pin order at $reference_pin_order"
} else {
  set order_file [open $reference_pin_order]
  foreach line [split [read $order_file] \n] {
    if { [regexp {^\s*(#|$)} $line] || [regexp {^order,port,} $line] } {
      continue
    }
    if { [regexp {^(\d+),([^,]+),([^,]+),(-?[0-9.]+),(\w+)$} [string trim $line] -> number port layer x edge] } {
      lappend reference_order [list $number $port $layer $x $edge]
    } else {
      fail "$reference_pin_order: unparsed line '$line'"
    }
  }
  close $order_file
  set reference_order [lsort -integer -index 0 $reference_order]
  set misplaced 0
  set count [expr { max([llength $reference_order], [llength $layout_order]) }]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $reference_order $i] number port layer x edge
    lassign [lindex $layout_order $i] name rank along layout_edge layout_layer layout_x
    if { $port ne $name } {
      if { $misplaced < 5 } {
        fail "pin [expr { $i + 1 }] along the edges is '$name' in the layout, '$port' in $reference_pin_order"
      }
      incr misplaced
    } elseif { $layer ne $layout_layer || $edge ne $layout_edge \
      || ($pin_places eq "order" && abs($x - $layout_x) > 1.0 / $dbu + 1e-9) } {
      if { $misplaced < 5 } {
        fail [format "%s is on %s at %.3f um on the %s edge, %s has %s at %.3f um on the %s edge" $name \
          $layout_layer $layout_x $layout_edge $reference_pin_order $layer $x $edge]
      }
      incr misplaced
    }
  }
  if { $misplaced > 0 } {
    fail "$misplaced of $count pins differ from the pin order $reference_pin_order"
  } else {
    if { $pin_places eq "order" } {
      pass "$count pins in the order, on the layers and at the places of $reference_pin_order"
    } else {
      pass "$count pins in the order and on the layers of $reference_pin_order, at the places of $reference_lef"
    }
  }
}

# routing layers
set top_routing [setting MAX_ROUTING_LAYER]
if { $top_routing ne $top_signal_layer } {
  fail "MAX_ROUTING_LAYER is $top_routing, not $top_signal_layer"
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_signals 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
      incr high_signals
      break
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
    fail "special net [$net getName] is not a supply"
  }
}
if { $high_signals > 0 } {
  fail "$high_signals signal nets are routed above $top_signal_layer"
} else {
  pass "signals routed on $top_signal_layer and below, MAX_ROUTING_LAYER $top_routing"
}

# scan chains
proc clock_port { net } {
  while { $net ne "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] \
      { expr { [$iterm isInputSignal] ? $iterm : "" } }] {}]
    if { $clock_pin ne "NULL" } {
      set net [$clock_pin getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# SI pins and scan outputs reached from a net through buffers, inverters and
# lockup latches, each with the latches passed on the way
proc scan_loads { net } {
  set found {}
  set queue [list [list $net {}]]
  while { [llength $queue] > 0 } {
    set next {}
    foreach entry $queue {
      lassign $entry net latches
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          lappend found [list port [$bterm getName] $latches]
        }
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend found [list flop $inst $latches]
        } elseif { [is_repeater $inst] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              lappend next [list [$output getNet] $latches]
            }
          }
        } elseif { [string match DLL* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D" } {
          lappend next [list [[$inst findITerm Q] getNet] [concat $latches [list $inst]]]
        }
      }
    }
    set queue $next
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
    if { [regexp $sync_stage [$inst getName]] } {
      fail "synchronizer stage [$inst getName] has a scan flop"
    }
  }
}
set lengths {}
set domains [dict create]
set chained 0
set lockup_latches 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" } {
    fail "no port scan_in\[$index\]"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set clocks {}
  set lockups {}
  while { [llength $loads] == 1 && [lindex $loads 0 0] eq "flop" } {
    set flop [lindex $loads 0 1]
    incr length
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    foreach latch [lindex $loads 0 2] {
      lappend lockups [list $latch [lindex $clocks end] $clock [clock_port [[$latch findITerm CLK] getNet]]]
    }
    if { [lindex $clocks end] ne $clock } {
      lappend clocks $clock
    }
    set loads [scan_loads [[$flop findITerm QN] getNet]]
    if { $length > $scan_flops } {
      break
    }
  }
  if { [llength $loads] != 1 || [lindex $loads 0 1] ne "scan_out\[$index\]" || [llength [lindex $loads 0 2]] > 0 } {
    fail "chain $index from scan_in\[$index\] does not end alone at scan_out\[$index\] after $length flops"
    continue
  }
  # one clock, or fab_clk flops, a lockup latch on fab_clk, and core_clk flops
  if { [llength $clocks] == 1 && [llength $lockups] == 0 } {
    set domain [lindex $clocks 0]
  } elseif { $clocks eq {fab_clk core_clk} && [llength $lockups] == 1 \
      && [lrange [lindex $lockups 0] 1 3] eq {fab_clk core_clk fab_clk} } {
    set domain "fab_clk>core_clk"
    incr lockup_latches
  } else {
    fail "chain $index passes clocks $clocks with lockup latches [lmap entry $lockups { list [[lindex $entry 0] getName] from [lindex $entry 1] to [lindex $entry 2] on [lindex $entry 3] }]"
    continue
  }
  lappend lengths $length
  dict lappend domains $domain $index
  incr chained $length
}
if { [llength $lengths] == $chain_count } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set summary {}
  dict for {clock members} $domains {
    lappend summary "$clock [llength $members]"
  }
  set report "$chain_count chains of $shortest to $longest flops, [join $summary {, }] chains"
  if { $chained != $scan_flops } {
    fail "$chained flops on chains, $scan_flops scan flops in the layout"
  } else {
    pass "$report, every scan flop on a chain"
  }
  if { $shortest < $chain_balance * $longest } {
    miss chain_balance [format "chains of %d to %d flops (%.3f), not within 10%%" $shortest $longest \
      [expr { double($shortest) / $longest }]]
  } else {
    met chain_balance "chains within 10%"
  }
  set planned [dict create fab_clk {0 1 2} fab_clk>core_clk {3} core_clk {4 5 6 7 8 9 10 11 12 13 14 15}]
  if { [lsort -stride 2 [dict get $domains]] ne [lsort -stride 2 $planned] } {
    fail "chains by clock are [dict get $domains], the constraints time them as $planned"
  } else {
    pass "chains 0 to 2 on fab_clk, 3 from fab_clk to core_clk through a lockup latch and 4 to 15 on core_clk, as the constraints time their ports"
  }
}

# every scan enable pin behind scan_en, through a buffer tree, at most 64
# loads a net. An ECO level has only its final layout, where the released
# flow's repair has already joined scan enable nets beyond 64 loads, so each
# of its nets is held to 64 or to the same net's loads in the released final
# layout, whichever is more, which lets the ECO add no load to a wide net.
set released_loads {}
if { [info exists ::env(FLOW_SCAN_EN_START)] && $::env(FLOW_SCAN_EN_START) ne "" } {
  set start [open $::env(FLOW_SCAN_EN_START)]
  foreach line [split [read $start] \n] {
    if { [llength $line] == 2 } {
      dict set released_loads [lindex $line 0] [lindex $line 1]
    }
  }
  close $start
  if { [dict size $released_loads] == 0 } {
    fail "no scan enable loads of the released final layout in $::env(FLOW_SCAN_EN_START)"
  }
}
set over {}
set reached 0
set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while { [llength $queue] > 0 } {
  set next {}
  foreach net $queue {
    set fanout 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]] } {
        incr reached
      } elseif { [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest [expr { max($widest, $fanout) }]
    set bound 64
    if { [dict exists $released_loads [$net getName]] } {
      set bound [expr { max(64, [dict get $released_loads [$net getName]]) }]
    }
    if { $fanout > $bound } {
      lappend over "[$net getName] ($fanout loads)"
    }
  }
  set queue $next
}
if { $reached != $scan_flops } {
  fail "scan_en reaches $reached of $scan_flops scan enable pins"
} elseif { [llength $over] > 0 } {
  fail "scan_en drives more than 64 pins from [llength $over] nets, such as [lindex $over 0]"
} elseif { [dict size $released_loads] > 0 } {
  pass "scan_en reaches all $reached scan enable pins, at most $widest loads a net, none over 64 or over its released load"
} else {
  pass "scan_en reaches all $reached scan enable pins, at most $widest loads a net"
}

# no SLVT cell
set slvt {}
foreach inst [$block getInsts] {
  if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
    lappend slvt [$inst getName]
  }
}
if { [llength $slvt] > 0 } {
  fail "[llength $slvt] SLVT cells, such as [lindex $slvt 0]"
} else {
  pass "no SLVT cell among [llength [$block getInsts]] instances"
}

# flow settings behind the targets
foreach {name pattern} {ASAP7_USE_VT {^(RVT|LVT)( (RVT|LVT))*$} DONT_USE_CELLS {DFFHQx4}} {
  if { ![regexp $pattern [setting $name]] } {
    fail "$name is '[setting $name]'"
  }
}

if { [llength $failures] > 0 } {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
