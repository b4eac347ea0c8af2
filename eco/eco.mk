ECO_NAME := eco1
ECO_SET := eco/$(ECO_NAME)
ECO_COPY := build/$(ECO_NAME)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/files.f model/*.py sim/*.v tests/cases/*.hex))
ECO_PATCHES := $(sort $(wildcard $(ECO_SET)/*.patch))
ECO_CASES := $(sort $(wildcard $(ECO_SET)/cases/*.hex))

# A stamp takes the variables of the target that asks for it, so this one
# names its tools as empty, or synthesis's stamp would lend it its own.
$(ECO_COPY)/copy.sha: STAMP_TOOLS =
$(ECO_COPY)/copy.sha: STAMP_INPUTS = $(ECO_SOURCES) $(ECO_PATCHES) $(ECO_CASES)

$(ECO_COPY)/copy.done: $(ECO_COPY)/copy.sha
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model $(ECO_COPY)/sim $(ECO_COPY)/tests
	mkdir -p $(ECO_COPY)/tests
	cp -r rtl tb model sim $(ECO_COPY)/
	cp -r tests/cases $(ECO_COPY)/tests/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -s -d $(ECO_COPY) < $(patch) &&) true
	$(if $(ECO_CASES),cp $(ECO_CASES) $(ECO_COPY)/tests/cases/)
	touch $@

.PHONY: eco-copy eco-model
eco-copy: $(ECO_COPY)/copy.done

# the patched model's tests, and the copy's cases against the patched model
eco-model: eco-copy
	python3 scripts/check_python.py
	cd $(ECO_COPY) && python3 -m pytest -q -p no:cacheprovider model
	cd $(ECO_COPY) && python3 model/gen_cases.py --check

ifneq ($(CQE_PATCH),)
$(SYNTH_DIR)/synth.sha: $(ECO_COPY)/copy.done
endif

# The ECO stage on the released level's routed database, as make rebuilds it.
# The netlist comparison writes the edit, the layout stage applies it and
# writes 6_1_fill.odb of the ECO's variant, and the flow's final report and GDS
# steps then run on it as on a released layout.
ECO_START := $(FLOW_WORK)/results/asap7/cqe/$(FLOW_START_VARIANT)
ECO_START_REPORTS := $(FLOW_WORK)/reports/asap7/cqe/$(FLOW_START_VARIANT)
ECO_LEAF_SINKS := 12
ECO_STATUS_PATTERN := u_decoder.stat_*

# New loads on a released net whose setup slack is below this go behind a
# buffer of their own. A third of the period covers the loss that the first
# edit without it showed (182 ps to 21 ps on one decoder path).
ECO_ISOLATE_SLACK_PS := 320
ECO_ISOLATE_BUFFER := BUFx4_ASAP7_75t_R

# New loads go behind such a buffer also where they are three or more: ten
# new loads on one released buffer of ample slack gave a 427 ps edge at SS
# against the 320 ps limit, and the repair may not size a released cell.
ECO_ISOLATE_LOADS := 3

# Repair targets of the new paths, in ps. Hold repair buffers a failing end
# whatever holds its net, so its margin is 0: with the released flow's 10 ps
# it buffered a released scan input that met hold by 9.9 ps.
ECO_SETUP_MARGIN_PS := 40
ECO_HOLD_MARGIN_PS := 0

.PHONY: eco-start
eco-start:
	$(MAKE) --no-print-directory synth flow-final CQE_ECO=

$(FLOW_RESULTS)/eco.sha: STAMP_TOOLS =
$(FLOW_RESULTS)/eco.sha: STAMP_INPUTS = eco/eco.mk eco/netlist_patch.py eco/eco_stage.tcl eco/eco_timing.tcl eco/check_new_flops.py \
	$(ECO_START)/6_final.odb $(ECO_START)/6_final.v $(ECO_START)/6_final.spef $(ECO_START_REPORTS)/scan_order.csv \
	$(SYNTH_DIR)/cqe.v $(FLOW_SDC) constraints/common.tcl $(FLOW_HOME)/platforms/asap7/config.mk

$(FLOW_RESULTS)/eco.done: $(FLOW_RESULTS)/eco.sha
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	rm -f $(addprefix $(FLOW_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds)
	python3 eco/netlist_patch.py --released $(ECO_START)/6_final.v --patched $(SYNTH_DIR)/cqe.v \
		--liberty $$(cat $(SYNTH_DIR)/run/libraries.txt) --prefix $(CQE_ECO) \
		--edit $(FLOW_RESULTS)/eco_edit.json --tcl $(FLOW_RESULTS)/eco_edit.tcl > $(FLOW_REPORTS)/eco_edit.txt; \
		status=$$?; cat $(FLOW_REPORTS)/eco_edit.txt; exit $$status
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco_stage.tcl) RUN_LOG_NAME_STEM=6_eco \
		ECO_START_ODB=$(ECO_START)/6_final.odb ECO_START_SPEF=$(ECO_START)/6_final.spef \
		ECO_EDIT_TCL=$(FLOW_RESULTS)/eco_edit.tcl ECO_SCAN_ORDER=$(ECO_START_REPORTS)/scan_order.csv \
		ECO_SCAN_CHAINS=$(ECO_START_REPORTS)/scan_chains.csv ECO_STATUS_PATTERN='$(ECO_STATUS_PATTERN)' \
		ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) ECO_ISOLATE_SLACK_PS=$(ECO_ISOLATE_SLACK_PS) \
		ECO_ISOLATE_BUFFER=$(ECO_ISOLATE_BUFFER) ECO_ISOLATE_LOADS=$(ECO_ISOLATE_LOADS) ECO_PREFIX=$(CQE_ECO) \
		ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) CQE_SDC_FILE=$(abspath $(FLOW_SDC)) > /dev/null
	test -s $(FLOW_RESULTS)/6_1_fill.odb
	cp $(ECO_START)/6_final.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(FLOW_RESULTS)/6_final.sdc
	cp $(ECO_START_REPORTS)/pin_order.csv $(FLOW_REPORTS)/pin_order.csv
	$(FLOW_MAKE) do-6_report > /dev/null
	test -s $(FLOW_RESULTS)/6_final.v && test -s $(FLOW_RESULTS)/6_final.spef
	$(FLOW_MAKE) do-gds > /dev/null
	test -s $(FLOW_RESULTS)/6_final.gds
	python3 eco/check_new_flops.py --netlist $(FLOW_RESULTS)/6_final.v --edit $(FLOW_RESULTS)/eco_edit.json \
		--order $(FLOW_REPORTS)/scan_order.csv --liberty $$(cat $(SYNTH_DIR)/run/libraries.txt) \
		> $(FLOW_REPORTS)/eco_flop_check.txt; status=$$?; cat $(FLOW_REPORTS)/eco_flop_check.txt; exit $$status
	$(MAKE) --no-print-directory -j2 $(foreach m,func shift,eco-timing-before-$(m) eco-timing-after-$(m))
	cat $(foreach s,before after,$(foreach m,func shift,$(FLOW_REPORTS)/eco_timing_$(s)_$(m).txt))
	touch $@

# worst slacks of the start and of the ECO's layout in each mode, and the
# worst paths at the new cells
eco-timing-before-%:
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco_timing.tcl) RUN_LOG_NAME_STEM=6_eco_timing_before_$* \
		ECO_ODB=$(ECO_START)/6_final.odb ECO_SPEF=$(ECO_START)/6_final.spef CQE_MODE=$* \
		CQE_SDC=$(abspath constraints/$*.sdc) ECO_TIMING_REPORT=$(FLOW_REPORTS)/eco_timing_before_$*.txt > /dev/null
	test -s $(FLOW_REPORTS)/eco_timing_before_$*.txt

eco-timing-after-%:
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco_timing.tcl) RUN_LOG_NAME_STEM=6_eco_timing_after_$* \
		ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef CQE_MODE=$* \
		CQE_SDC=$(abspath constraints/$*.sdc) ECO_EDIT_TCL=$(FLOW_RESULTS)/eco_edit.tcl \
		ECO_TIMING_REPORT=$(FLOW_REPORTS)/eco_timing_after_$*.txt > /dev/null
	test -s $(FLOW_REPORTS)/eco_timing_after_$*.txt

.PHONY: eco-final eco-flop-check
eco-final: eco-start synth
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/eco.done

# the new flops' clock, gate and chain place, on the ECO's final netlist
ECO_CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
eco-flop-check:
	python3 eco/check_new_flops.py --netlist $(ECO_CHECK_NETLIST) --edit $(FLOW_RESULTS)/eco_edit.json \
		--order $(FLOW_REPORTS)/scan_order.csv --liberty $$(cat $(SYNTH_DIR)/run/libraries.txt)

# the [frozen] table of the ECO level's sign-off, from the stage's lists; the
# committed copy is compared with it by the sign-off's rebuilt check
ECO_FROZEN := $(FLOW_REPORTS)/$(CQE_LEVEL).frozen.toml

.PHONY: eco-frozen
eco-frozen: $(FLOW_RESULTS)/eco.done
	python3 eco/frozen_table.py --edit $(FLOW_RESULTS)/eco_edit.json \
		--displaced $(FLOW_REPORTS)/eco_displaced_fill.txt \
		--start build/flow/results/asap7/cqe/$(FLOW_START_VARIANT)/6_final.def --out $(ECO_FROZEN)

# What changes for the chip top: every arc of each corner's Liberty view that
# moved by more than 1 ps against release 1.1's committed view, and the change
# list (cells added and removed, nets rerouted, the changed chains' lengths and
# scan order). Both go into the level's hand-off set.
ECO_RELEASED_VIEWS := views/$(if $(filter fast,$(CQE_GRADE)),cqe_fast,cqe)

.PHONY: eco-changes
eco-changes:
	test -n "$(CQE_ECO)"
	mkdir -p $(HANDOFF_DIR)
	$(foreach c,slow typ fast,python3 scripts/compare_liberty.py --threshold-ps 1 \
		--out $(HANDOFF_DIR)/liberty_changes_$(c).txt $(ECO_RELEASED_VIEWS)/cqe_$(c).lib $(FLOW_VIEWS)/cqe_$(c).lib &&) true
	python3 scripts/eco_change_list.py --released-def $(ECO_START)/6_final.def --eco-def $(FLOW_RESULTS)/6_final.def \
		--released-chains $(ECO_START_REPORTS)/scan_chains.csv --eco-chains $(FLOW_REPORTS)/scan_chains.csv \
		--released-order $(ECO_START_REPORTS)/scan_order.csv --eco-order $(FLOW_REPORTS)/scan_order.csv \
		--touched $(FLOW_REPORTS)/eco_touched_nets.txt --out $(HANDOFF_DIR)/change_list.rst
	cp $(FLOW_REPORTS)/scan_chains.csv $(FLOW_REPORTS)/scan_order.csv $(HANDOFF_DIR)/
