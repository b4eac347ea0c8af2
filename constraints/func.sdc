# speed grade
# The grade cqe_fast runs core_clk at 833 ps. Its level sets CQE_GRADE to fast.
set grade base
if {[info exists ::env(CQE_GRADE)]} { set grade $::env(CQE_GRADE) }
set core_period [dict get {base 952 fast 833} $grade]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period 909 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]

# Scan shift is off in functional mode, and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode, so the raw resets reach only their first stages.
set_case_analysis 0 [get_ports scan_mode]

# The flow reads a copy of this file in its results folder, and finds the shared part from the project's root.
set shared [file join [file dirname [info script]] common.tcl]
if {![file exists $shared]} { set shared constraints/common.tcl }
source $shared

# asynchronous resets
set reset_capture [get_cells -hierarchical {*u_sync_core?stage[0]* *u_sync_fab?stage[0]*}]
# The reset ports are asynchronous and enter two-stage release synchronizers, so the crossing bound limits the wire to the first stage.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}] -to $reset_capture
# A synchronizer's first stage has no hold relation to an asynchronous input.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}] -to $reset_capture

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]
set core [at_mean_arrival core_clk]

# Each reset port also gets the budget of the link on its own clock, so that every input is clocked. The bound into its synchronizer still holds.
set_input_delay {*}$core -max 400 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 400 [get_ports fab_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fab_rst_n]

# inbound link
set_input_delay {*}$fabric -max 400 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$fabric -max 450 [get_ports in_credit]
set_output_delay {*}$fabric -min 0 [get_ports in_credit]

# outbound link
set_output_delay {*}$fabric -max 450 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$fabric -max 400 [get_ports out_credit]
set_input_delay {*}$fabric -min 0 [get_ports out_credit]

# scan ports
# The layout deals chains 0 to 2 to the fab_clk flops and chains 4 to 15 to the core_clk flops. Chain 3 starts on fab_clk flops and ends on core_clk flops, so each port is timed on the clock of the flop that it meets.
set fab_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set fab_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set core_scan_in [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$fabric -max 400 $fab_scan_in
set_input_delay {*}$fabric -min 0 $fab_scan_in
set_output_delay {*}$fabric -max 450 $fab_scan_out
set_output_delay {*}$fabric -min 0 $fab_scan_out
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# lockup latch
# scan_en is 0 in functional mode, so the scan input that chain 3's lockup latch drives is never taken. The crossing from fab_clk to core_clk has the same bound as the others, and has no hold relation. The latch exists once the chains are stitched, and the flow reads these constraints again from then on.
set lockup_latches [get_cells -quiet {scan_lockup_*}]
if {[llength $lockup_latches] > 0} {
  set lockup_loads [get_fanout -from [get_pins -of_objects $lockup_latches -filter "direction == output"] -endpoints_only -flat]
  set_max_delay $crossing_bound -ignore_clock_latency -from $lockup_latches -to $lockup_loads
  set_false_path -hold -from $lockup_latches -to $lockup_loads
}
