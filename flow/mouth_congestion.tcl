if { ![info exists ::env(CQE_GRT_DB)] } {
  utl::error FLW 9130 "Set CQE_GRT_DB to a globally routed database (5_1_grt.odb)."
}
read_db $::env(CQE_GRT_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  utl::error FLW 9131 "$::env(CQE_GRT_DB) holds no global-route grid."
}
set dbu [$block getDbUnitsPerMicron]
set grid_xs [$grid getGridX]
set grid_ys [$grid getGridY]
set die [$block getDieArea]

# gcells that lie wholly within low to high
proc gcell_range { edges low high die_high } {
  set first -1
  set last -1
  for { set index 0 } { $index < [llength $edges] } { incr index } {
    set left [lindex $edges $index]
    set right [expr { $index + 1 < [llength $edges] ? [lindex $edges [expr { $index + 1 }]] : $die_high }]
    if { $left >= $low && $right <= $high } {
      if { $first < 0 } {
        set first $index
      }
      set last $index
    }
  }
  return [list $first $last]
}

# witness banks west to east, and the channels of the facing pairs
set bank_master fakeram7_256x32
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $bank_master } {
    set box [$inst getBBox]
    regexp {[0-9]+} [$inst getName] number
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $number]
  }
}
set banks [lsort -integer -index 0 $banks]
if { [llength $banks] == 0 } {
  utl::error FLW 9132 "No $bank_master is placed in $::env(CQE_GRT_DB)."
}
set witness_bottom [lindex [lsort -integer -index 1 $banks] 0 1]
set channels {}
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  if { [lindex $right 0] > [lindex $left 2] } {
    lappend channels [list $left $right]
  }
}
if { [llength $channels] == 0 } {
  utl::error FLW 9133 "No channel between the witness banks."
}

# mouth windows and the M6 over each bank
set reach [expr { round(10.0 * $dbu) }]
set bank_layer [$tech findLayer M6]
set windows {}
set strips {}
foreach channel $channels {
  lassign $channel left right
  set x0 [expr { [$grid getXIdx [lindex $left 2]] - 1 }]
  set x1 [expr { [$grid getXIdx [expr { [lindex $right 0] - 1 }]] + 1 }]
  set y0 [$grid getYIdx [expr { $witness_bottom - $reach }]]
  set y1 [$grid getYIdx [expr { $witness_bottom + $reach - 1 }]]
  set label "[lindex $left 4]|[lindex $right 4]"
  lappend windows [list $label $x0 $y0 $x1 $y1]
  foreach bank [list $left $right] {
    lassign [gcell_range $grid_xs [lindex $bank 0] [lindex $bank 2] [$die xMax]] bank_x0 bank_x1
    lassign [gcell_range $grid_ys [lindex $bank 1] [lindex $bank 3] [$die yMax]] bank_y0 bank_y1
    if { $bank_x0 < 0 || $bank_y0 < 0 } {
      utl::error FLW 9134 "No gcell lies wholly over bank [lindex $bank 4]."
    }
    lappend strips [list [lindex $bank 4] $label $bank_x0 $bank_y0 $bank_x1 $bank_y1]
  }
}

set layers {}
for { set level [$block getMinRoutingLayer] } { $level <= [$block getMaxRoutingLayer] } { incr level } {
  lappend layers [$tech findRoutingLayer $level]
}
foreach window $windows {
  lassign $window label x0 y0 x1 y1
  foreach layer $layers {
    for { set x $x0 } { $x <= $x1 } { incr x } {
      for { set y $y0 } { $y <= $y1 } { incr y } {
        set wanted([$layer getName],$x,$y) 1
      }
    }
  }
}
foreach strip $strips {
  lassign $strip number label x0 y0 x1 y1
  for { set x $x0 } { $x <= $x1 } { incr x } {
    for { set y $y0 } { $y <= $y1 } { incr y } {
      set wanted([$bank_layer getName],$x,$y) 1
    }
  }
}

# A wire of the clock tree's rule also takes the track on either side of it,
# three in all, as the router counts it in the usage that it stores.
proc wire_tracks { net layer } {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" } {
    return 1
  }
  set layer_rule [$rule getLayerRule $layer]
  if { $layer_rule eq "NULL" } {
    return 1
  }
  set extra [expr { ([$layer_rule getWidth] - [$layer getWidth]) / 2.0 \
    + [$layer_rule getSpacing] - [$layer getSpacing] }]
  return [expr { 1 + 2 * int(ceil(max(0.0, $extra) / [$layer getPitch])) }]
}

