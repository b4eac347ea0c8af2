# The speed grade: base builds the level cqe, fast builds cqe_fast. Each has
# its own synthesis folder, and the constraints read the grade from the
# environment.
CQE_GRADE ?= base
export CQE_GRADE
CQE_CORE_PERIOD_NS := $(if $(filter fast,$(CQE_GRADE)),0.833,0.952)
export CQE_CORE_PERIOD_NS

# The ECO levels: CQE_ECO=eco1 builds cqe_eco1 or cqe_fast_eco1 from the
# patched copy of the RTL in build/eco1, on the released level's layout.
CQE_ECO ?=
export CQE_ECO

# The area recovery level: CQE_AREA=compact builds cqe_compact, a full layout
# of the same patched copy in its own outline.
CQE_AREA ?=
export CQE_AREA
CQE_PATCH := $(or $(CQE_ECO),$(if $(CQE_AREA),eco1))
export CQE_PATCH

CQE_LEVEL := cqe$(if $(filter-out base,$(CQE_GRADE)),_$(CQE_GRADE))$(if $(CQE_ECO),_$(CQE_ECO))$(if $(CQE_AREA),_$(CQE_AREA))
SYNTH_DIR := build/synth$(if $(filter-out base,$(CQE_GRADE)),_$(CQE_GRADE))$(if $(CQE_ECO),_$(CQE_ECO))$(if $(CQE_AREA),_$(CQE_AREA))
# An ECO level's layout is its own variant, started from its grade's.
FLOW_START_VARIANT := $(CQE_GRADE)
FLOW_VARIANT ?= $(or $(CQE_AREA),$(if $(CQE_ECO),$(if $(filter base,$(CQE_GRADE)),,$(CQE_GRADE)_)$(CQE_ECO),$(CQE_GRADE)))
FLOW_CONFIG_FILE := flow/$(if $(CQE_AREA),$(CQE_AREA).mk,config.mk)
CQE_RTL_DIR := $(if $(CQE_PATCH),build/$(CQE_PATCH)/rtl,rtl)

