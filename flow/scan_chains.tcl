# clock port behind a net, through buffers, inverters and clock gates
proc clock_port { net } {
  set seen {}
  set port ""
  while { $net ne "NULL" } {
    set net_name [$net getName]
    if { [info exists ::clock_port_of($net_name)] } {
      set port $::clock_port_of($net_name)
      break
    }
    lappend seen $net_name
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin ne "NULL" } {
      set net [$clock_pin getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  foreach net_name $seen {
    set ::clock_port_of($net_name) $port
  }
  return $port
}

# next flop of a chain, traced through buffers and inverters that repair put
# in, and through a lockup latch
proc next_in_chain { net } {
  set queue [list $net]
  set repeaters {}
  set latches {}
  while { [llength $queue] > 0 } {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          return [list $inst $repeaters $latches]
        }
        if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
          lappend repeaters $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif { [regexp {^DLL} $master] && [[$iterm getMTerm] getName] eq "D" } {
          lappend latches $inst
          lappend next [[$inst findITerm Q] getNet]
        }
      }
    }
    set queue $next
  }
  return [list "" $repeaters $latches]
}

# flops of chain N in shift order, the repeaters between them, and each
# lockup latch with the number of flops ahead of it
proc chain_flops { index } {
  set block [ord::get_db_block]
  set net [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
  set flops {}
  set repeaters {}
  set lockups {}
  while { 1 } {
    lassign [next_in_chain $net] flop passed latches
    set repeaters [concat $repeaters $passed]
    foreach latch $latches {
      lappend lockups [list $latch [llength $flops]]
    }
    if { $flop eq "" } {
      break
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return [list $flops $repeaters $lockups]
}

# The chain summary and the flop order of every chain, as the layout holds
# them, for the scan shift simulation. Returns the chain lengths. A chain
# holds one clock's flops, or fab_clk flops, one lockup latch on fab_clk and
# then core_clk flops.
proc write_chain_files { } {
  set block [ord::get_db_block]
  set summary [open $::env(REPORTS_DIR)/scan_chains.csv w]
  set order [open $::env(REPORTS_DIR)/scan_order.csv w]
  puts $summary "chain,clock,flops,first,last,lockup"
  puts $order "chain,position,instance"
  set lengths {}
  set index 0
  while { [$block findInst "scan_in_buffer_$index"] ne "NULL" } {
    lassign [chain_flops $index] flops repeaters lockups
    set clocks {}
    set position 0
    foreach flop $flops {
      set clock [clock_port [[$flop findITerm CLK] getNet]]
      if { [lindex $clocks end] ne $clock } {
        lappend clocks $clock
      }
      puts $order [format "%d,%d,%s" $index $position [$flop getName]]
      incr position
    }
    set lockup ""
    if { [llength $clocks] == 1 && [llength $lockups] == 0 } {
      set clock [lindex $clocks 0]
    } elseif { $clocks eq {fab_clk core_clk} && [llength $lockups] == 1 } {
      lassign [lindex $lockups 0] latch ahead
      set launch [clock_port [[[lindex $flops [expr { $ahead - 1 }]] findITerm CLK] getNet]]
      set capture [clock_port [[[lindex $flops $ahead] findITerm CLK] getNet]]
      set latch_clock [clock_port [[$latch findITerm CLK] getNet]]
      if { $launch ne "fab_clk" || $capture ne "core_clk" || $latch_clock ne "fab_clk" } {
        utl::error FLW 9036 "Scan chain $index: lockup latch [$latch getName] on $latch_clock lies between $launch and $capture flops."
      }
      set clock "fab_clk>core_clk"
      set lockup [$latch getName]
    } else {
      utl::error FLW 9034 "Scan chain $index has flops on clocks '$clocks' and [llength $lockups] lockup latches."
    }
    puts $summary [format "%d,%s,%d,%s,%s,%s" $index $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName] $lockup]
    lappend lengths [llength $flops]
    incr index
  }
  close $summary
  close $order
  return $lengths
}