# demand of the stored guides, once a net on each gcell edge
# The grid keeps an edge's usage at the gcell west or south of it, so a wire
# guide counts at each of its gcells but the last.
set guides 0
foreach net [$block getNets] {
  array unset crossed
  foreach guide [$net getGuides] {
    incr guides
    set layer [$guide getLayer]
    if { [$guide getViaLayer] ne $layer } {
      continue
    }
    set box [$guide getBox]
    set x0 [$grid getXIdx [expr { [$box xMin] + 1 }]]
    set x1 [$grid getXIdx [expr { [$box xMax] - 1 }]]
    set y0 [$grid getYIdx [expr { [$box yMin] + 1 }]]
    set y1 [$grid getYIdx [expr { [$box yMax] - 1 }]]
    set name [$layer getName]
    if { [$layer getDirection] eq "HORIZONTAL" } {
      set x1 [expr { $x1 - 1 }]
    } else {
      set y1 [expr { $y1 - 1 }]
    }
    for { set x $x0 } { $x <= $x1 } { incr x } {
      for { set y $y0 } { $y <= $y1 } { incr y } {
        if { [info exists wanted($name,$x,$y)] } {
          set crossed($name,$x,$y) $layer
        }
      }
    }
  }
  foreach key [array names crossed] {
    set tracks [wire_tracks $net $crossed($key)]
    set demand($key) [expr { [info exists demand($key)] ? $demand($key) + $tracks : $tracks }]
  }
}
if { $guides == 0 } {
  utl::error FLW 9135 "$::env(CQE_GRT_DB) holds no routing guides."
}

# The stored usage also holds the tracks that blockages and the layer
# adjustment take, and the capacity is what remains of the tracks after them.
proc gcell_figures { layer x0 y0 x1 y1 } {
  global grid demand
  set capacity 0
  set used 0
  set worst 0.0
  set over 0
  set name [$layer getName]
  for { set x $x0 } { $x <= $x1 } { incr x } {
    for { set y $y0 } { $y <= $y1 } { incr y } {
      set wires [expr { [info exists demand($name,$x,$y)] ? $demand($name,$x,$y) : 0 }]
      set reserved [expr { round([$grid getUsage $layer $x $y]) - $wires }]
      if { $reserved < 0 } {
        utl::error FLW 9136 "$name gcell $x $y: the guides take $wires tracks, more than the stored usage."
      }
      set room [expr { round([$grid getCapacity $layer $x $y]) - $reserved }]
      incr capacity $room
      incr used $wires
      if { $room > 0 } {
        set worst [expr { max($worst, 100.0 * $wires / $room) }]
      }
      if { $wires > $room } {
        incr over
      }
    }
  }
  return [list $capacity $used $worst $over]
}

proc figure_fields { figures } {
  lassign $figures capacity used worst over
  set usage [expr { $capacity > 0 ? [format %.1f%% [expr { 100.0 * $used / $capacity }]] : "-" }]
  return [list $capacity $used $usage [format %.0f%% $worst] $over]
}

proc rst_table { header aligns rows } {
  set widths {}
  foreach field $header {
    lappend widths [string length $field]
  }
  foreach row $rows {
    set index 0
    foreach field $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $field]) }]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  set lines [list $rule [table_line $header $widths $aligns] $rule]
  foreach row $rows {
    lappend lines [table_line $row $widths $aligns]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc table_line { row widths aligns } {
  set cells {}
  foreach field $row width $widths align $aligns {
    lappend cells [format [expr { $align eq "<" ? "%-*s" : "%*s" }] $width $field]
  }
  return [string trimright [join $cells "  "]]
}

set all_capacity {}
set all_used {}
set all_worst {}
set all_over {}
foreach layer $layers {
  dict set all_worst $layer 0.0
}
set mouth_rows {}
foreach window $windows {
  lassign $window label x0 y0 x1 y1
  foreach layer $layers {
    set figures [gcell_figures $layer $x0 $y0 $x1 $y1]
    lappend mouth_rows [concat [list $label [$layer getName]] [figure_fields $figures]]
    lassign $figures capacity used worst over
    dict incr all_capacity $layer $capacity
    dict incr all_used $layer $used
    dict incr all_over $layer $over
    dict set all_worst $layer [expr { max($worst, [dict get $all_worst $layer]) }]
  }
}
foreach layer $layers {
  set figures [list [dict get $all_capacity $layer] [dict get $all_used $layer] [dict get $all_worst $layer] \
    [dict get $all_over $layer]]
  lappend mouth_rows [concat [list all [$layer getName]] [figure_fields $figures]]
}
set bank_rows {}
foreach strip $strips {
  lassign $strip number label x0 y0 x1 y1
  lappend bank_rows [concat [list $number $label] [figure_fields [gcell_figures $bank_layer $x0 $y0 $x1 $y1]]]
}

set window_height [expr { [lindex $windows 0 4] - [lindex $windows 0 2] + 1 }]
set text "$::env(CQE_GRT_DB)\n\n"
append text [format "Channel mouths, %d gcells high from %.2f um, by layer:\n\n" $window_height \
  [expr { [lindex $grid_ys [lindex $windows 0 2]] / double($dbu) }]]
append text [rst_table {channel layer capacity demand usage worst over} {< < > > > > >} $mouth_rows]
append text "\n\n[$bank_layer getName] over the banks beside each channel:\n\n"
append text [rst_table {bank channel capacity demand usage worst over} {< < > > > > >} $bank_rows]
append text \n
puts $text
if { [info exists ::env(CQE_MOUTH_REPORT)] } {
  set report [open $::env(CQE_MOUTH_REPORT) w]
  puts -nonewline $report $text
  close $report
}
