CHECKS_DIR := build/checks
CHECKS_THREADS := 2
CHECKS_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_KIT_MODELS = $(wildcard $(CHECKS_CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CHECKS_CELL_DIR)/empty.v
CHECKS_MACRO_MODELS := sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeram7_128x64.v
CHECKS_NETLIST_MODELS = $(CHECKS_KIT_MODELS) $(CHECKS_DIR)/lvt_cells.v $(CHECKS_MACRO_MODELS)

# The kit models its RVT cells alone. Each LVT cell is simulated as a wrapper
# around its RVT twin, which has the same function and ports.
define LVT_WRAPPERS
import glob, re, sys
lines = []
for path in sorted(glob.glob(sys.argv[1] + "/asap7sc7p5t_*_RVT_*.v")):
    text = open(path).read()
    for cell in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
        name, ports, body = cell.groups()
        ports = [port.strip() for port in ports.split(",")]
        lines.append(f"module {name}_ASAP7_75t_L ({', '.join(ports)});")
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            lines.append(f"  {direction} {names.strip()};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {name}_ASAP7_75t_R twin ({connections});")
        lines.append("endmodule")
if not lines:
    sys.exit("no cell models in " + sys.argv[1])
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
endef
export LVT_WRAPPERS

$(CHECKS_DIR)/lvt_cells.v: $(CHECKS_KIT_MODELS)
	mkdir -p $(@D)
	python3 -c "$$LVT_WRAPPERS" $(CHECKS_CELL_DIR) $@

# scan shift through every chain of the layout's netlist
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_REPORTS ?= build/flow/reports/asap7/cqe/$(or $(FLOW_VARIANT),base)
SCAN_CHAINS ?= $(SCAN_REPORTS)/scan_chains.csv
SCAN_ORDER ?= $(wildcard $(SCAN_REPORTS)/scan_order.csv)

.PHONY: scan-shift
scan-shift: $(CHECKS_DIR)/lvt_cells.v
	python3 tools/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		$(if $(SCAN_ORDER),--order $(SCAN_ORDER)) --models $(CHECKS_NETLIST_MODELS) \
		--bench tb/scan_shift_tb.sv --work $(CHECKS_DIR)/scan --threads $(CHECKS_THREADS)

# four-state run after reset, on the RTL and on a netlist
XCHECK_NETLIST ?= $(SYNTH_DIR)/cqe.v

.PHONY: xcheck
xcheck: $(XCHECK_NETLIST) $(CHECKS_DIR)/lvt_cells.v
	CHECKS_THREADS=$(CHECKS_THREADS) tools/xcheck.sh rtl $(CHECKS_DIR)/xcheck \
		$(SYNTH_RTL) sim/ICGx1_ASAP7_75t_R.v $(CHECKS_MACRO_MODELS)
	CHECKS_THREADS=$(CHECKS_THREADS) tools/xcheck.sh netlist $(CHECKS_DIR)/xcheck \
		$(CHECKS_NETLIST_MODELS) $(XCHECK_NETLIST)

# every gated clock rises only with its source clock, on the RTL in three bench runs
GATE_EDGE_RUNS := workload core_reset limits

.PHONY: gate-edge
gate-edge:
	CHECKS_THREADS=$(CHECKS_THREADS) bash tools/gate_edge.sh $(CHECKS_DIR)/gate_edge $(GATE_EDGE_RUNS)