export CQE_RTL_DIR
SYNTH_RTL_FILES := $(if $(CQE_PATCH),$(patsubst rtl/%,$(CQE_RTL_DIR)/%,$(wildcard rtl/*.sv)),$(wildcard rtl/*.sv))
SYNTH_RTL := $(CQE_RTL_DIR)/cqe_pkg.sv $(filter-out $(CQE_RTL_DIR)/cqe_pkg.sv,$(sort $(SYNTH_RTL_FILES)))
SYNTH_SCRIPT_INPUTS := tools/synth.tcl constraints/func.sdc constraints/common.tcl /opt/signoff/sdc.tcl
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB_FILES = $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*) \
	$(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(SYNTH_LIB_DIR)/$(macro).lib)

# Each stage runs when the content of its inputs changes, not their dates: a
# stamp holds their checksums and is rewritten only when these differ. The
# checksums go to a file of the shell's own, since two levels built side by
# side can stamp the same copy at once.
%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { $(STAMP_TOOLS) sha256sum $(STAMP_INPUTS); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:

# synthesis
$(SYNTH_DIR)/synth.sha: STAMP_TOOLS = gatesyn --version; echo grade $(CQE_GRADE);$(if $(CQE_PATCH), echo rtl $(CQE_RTL_DIR);)$(if $(CQE_AREA), echo area $(CQE_AREA);)
$(SYNTH_DIR)/synth.sha: STAMP_INPUTS = $(SYNTH_RTL) $(SYNTH_SCRIPT_INPUTS) $(SYNTH_LIB_FILES)

# The run writes into its own folder, and a netlist that came out byte for byte
# the same is left alone, so that the layout is not redone.
$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	gatesyn --run-record $(SYNTH_DIR)/run/run.json tools/synth.tcl $(SYNTH_DIR)/run cqe \
		> $(SYNTH_DIR)/run/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/run/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/run/synth.log || true
	cmp -s $(SYNTH_DIR)/run/cqe.v $(SYNTH_DIR)/cqe.v || cp $(SYNTH_DIR)/run/cqe.v $(SYNTH_DIR)/cqe.v
	touch $@

$(SYNTH_DIR)/cqe.v: $(SYNTH_DIR)/synth.done
	@test -f $@ || { echo '$@ is missing: remove $< and run again'; exit 1; }

.PHONY: synth
synth: $(SYNTH_DIR)/cqe.v

# threshold mix
$(SYNTH_DIR)/vt_mix.sha: $(SYNTH_DIR)/cqe.v
$(SYNTH_DIR)/vt_mix.sha: STAMP_INPUTS = $(SYNTH_DIR)/cqe.v scripts/vt_mix.py

$(SYNTH_DIR)/vt_mix.txt: $(SYNTH_DIR)/vt_mix.sha
	python3 scripts/vt_mix.py $(SYNTH_DIR)/cqe.v --top cqe --out $@.new
	mv $@.new $@

.PHONY: vtmix
vtmix: $(SYNTH_DIR)/vt_mix.txt

# Equivalence runs in the real folder, not through the build link, with its
# inputs one folder below. Only exit 0 passes: 2 is no answer.
EQUIV_DIR := $(SYNTH_DIR)/equiv

$(SYNTH_DIR)/equiv.sha: $(SYNTH_DIR)/cqe.v
$(SYNTH_DIR)/equiv.sha: STAMP_TOOLS = gatesyn --version; eqcheck --version;
$(SYNTH_DIR)/equiv.sha: STAMP_INPUTS = $(SYNTH_DIR)/cqe.v $(SYNTH_RTL) tools/eqcheck/synth.yaml

$(EQUIV_DIR)/verdict.txt: $(SYNTH_DIR)/equiv.sha
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top cqe $$(sed 's/^/--lib /' $(SYNTH_DIR)/run/libraries.txt) \
		-o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(SYNTH_RTL) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_DIR)/cqe.v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/run/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBRARIES@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/run/libraries.txt | paste -sd,)|" \
		tools/eqcheck/synth.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1 \
		|| { grep -i verdict eqcheck.out; exit 1; }
	grep -i verdict $(EQUIV_DIR)/eqcheck.out | tee $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/verdict.txt

# The layout's netlist is checked with scan shift off and without the scan
# outputs, which the RTL ties low and the layout drives from the chains.
LAYOUT_NETLIST ?= build/flow/results/asap7/cqe/$(FLOW_VARIANT)/6_final.v
LAYOUT_EQUIV_DIR := $(SYNTH_DIR)/equiv_layout

define DROP_SCAN_OUT
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+cqe\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[15:0\]\s*)scan_out\s*;", r"wire \1scan_out;", text, 1)
if count != 1:
    sys.exit("no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
endef
export DROP_SCAN_OUT

$(SYNTH_DIR)/equiv_layout.sha: $(LAYOUT_NETLIST) $(SYNTH_DIR)/cqe.v
$(SYNTH_DIR)/equiv_layout.sha: STAMP_TOOLS = gatesyn --version; eqcheck --version;
$(SYNTH_DIR)/equiv_layout.sha: STAMP_INPUTS = $(LAYOUT_NETLIST) $(SYNTH_RTL) tools/eqcheck/layout.yaml

ifeq ($(CQE_ECO),)
$(LAYOUT_EQUIV_DIR)/verdict.txt: $(SYNTH_DIR)/equiv_layout.sha
	rm -rf $(LAYOUT_EQUIV_DIR)
	mkdir -p $(LAYOUT_EQUIV_DIR)/in
	gatesyn ref --top cqe $$(sed 's/^/--lib /' $(SYNTH_DIR)/run/libraries.txt) --remove-port scan_out \
		-o $(LAYOUT_EQUIV_DIR)/in/ref.v --findings $(LAYOUT_EQUIV_DIR)/in/findings.txt $(SYNTH_RTL) \
		> $(LAYOUT_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(LAYOUT_EQUIV_DIR)/ref.log; exit 1; }
	python3 -c "$$DROP_SCAN_OUT" $(LAYOUT_NETLIST) $(LAYOUT_EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/run/stages $(LAYOUT_EQUIV_DIR)/in/stages
	sed "s|@LIBRARIES@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/run/libraries.txt | paste -sd,)|" \
		tools/eqcheck/layout.yaml > $(LAYOUT_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(LAYOUT_EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1 \
		|| { grep -i verdict eqcheck.out; exit 1; }
	grep -i verdict $(LAYOUT_EQUIV_DIR)/eqcheck.out | tee $@
else
# An ECO level's layout keeps the released netlist around the edit, and
# synthesis of the patched RTL builds that logic another way, so the search
# from the RTL finds no relation between the registers. The proof goes in two
# steps instead: the patched copy's synthesized netlist equals its RTL (make
# equiv), and the layout equals that netlist register by register. scan_en is
# held at 0 in both, so no flop takes its scan input, and the lockup latch,
# which only passes scan data between two chains, is cut off with its output
# tied low.
define TIE_LOCKUP
import re, sys
text = open(sys.argv[1]).read()
def tie(match):
    output = re.search(r"\.Q\(\s*([^)\s]+)\s*\)", match.group(0))
    return "\n assign " + output.group(1) + " = 1'b0;"
text, count = re.subn(r"\n\s*DLLx\d_ASAP7_75t_[RL]\s+\S+\s*\([^;]*\);", tie, text)
if count != 1:
    sys.exit(f"{count} lockup latches in {sys.argv[1]}, not 1")
open(sys.argv[2], "w").write(text)
endef
export TIE_LOCKUP

$(SYNTH_DIR)/equiv_layout.sha: STAMP_INPUTS += $(SYNTH_DIR)/cqe.v tools/eqcheck/eco_layout.yaml

$(LAYOUT_EQUIV_DIR)/verdict.txt: $(SYNTH_DIR)/equiv_layout.sha $(EQUIV_DIR)/verdict.txt
	rm -rf $(LAYOUT_EQUIV_DIR)
	mkdir -p $(LAYOUT_EQUIV_DIR)/in
	gatesyn ref --top cqe $$(sed 's/^/--lib /' $(SYNTH_DIR)/run/libraries.txt) --remove-port scan_out \
		-o $(LAYOUT_EQUIV_DIR)/in/ref.v --findings $(LAYOUT_EQUIV_DIR)/in/findings.txt $(SYNTH_RTL) \
		> $(LAYOUT_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(LAYOUT_EQUIV_DIR)/ref.log; exit 1; }
	python3 -c "$$DROP_SCAN_OUT" $(SYNTH_DIR)/cqe.v $(LAYOUT_EQUIV_DIR)/in/synth.v
	python3 -c "$$DROP_SCAN_OUT" $(LAYOUT_NETLIST) $(LAYOUT_EQUIV_DIR)/net_scan.v
	python3 -c "$$TIE_LOCKUP" $(LAYOUT_EQUIV_DIR)/net_scan.v $(LAYOUT_EQUIV_DIR)/in/net.v
	sed "s|@LIBRARIES@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/run/libraries.txt | paste -sd,)|" \
		tools/eqcheck/eco_layout.yaml > $(LAYOUT_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(LAYOUT_EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1 \
		|| { grep -i verdict eqcheck.out; exit 1; }
	{ cat $(EQUIV_DIR)/verdict.txt; grep -i verdict $(LAYOUT_EQUIV_DIR)/eqcheck.out; } | tee $@
endif

.PHONY: equiv-layout
equiv-layout: $(LAYOUT_EQUIV_DIR)/verdict.txt
