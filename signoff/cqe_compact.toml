include = "signoff/cqe_compact.limits.toml"
design = "designs/cqe_compact.json"
patience = 3

[vars]
variant = "compact"

[files]
synth = "build/synth_compact/cqe.v"
def = "build/flow/results/asap7/cqe/$variant/6_final.def"
gds = "build/flow/results/asap7/cqe/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[power]
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into a two-stage release synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode takes each reset straight from its port, so the tester drives it on the clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_port.request", "u_fabric_port.link_reset"]
reason = "link reset request and acknowledge, single-bit levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_port.u_inbound.write_gray", "u_fabric_port.u_inbound.read_gray", "u_fabric_port.u_outbound.write_gray", "u_fabric_port.u_outbound.read_gray"]
reason = "Gray-coded FIFO pointers, cleared only while the other side ignores them"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_port.u_inbound.g_entry*.word"]
reason = "inbound FIFO words, read into the head register only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_port.u_outbound.g_entry*.word"]
reason = "outbound FIFO words, read into the link register only after the synchronized write pointer has passed them"

[[allow]]
what = "latch"
names = ["scan_lockup_3"]
reason = "lockup latch of scan chain 3 between its fab_clk and core_clk flops, open while fab_clk is low; it drives only a scan input"

[[allow]]
what = "unread_input"
names = ["in_data[191]"]
reason = "bit 191 is ignored in every beat: header bits 239:172 are unused, it is bit 63 of table word 2, bit 31 of witness element 5 and bit 63 of slot 2, so synthesis removes its register"

# committed hand-off views, written by make views
[[rebuilt]]
committed = "views/cqe_compact/cqe.lef"
built = "build/flow/results/asap7/cqe/$variant/views/cqe.lef"

[[rebuilt]]
committed = "views/cqe_compact/pin_order.csv"
built = "build/flow/results/asap7/cqe/$variant/views/pin_order.csv"

[[rebuilt]]
committed = "views/cqe_compact/cqe_*.lib"
built = "build/flow/results/asap7/cqe/$variant/views/cqe_*.lib"

# faults of the own checks
# make -o keeps the netlist and the layout as built, so that a check runs on
# them and a patched source remakes nothing
[[fault]]
name = "slvt_synthesized"
build = "python3 tests/faults/slvt_cell.py build/synth_compact/cqe.v"
command = "make CQE_AREA=compact -B -o build/synth_compact/cqe.v vtmix"
says = "FAIL 1 SLVT instances"
needs = ["build/synth_compact/cqe.v"]

[[fault]]
name = "slvt_routed"
build = "python3 tests/faults/slvt_cell.py build/flow/results/asap7/cqe/$variant/6_final.def"
command = "make CQE_AREA=compact flow-vtmix FLOW_VARIANT=$variant"
says = "FAIL 1 SLVT instances, such as clkbuf_"
needs = ["build/flow/results/asap7/cqe/$variant/6_final.v", "build/flow/results/asap7/cqe/$variant/6_final.def"]

[[fault]]
name = "broken_chain"
build = "python3 tests/faults/break_chain.py build/flow/results/asap7/cqe/$variant/6_final.v build/flow/reports/asap7/cqe/$variant/scan_chains.csv build/flow/reports/asap7/cqe/$variant/scan_order.csv"
command = "make CQE_AREA=compact scan-shift FLOW_VARIANT=$variant LAYOUT_NETLIST=build/flow/results/asap7/cqe/$variant/6_final.v CHECKS_THREADS=1"
says = "ends after"
needs = ["build/flow/results/asap7/cqe/$variant/6_final.v", "build/flow/reports/asap7/cqe/$variant/scan_order.csv"]

[[fault]]
name = "north_pin"
build = "make CQE_AREA=compact flow-placed-def FLOW_VARIANT=$variant FLOW_THREADS=1 && python3 tests/faults/north_pin.py build/flow/$variant/placed.def"
command = "make CQE_AREA=compact flow-check FLOW_VARIANT=$variant FLOW_THREADS=1"
says = "is not on the south edge"
needs = ["build/flow/results/asap7/cqe/$variant/3_place.odb", "build/flow/$variant/placed.def"]

[[fault]]
name = "moved_pin"
build = "make CQE_AREA=compact flow-placed-def FLOW_VARIANT=$variant FLOW_THREADS=1 && python3 tests/faults/moved_pin.py build/flow/$variant/placed.def"
command = "make CQE_AREA=compact flow-check FLOW_VARIANT=$variant FLOW_THREADS=1"
says = "where the abstract has"
needs = ["build/flow/results/asap7/cqe/$variant/3_place.odb", "build/flow/$variant/placed.def"]

[[fault]]
name = "unmatched_exception"
patch = "tests/faults/sdc_no_match.patch"
command = "make CQE_AREA=compact -o flow-final flow-route-check FLOW_VARIANT=$variant FLOW_THREADS=1"
says = "FAIL cqe_compact:sdc:matches/func: matches nothing"
needs = ["build/flow/results/asap7/cqe/$variant/6_final.odb", "build/flow/results/asap7/cqe/$variant/6_final.spef"]

[[fault]]
name = "inverted_gate_clock"
patch = "tests/faults/inverted_gate_clock.patch"
command = "make CQE_AREA=compact gate-edge CHECKS_THREADS=1"
says = "without a source clock edge"

[[fault]]
name = "table_stuck_enable"
patch = "tests/faults/table_stuck_enable.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
name = "handoff_sdc_renamed_port"
build = "sed -i 's/get_ports {in_credit}/get_ports {in_credits}/' build/handoff/cqe_compact/cqe_func_slow.sdc"
command = "make CQE_AREA=compact handoff-sdc-check HANDOFF_MODES=func HANDOFF_CORNERS=slow"
says = "HANDOFF SDC CHECK FAILED"
needs = ["build/handoff/cqe_compact/cqe_func_slow.sdc", "build/handoff/cqe_compact/cqe.v", "build/handoff/cqe_compact/cqe_slow.spef", "build/flow/$variant/handoff/func_slow.slacks"]

[[fault]]
name = "credit_reset"
patch = "tests/faults/credit_reset.patch"
command = "make CQE_AREA=compact -o build/synth_compact/cqe.v xcheck CHECKS_THREADS=1"
says = "unknown control samples"
needs = ["build/synth_compact/cqe.v"]

[[fault]]
name = "eco_case_value"
patch = "tests/faults/eco_case_value.patch"
command = "make CQE_AREA=compact eco-model"
says = "case check: window_out.hex differs"
