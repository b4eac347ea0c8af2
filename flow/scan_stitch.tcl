source [file join [file dirname [info script]] scan_chains.tcl]

proc to_um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# tie cells and buffers left without a load
proc remove_unread { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return
    }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc add_buffer { name input_net output_net x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_place { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMax]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set ::scan_buffer BUFx2_ASAP7_75t_R

# scan flops by clock, at their places from global placement
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { $port eq "" } {
    utl::error FLW 9030 "No clock port found behind [$inst getName]."
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [to_um [$box xCenter]] [to_um [$box yCenter]]]
}

# Every chain takes an equal share of the flops. The fab_clk flops come
# first, west to east, so chains 0 to 2 hold fab_clk flops alone, chain 3
# takes the last of them and then core_clk flops, and chains 4 to 15 hold
# core_clk flops alone.
if { [lsort [dict keys $domains]] ne {core_clk fab_clk} } {
  utl::error FLW 9033 "Scan flops on clocks [dict keys $domains], expected fab_clk and core_clk."
}
set dealt {}
foreach port {fab_clk core_clk} {
  foreach flop [lsort -real -index 1 [dict get $domains $port]] {
    lappend dealt [concat $flop $port]
  }
}
set total [llength $dealt]

# A chain runs north through the west half of its flops and back south
# through the east half, so both its ends lie near the south edge. The mixed
# chain runs north through its fab_clk flops and south through its core_clk
# flops, so the lockup latch sits at its north end.
set chains [dict create]
set mixed {}
for { set c 0 } { $c < $chain_count } { incr c } {
  set column [lrange $dealt [expr { $c * $total / $chain_count }] \
    [expr { ($c + 1) * $total / $chain_count - 1 }]]
  set launch [lsearch -all -inline -index 3 $column fab_clk]
  set capture [lsearch -all -inline -index 3 $column core_clk]
  if { [llength $launch] > 0 && [llength $capture] > 0 } {
    lappend mixed $c
    set up [lsort -real -index 2 $launch]
    set down [lsort -real -decreasing -index 2 $capture]
  } else {
    set half [expr { [llength $column] / 2 }]
    set up [lsort -real -index 2 [lrange $column 0 [expr { $half - 1 }]]]
    set down [lsort -real -decreasing -index 2 [lrange $column $half end]]
  }
  set order {}
  foreach flop [concat $up $down] {
    lappend order [lindex $flop 0]
  }
  dict set chains $c $order
}

# The constraints time scan_in[0] to [3] on fab_clk, scan_out[0] to [2] on
# fab_clk and the other ports on core_clk, so the mixed chain must be chain 3.
if { $mixed ne {3} } {
  utl::error FLW 9035 "Chains $mixed hold flops of both clocks, the constraints expect chain 3 alone."
}
set ::lockup_latch DLLx1_ASAP7_75t_R
set fab_clock_net [[$block findBTerm fab_clk] getNet]

# chains 0 to 7 on the west ports, 8 to 15 on the east ports
for { set index 0 } { $index < $chain_count } { incr index } {
  set order [dict get $chains $index]

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  lassign [pin_place $in_port] x y
  set chain_net [odb::dbNet_create $block "scan_chain_${index}_head"]
  add_buffer "scan_in_buffer_$index" $in_net $chain_net $x [expr { $y + 2 * $dbu }]

  set previous ""
  foreach flop $order {
    # The lockup latch is open while fab_clk is low, so the core_clk flop
    # after it takes the bit that the fab_clk flop launched one edge before,
    # with half a period of margin against the skew between the two trees.
    if { $previous ne "" && [clock_port [[$flop findITerm CLK] getNet]] ne [clock_port [[$previous findITerm CLK] getNet]] } {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] "scan_lockup_$index"]
      [$latch findITerm D] connect $chain_net
      [$latch findITerm CLK] connect $fab_clock_net
      set chain_net [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$latch findITerm Q] connect $chain_net
      set box [$previous getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
    }
    [$flop findITerm SI] connect $chain_net
    set output [$flop findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set chain_net [$output getNet]
    set previous $flop
  }

  # the tie that held scan_out low goes
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  if { $old_net ne "NULL" } {
    $out_port disconnect
    # Synthesis may use the port's net as its constant 0 for other pins. Those
    # keep the tie under a name of their own, or a netlist written from the
    # layout would join them to the port again.
    $old_net rename "scan_out_${index}_tie"
    remove_unread $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $out_port connect $out_net
  lassign [pin_place $out_port] x y
  add_buffer "scan_out_buffer_$index" $chain_net $out_net $x [expr { $y + 2 * $dbu }]
}
# Port buffering passed in_valid by in one layout, which left the port on an
# AND gate. A link input without a buffer of its own gets one at its pin.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { ![regexp {^(in_valid|in_data\[[0-9]+\]|out_credit)$} $name] || $net eq "NULL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  lassign [pin_place $bterm] x y
  add_buffer "input_buffer_[regsub -all {[][]} $name _]" $net $buffered $x [expr { $y + 2 * $dbu }]
  utl::info FLW 9033 "Input $name had no buffer of its own and gets one."
}
global_connect

set lengths [write_chain_files]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 9031 "Scan chains: [llength $lengths], $shortest to $longest flops, [dict size $domains] clocks, lockup latch in chain $mixed."
if { $shortest < 0.9 * $longest } {
  utl::warn FLW 9032 "Scan chains differ by more than 10%: $shortest to $longest flops."
}
