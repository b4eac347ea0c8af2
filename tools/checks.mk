CHECKS_DIR := build/checks/$(CQE_LEVEL)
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
XCHECK_NETLIST ?= $(if $(CQE_ECO),$(LAYOUT_NETLIST),$(SYNTH_DIR)/cqe.v)

# A level of the patched RTL runs its patched bench, and the RTL again from three random
# start states, where only the values of word 3 can show a missed reset.
XCHECK_SETTINGS := CHECKS_THREADS=$(CHECKS_THREADS)$(if $(CQE_PATCH), XCHECK_BENCH=build/$(CQE_PATCH)/tb/cqe_xcheck_tb.sv)

.PHONY: xcheck
xcheck: $(XCHECK_NETLIST) $(CHECKS_DIR)/lvt_cells.v $(if $(CQE_PATCH),eco-copy)
	$(XCHECK_SETTINGS) tools/xcheck.sh rtl $(CHECKS_DIR)/xcheck \
		$(SYNTH_RTL) sim/ICGx1_ASAP7_75t_R.v $(CHECKS_MACRO_MODELS)
	$(XCHECK_SETTINGS) tools/xcheck.sh netlist $(CHECKS_DIR)/xcheck \
		$(CHECKS_NETLIST_MODELS) $(XCHECK_NETLIST)
	$(if $(CQE_PATCH),for seed in 3 4 5; do $(XCHECK_SETTINGS) tools/xcheck.sh rtl_random$$seed $(CHECKS_DIR)/xcheck \
		--two-state=random:$$seed --two-state-module cqe $(SYNTH_RTL) sim/ICGx1_ASAP7_75t_R.v \
		$(CHECKS_MACRO_MODELS) || exit 1; done)

# worst paths of the signed-off layout, one timer session a mode and corner
WORST_DIR := build/worst-paths/$(CQE_LEVEL)
WORST_THREADS := 4
WORST_SIGNOFF ?= build/signoff/$(CQE_LEVEL)
WORST_NETLIST ?= $(WORST_SIGNOFF)/layout/final.v
WORST_SPEF_DIR ?= $(WORST_SIGNOFF)/parasitics
WORST_SIGNOFF_JSON ?= $(WORST_SIGNOFF)/report.json
WORST_TOLERANCE_PS ?= 5
WORST_SESSIONS := func_SS func_FF shift_FF shift_SS
WORST_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
WORST_MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_128x64

# The constraints are read from the copies that the views keep beside the
# layout, so edits in constraints/ after the layout do not reach these tables.
WORST_SDC_DIR ?= $(FLOW_VIEWS)

worst_libs = $(foreach vt,RVT LVT,$(addprefix $(WORST_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(WORST_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(foreach macro,$(WORST_MACROS),$(WORST_LIB_DIR)/$(macro).lib)
worst_mode = $(word 1,$(subst _, ,$(1)))
worst_corner = $(word 2,$(subst _, ,$(1)))

# The kit puts a condition on the enable into the clock gates' clock-to-output
# arcs. Under case analysis the timer takes it as a state and cuts the clock
# behind every gate whose enable is held low, so the registers behind it lose
# their checks. The copies drop the condition, as the sign-off's libraries do.
WORST_GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";

$(WORST_DIR)/liberty/%.lib: $(WORST_LIB_DIR)/%.lib
	mkdir -p $(@D)
	grep -q '$(WORST_GATE_CONDITION)' $<
	sed '/^ *$(WORST_GATE_CONDITION)$$/d' $< > $@
	! grep -q '$(WORST_GATE_CONDITION)' $@

.SECONDEXPANSION:
$(WORST_DIR)/%.rpt: scripts/worst_paths.tcl $(WORST_NETLIST) $(WORST_SIGNOFF_JSON) \
		$(WORST_SPEF_DIR)/$$(call worst_corner,$$*).spef $(WORST_SDC_DIR)/$$(call worst_mode,$$*).sdc \
		$(foreach vt,RVT LVT,$(WORST_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$$(call worst_corner,$$*)_nldm_220123.lib)
	mkdir -p $(@D)
	rm -f $@
	WORST_MODE=$(call worst_mode,$*) WORST_CORNER=$(call worst_corner,$*) \
	WORST_CHECK=$(if $(filter SS,$(call worst_corner,$*)),setup,hold) \
	WORST_PER_CLOCK=$(if $(filter func_SS,$*),10,$(if $(filter shift_SS,$*),5,0)) WORST_COUNT=5 \
	WORST_LIBS="$(call worst_libs,$(call worst_corner,$*))" WORST_TOP=cqe WORST_NETLIST=$(WORST_NETLIST) \
	WORST_SPEF=$(WORST_SPEF_DIR)/$(call worst_corner,$*).spef WORST_SDC=$(WORST_SDC_DIR)/$(call worst_mode,$*).sdc \
	WORST_SIGNOFF_JSON=$(WORST_SIGNOFF_JSON) WORST_TOLERANCE_PS=$(WORST_TOLERANCE_PS) WORST_REPORT=$@ \
		sta -no_init -no_splash -threads $(WORST_THREADS) -exit scripts/worst_paths.tcl > $(WORST_DIR)/$*.log 2>&1 \
		|| { tail -5 $(WORST_DIR)/$*.log; exit 1; }
	test -s $@

.PHONY: worst-paths
worst-paths: $(addprefix $(WORST_DIR)/,$(addsuffix .rpt,$(WORST_SESSIONS)))
	cat $^ > $(WORST_DIR)/tables.rst
	grep -h '^Worst .* slack' $^
	grep -h '^Drivers without parasitics' $^

# every gated clock rises only with its source clock, on the RTL in three bench runs
GATE_EDGE_RUNS := workload core_reset limits

.PHONY: gate-edge
gate-edge: $(if $(CQE_PATCH),eco-copy)
	CHECKS_THREADS=$(CHECKS_THREADS) bash tools/gate_edge.sh $(CHECKS_DIR)/gate_edge $(GATE_EDGE_RUNS)
