lassign $argv out_dir top constraints
if {$top eq ""} { set top cqe }
if {$constraints eq ""} { set constraints constraints/func.sdc }
set platform $::env(FLOW_HOME)/platforms/asap7

# Only the RVT and LVT libraries at SS are read. The SLVT files are never loaded, because the program has no SLVT mask.
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {RVT LVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libraries [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# macros last, since the first library sets the units
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
foreach macro $macros {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cell choice
# The platform bars the fractional-drive cells to ease routing congestion, and the layout's repair keeps that list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# Scan flops replace plain ones in the layout, so only flops with a scan twin are mapped.
set_dont_use {SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
# A guard only: no SLVT library is read, so this pattern matches nothing.
set_dont_use -quiet {*_ASAP7_75t_SL}

set_thread_count 8

# Paths are built for 5% beyond the layout's derate, because placement and repair lose time that the estimate misses.
set_layout_estimate -figures {derate 0.05}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_dir rtl
if {[info exists ::env(CQE_RTL_DIR)] && $::env(CQE_RTL_DIR) ne ""} { set rtl_dir $::env(CQE_RTL_DIR) }
set sources [list $rtl_dir/cqe_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} { lappend sources $file }
}

# units kept apart for the cell count
if {$top eq "cqe"} {
  set_keep_hierarchy cqe_fabric_port cqe_decoder cqe_streamer cqe_witness cqe_gather cqe_lane cqe_combine
}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# An instantiated clock gate stays even where its enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
foreach clock {core_clk fab_clk} {
  if {[llength [get_clocks -quiet $clock]]} {
    report_checks -to [all_registers -clock $clock -data_pins] -format end -path_count 5 > $out_dir/checks_$clock.txt
  }
}
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/$top.v

# libraries for the equivalence check
set channel [open $out_dir/libraries.txt w]
puts $channel [join $libraries \n]
close $channel
