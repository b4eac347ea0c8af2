# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# clock-domain crossings
# Every crossing is bounded by one fab_clk period, or by the core_clk period of cqe_fast where that is shorter.
set crossing_grade base
if {[info exists ::env(CQE_GRADE)]} { set crossing_grade $::env(CQE_GRADE) }
set crossing_bound [dict get {base 909 fast 833} $crossing_grade]

# Each synchronizer's launching registers are the fan-in of its first stage.

# link reset handshake
set handshake_capture [get_cells -hierarchical {*u_sync_request?stage[0]* *u_sync_acknowledge?stage[0]*}]
set handshake_launch [get_fanin -to [get_pins -of_objects $handshake_capture -filter "name == D"] -startpoints_only -only_cells]
# The request and its acknowledge are levels held until the other side answers, and each enters a two-stage synchronizer, so the crossing bound limits the wire.
set_max_delay $crossing_bound -ignore_clock_latency -from $handshake_launch -to $handshake_capture
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from $handshake_launch -to $handshake_capture

# fifo pointers
set pointer_capture [get_cells -hierarchical {*u_sync_write?stage[0]* *u_sync_read?stage[0]*}]
set pointer_launch [get_fanin -to [get_pins -of_objects $pointer_capture -filter "name == D"] -startpoints_only -only_cells]
# The pointers are Gray coded and move one bit a cycle, so a skew under the crossing bound between their bits still gives an old or a new value.
set_max_delay $crossing_bound -ignore_clock_latency -from $pointer_launch -to $pointer_capture
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from $pointer_launch -to $pointer_capture

# fifo words
# Only the functional data pins are named, because the scan chains also run from entries into the
# capturing registers' scan inputs on one clock, and those shift paths keep their hold checks.
set inbound_launch [get_cells -hierarchical {*u_inbound?g_entry*word*}]
set inbound_capture [get_pins -of_objects [get_cells -hierarchical {*u_inbound?head_data*}] -filter "name == D"]
set outbound_launch [get_cells -hierarchical {*u_outbound?g_entry*word*}]
set outbound_capture [get_pins -of_objects [get_cells -hierarchical {*u_outbound?read_data*}] -filter "name == D"]
# A fifo entry is read only after its write pointer has passed two synchronizer stages, so it stands still for at least two periods of the reading clock before it is captured.
set_max_delay $crossing_bound -ignore_clock_latency -from $inbound_launch -to $inbound_capture
# The entry stands still while it is read, so no hold relation exists between the two clocks.
set_false_path -hold -from $inbound_launch -to $inbound_capture
# An outbound entry is read under the same rule as an inbound one, a synchronized write pointer ahead of it.
set_max_delay $crossing_bound -ignore_clock_latency -from $outbound_launch -to $outbound_capture
# The outbound entry stands still while it is read, so no hold relation exists between the two clocks.
set_false_path -hold -from $outbound_launch -to $outbound_capture
