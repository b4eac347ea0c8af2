proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# macros of one master, by the numbers in their names (lane and buffer, bank)
proc macros_of { master_name } {
  set keyed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set key {}
    foreach number [regexp -all -inline {[0-9]+} [$inst getName]] {
      lappend key [format %06d $number]
    }
    lappend keyed [list [join $key .] $inst]
  }
  set sorted {}
  foreach entry [lsort -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc place_at { inst x y orientation } {
  set origin_x [to_dbu $x]
  set origin_y [to_dbu $y]
  $inst setOrient $orientation
  $inst setLocation $origin_x $origin_y
  $inst setPlacementStatus FIRM
}

proc block_region { x0 y0 x1 y1 } {
  odb::dbBlockage_create [ord::get_db_block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# Cell area of each band. Synthesis keeps the unit's name on registers alone,
# so other cells take the band of the first register, macro or port that they
# feed.
proc band_areas { south_patterns } {
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if { [$master getType] eq "BLOCK" } {
      set band [expr { [$master getName] eq "fakeram7_128x64" ? "south" : "lane" }]
    } elseif { [$master isSequential] } {
      set band lane
      foreach pattern $south_patterns {
        if { [string match $pattern $name] } {
          set band south
        }
      }
    } else {
      continue
    }
    set ::band_of($name) $band
    lappend queue $inst
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] eq "OUTPUT" && $net ne "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" && ![info exists ::band_of([[$driver getInst] getName])] } {
        set ::band_of([[$driver getInst] getName]) south
        lappend queue [$driver getInst]
      }
    }
  }
  while { [llength $queue] > 0 } {
    set next {}
    foreach inst $queue {
      set band $::band_of([$inst getName])
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" } {
          continue
        }
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if { ![info exists ::band_of($source_name)] } {
          set ::band_of($source_name) $band
          lappend next $source
        }
      }
    }
    set queue $next
  }
  set areas [dict create south 0.0 lane 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" } {
      continue
    }
    set name [$inst getName]
    set band [expr { [info exists ::band_of($name)] ? $::band_of($name) : "lane" }]
    dict set areas $band [expr { [dict get $areas $band] \
      + [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  }
  return $areas
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set core_width [expr { $core_x1 - $core_x0 }]
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Macro rows stand on the 0.048 um grid of the M4 tracks that their pins use.
# The witness row meets the core's top edge, which the outline keeps on that
# grid, and the streamer row stands on the 2.16 um grid where rows meet it too.
set grid_y 2.16
set grid_x 0.054
set channel 8.0

# witness row at the north edge, facing pairs around channels open to the south
set banks [macros_of fakeram7_256x32]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [to_um [$bank_master getWidth]]
set bank_height [to_um [$bank_master getHeight]]
set pair_width [expr { 2 * $bank_width + $channel }]
set row_width [expr { [llength $banks] / 2 * $pair_width }]
set x [expr { $core_x0 + round(($core_width - $row_width) / 2 / $grid_x) * $grid_x }]
set witness_y [expr { $core_y1 - $bank_height }]
foreach {left right} $banks {
  place_at $left $x $witness_y MY
  place_at $right [expr { $x + $bank_width + $channel }] $witness_y R0
  set x [expr { $x + $pair_width }]
}
block_region $core_x0 [expr { $witness_y - $halo_y }] $core_x1 $core_y1

# The south band takes the fabric port, the decoder and the combine unit with
# its table, the lane band the rest of the logic, and their heights follow
# their cell areas.
set streamers [macros_of fakeram_256x64]
set streamer_master [[lindex $streamers 0] getMaster]
set streamer_width [to_um [$streamer_master getWidth]]
set streamer_height [to_um [$streamer_master getHeight]]
set table [lindex [macros_of fakeram7_128x64] 0]
set table_width [to_um [[$table getMaster] getWidth]]
set table_height [to_um [[$table getMaster] getHeight]]

set areas [band_areas {*fabric_port* *decoder* *combine* *reset*}]
set south_area [expr { [dict get $areas south] + $table_width * $table_height }]
set lane_area [dict get $areas lane]
set band_total [expr { $witness_y - $core_y0 - $streamer_height - 3 * $halo_y }]
set south_height [expr { $band_total * $south_area / ($south_area + $lane_area) }]

# With CQE_BAND_SPLIT = rows, each side counts every row that it can use: the
# south band less the table with its halo, the lane band with the streamer
# row's ends, so that both sides stand at the same density before the grid
# step.
if { [info exists ::env(CQE_BAND_SPLIT)] && $::env(CQE_BAND_SPLIT) eq "rows" } {
  set halo_x $::env(MACRO_ROWS_HALO_X)
  set streamer_row_width [expr { [llength $streamers] / 2 * (2 * $streamer_width + $channel) }]
  set ends_area [expr { max(0.0, $core_width - $streamer_row_width - 2 * $halo_x) * $streamer_height }]
  set table_block [expr { ($table_width + $halo_x) * ($table_height + $halo_y) }]
  set south_cells [dict get $areas south]
  set south_height [expr { ($south_cells * ($band_total * $core_width + $ends_area) + $lane_area * $table_block) \
    / ($core_width * ($south_cells + $lane_area)) }]
}
set south_height [expr { max($south_height, $table_height + 2 * $halo_y) }]
set streamer_y [expr { $core_y0 + round(($south_height + $halo_y) / $grid_y) * $grid_y }]

if { [info exists ::env(CQE_BAND_SPLIT)] && $::env(CQE_BAND_SPLIT) eq "rows" } {
  set south_rows [expr { $streamer_y - $halo_y - $core_y0 }]
  set lane_room [expr { ($band_total - $south_rows) * $core_width + $ends_area }]
  utl::info FLW 9022 [format "Band split by rows: south %.2f um of rows at %.1f%%, lane side %.0f um2 at %.1f%%." \
    $south_rows [expr { 100.0 * $south_cells / ($south_rows * $core_width - $table_block) }] \
    $lane_room [expr { 100.0 * $lane_area / $lane_room }]]
}
utl::info FLW 9020 [format "Bands: south %.1f um2 under %.2f um, lane %.1f um2." \
  $south_area [expr { $streamer_y - $core_y0 }] $lane_area]

# streamer row, each lane's pair facing its own channel, pairs back to back
set pair_width [expr { 2 * $streamer_width + $channel }]
set row_width [expr { [llength $streamers] / 2 * $pair_width }]
set x [expr { $core_x0 + round(($core_width - $row_width) / 2 / $grid_x) * $grid_x }]
foreach {left right} $streamers {
  place_at $left $x $streamer_y MY
  set channel_x [expr { $x + $streamer_width }]
  place_at $right [expr { $channel_x + $channel }] $streamer_y R0
  block_region $channel_x [expr { $streamer_y - $halo_y }] [expr { $channel_x + $channel }] \
    [expr { $streamer_y + $streamer_height }]
  set x [expr { $x + $pair_width }]
}

# table SRAM at the east edge below the streamer row, pins toward the combine unit
place_at $table [expr { $core_x1 - $table_width }] [expr { $streamer_y - $table_height }] R0

foreach inst [concat $banks $streamers [list $table]] {
  utl::info FLW 9021 [format "%s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] \
    [to_um [lindex [$inst getLocation] 0]] [to_um [lindex [$inst getLocation] 1]] [$inst getOrient]]
}
