FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/cqe/$(FLOW_VARIANT)
FLOW_NETLIST ?= $(SYNTH_DIR)/cqe.v
FLOW_SDC ?= constraints/func.sdc
FLOW_PNR := /usr/local/bin/laypnr
FLOW_THREADS := 8
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/cqe/$(FLOW_VARIANT)
FLOW_VIEWS := $(FLOW_RESULTS)/views

# The netlist comes from synthesis, so the flow is told with -o never to
# remake its own. A netlist or constraints of new content drop the synthesis
# database instead; a new date alone, as in a fresh checkout, does not.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG_FILE)) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(FLOW_PNR) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/netlist.sha: STAMP_INPUTS = $(FLOW_NETLIST)
$(FLOW_RESULTS)/constraints.sha: STAMP_INPUTS = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_RESULTS)/netlist.sha
	mkdir -p $(@D)
	cp $(FLOW_NETLIST) $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_RESULTS)/constraints.sha
	mkdir -p $(@D)
	cp $(FLOW_SDC) $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

.PHONY: flow-input flow-floorplan flow-place flow-cts flow-grt flow-route flow-final
flow-input: $(FLOW_NETLIST)
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

flow-floorplan: flow-input
	$(FLOW_MAKE) floorplan

flow-place: flow-input
	$(FLOW_MAKE) place

flow-cts: flow-input
	$(FLOW_MAKE) cts

flow-grt: flow-input
	$(FLOW_MAKE) grt

flow-route: flow-input
	$(FLOW_MAKE) route

# final report with extraction, the final DEF and netlist, and the GDS merge;
# an ECO level's final layout comes from its ECO stage
ifeq ($(CQE_ECO),)
flow-final: flow-input
	$(FLOW_MAKE) finish
else
flow-final: eco-final
endif

# Hook scripts are no prerequisites of the flow's steps: after a change, the
# stage that runs the hook is cleaned, and the flow restarts from there.
.PHONY: flow-clean-floorplan flow-clean-place flow-clean-cts flow-clean-grt flow-clean-route flow-clean-final
flow-clean-floorplan:
	$(FLOW_MAKE) clean_floorplan clean_place clean_cts clean_route clean_finish
flow-clean-place:
	$(FLOW_MAKE) clean_place clean_cts clean_route clean_finish
flow-clean-cts:
	$(FLOW_MAKE) clean_cts clean_route clean_finish
flow-clean-grt:
	$(FLOW_MAKE) clean_route clean_finish
flow-clean-route:
	rm -f $(addprefix $(FLOW_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
	$(FLOW_MAKE) clean_finish
flow-clean-final:
	$(FLOW_MAKE) clean_finish

# The router's database can't be read by the open tools: the placed layout
# goes to them and to the early sign-off as DEF.
# An ECO level has no placement stage of its own: its placed layout is its
# final one with the signal wires left out.
FLOW_PLACED_ODB := $(if $(CQE_ECO),$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/3_place.odb)
FLOW_PLACED_WIRES := $(if $(CQE_ECO),source $(abspath eco/no_wires.tcl),)

$(FLOW_WORK)/$(FLOW_VARIANT)/placed.def: $(FLOW_PLACED_ODB)
	mkdir -p $(@D)
	printf 'read_db %s\n%s\nwrite_def %s\n' $< '$(FLOW_PLACED_WIRES)' $@ > $(FLOW_WORK)/$(FLOW_VARIANT)/write_placed_def.tcl
	$(FLOW_PNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_WORK)/$(FLOW_VARIANT)/write_placed_def.tcl \
		> $(FLOW_WORK)/$(FLOW_VARIANT)/write_placed_def.log 2>&1

.PHONY: flow-placed-def flow-check flow-picture
flow-placed-def: $(FLOW_WORK)/$(FLOW_VARIANT)/placed.def

# An ECO level's check holds its scan enable nets to the released final
# layout's loads: every pin of a net in the released final netlist but its
# driver, for the nets that reach a scan enable pin.
FLOW_SCAN_EN_START := $(if $(CQE_ECO),$(FLOW_WORK)/$(FLOW_VARIANT)/released_scan_enable_loads.txt)

$(FLOW_WORK)/$(FLOW_VARIANT)/released_scan_enable_loads.txt: $(FLOW_WORK)/results/asap7/cqe/$(FLOW_START_VARIANT)/6_final.v
	mkdir -p $(@D)
	grep -o '\.[A-Za-z0-9_]*([^) ]*' $< | sed 's/^\.[A-Za-z0-9_]*(//' | sort | uniq -c \
		| awk '{ print $$2, $$1 - 1 }' > $@.all
	grep -o '\.SE([^) ]*' $< | sed 's/^\.SE(//' | sort -u > $@.enable
	awk 'NR == FNR { enable[$$1] = 1; next } $$1 in enable' $@.enable $@.all > $@
	rm -f $@.all $@.enable
	test -s $@

# It also takes off the cell area that the released flow added after
# placement, measured by the same check on the released placed and final
# layouts, whose own verdicts are not used here.
FLOW_CELLS_AFTER_PLACEMENT_FILE := $(if $(CQE_ECO),$(FLOW_WORK)/$(FLOW_VARIANT)/released_cells_after_placement.txt)

$(FLOW_WORK)/$(FLOW_VARIANT)/released_cells_after_placement.txt: $(FLOW_WORK)/$(FLOW_START_VARIANT)/placed.def \
		$(FLOW_WORK)/results/asap7/cqe/$(FLOW_START_VARIANT)/6_final.def
	mkdir -p $(@D)
	for def in $^; do \
	  FLOW_DEF=$$def FLOW_CONFIG=$(abspath flow/config.mk) openroad -exit -no_init -threads $(FLOW_THREADS) \
	    scripts/check_floorplan.tcl 2>/dev/null | sed -n 's/.*utilization [0-9.]*% (cells \([0-9]*\) um2.*/\1/p'; \
	done > $@.areas
	test $$(wc -l < $@.areas) -eq 2
	awk 'NR == 1 { placed = $$1 } NR == 2 { print $$1 - placed }' $@.areas > $@
	rm -f $@.areas
	test -s $@

ifneq ($(CQE_ECO),)
$(FLOW_WORK)/$(FLOW_START_VARIANT)/placed.def:
	$(MAKE) --no-print-directory flow-placed-def CQE_ECO=
endif

flow-check: $(FLOW_WORK)/$(FLOW_VARIANT)/placed.def $(FLOW_SCAN_EN_START) $(FLOW_CELLS_AFTER_PLACEMENT_FILE)
	FLOW_DEF=$< FLOW_SCAN_EN_START=$(FLOW_SCAN_EN_START) \
		FLOW_CELLS_AFTER_PLACEMENT=$(if $(CQE_ECO),$$(cat $(FLOW_CELLS_AFTER_PLACEMENT_FILE))) \
		FLOW_CONFIG=$(abspath $(FLOW_CONFIG_FILE)) FLOW_PENDING=$(wildcard tb/pending) \
		openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl
	$(if $(CQE_AREA),python3 scripts/region_density.py $< --config $(FLOW_CONFIG_FILE))

flow-picture: $(FLOW_WORK)/$(FLOW_VARIANT)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_PICTURE=$(FLOW_WORK)/$(FLOW_VARIANT)/placed.png \
		FLOW_PICTURE_RESOLUTION=0.25 openroad -exit -no_init scripts/layout_picture.tcl

# the README's pictures, from the routed DEF, with the signal wires on M4 and M5
.PHONY: flow-picture-final
flow-picture-final:
	test -s $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_PICTURE=$(abspath doc/layout$(if $(CQE_AREA),_$(CQE_AREA)).png) \
		FLOW_PICTURE_RESOLUTION=0.28 FLOW_PICTURE_LAYERS="M4 M5" openroad -exit -no_init scripts/layout_picture.tcl

# Hand-off views, one corner a session: Liberty, the clock-pin slew and the
# parasitics of each corner, the abstract, the threshold mix of the final
# netlist, and copies of the netlist, DEF, GDS, mode constraints, pin order
# and scan chains. Each session is judged by the files that it leaves as well
# as by its exit code.
FLOW_VIEW_CORNERS := slow fast typ

$(FLOW_VIEWS)/sdc/func.sdc: constraints/func.sdc constraints/common.tcl
	mkdir -p $(@D)
	cp constraints/func.sdc $@
	grep -v set_driving_cell constraints/common.tcl > $(@D)/common.tcl

.PHONY: flow-views
flow-views: flow-final $(FLOW_VIEWS)/sdc/func.sdc
	mkdir -p $(FLOW_VIEWS)
	rm -f $(foreach c,$(FLOW_VIEW_CORNERS),$(FLOW_VIEWS)/cqe_$(c).lib $(FLOW_VIEWS)/cqe_$(c).spef) $(FLOW_VIEWS)/cqe.lef
	$(foreach c,$(FLOW_VIEW_CORNERS),$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/views.tcl) \
		RUN_LOG_NAME_STEM=7_views_$(c) CQE_VIEW_CORNER=$(c) CQE_VIEWS_DIR=$(FLOW_VIEWS) \
		CQE_VIEW_SDC=$(FLOW_VIEWS)/sdc/func.sdc > /dev/null && \
		test -s $(FLOW_VIEWS)/cqe_$(c).lib && test -s $(FLOW_VIEWS)/cqe_$(c).spef &&) true
	test -s $(FLOW_VIEWS)/cqe.lef
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_VIEWS)/cqe.v
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_VIEWS)/cqe.def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/cqe.gds
	cp constraints/func.sdc constraints/shift.sdc constraints/common.tcl $(FLOW_VIEWS)/
	{ echo '# generated by make views'; cat $(FLOW_REPORTS)/pin_order.csv; } > $(FLOW_VIEWS)/pin_order.csv
	cp $(FLOW_REPORTS)/scan_chains.csv $(FLOW_REPORTS)/scan_order.csv $(FLOW_VIEWS)/
	python3 scripts/vt_mix.py $(FLOW_RESULTS)/6_final.v --top cqe --out $(FLOW_VIEWS)/vt_mix.txt
	cat $(FLOW_REPORTS)/7_views_clock_*.rpt

# Checks of the routed layout in each mode: gaps and queries that match
# nothing in the constraints, slack at both corners, placement and macros,
# supply pins, unrouted nets and router markers. Findings that the pending
# list names are reported and pass.
FLOW_CHECK_STEM ?= 6_final
FLOW_MODES := func shift

# FLOW_BUILT=1 takes the final layout as built, for checks that run side by
# side once it is.
.PHONY: flow-route-check
flow-route-check: $(if $(FLOW_BUILT),,flow-final)
	$(foreach m,$(FLOW_MODES),rm -f $(FLOW_REPORTS)/route_check_$(m).txt && \
		$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/route_check.tcl) RUN_LOG_NAME_STEM=8_route_check_$(m) \
		CQE_MODE=$(m) CQE_SDC=$(abspath constraints/$(m).sdc) CQE_CHECK_STEM=$(FLOW_CHECK_STEM) CQE_LEVEL=$(CQE_LEVEL) \
		CQE_PENDING=$(abspath $(wildcard tb/pending)) > /dev/null &&) true
	cat $(foreach m,$(FLOW_MODES),$(FLOW_REPORTS)/route_check_$(m).txt)
	$(foreach m,$(FLOW_MODES),grep -q '^ROUTE CHECK PASSED' $(FLOW_REPORTS)/route_check_$(m).txt &&) true

# global-route congestion at the witness channel mouths and over the banks
.PHONY: flow-mouths
flow-mouths:
	test -s $(FLOW_RESULTS)/5_1_grt.odb
	CQE_GRT_DB=$(FLOW_RESULTS)/5_1_grt.odb CQE_MOUTH_REPORT=$(FLOW_REPORTS)/mouth_congestion.txt \
		$(FLOW_PNR) -exit -no_init -threads $(FLOW_THREADS) $(abspath flow/mouth_congestion.tcl) > /dev/null
	cat $(FLOW_REPORTS)/mouth_congestion.txt

# constraints and taps of the placed layout, before routing
.PHONY: flow-early
flow-early: $(FLOW_WORK)/$(FLOW_VARIANT)/placed.def
	signoff run signoff/$(CQE_LEVEL).toml --early $<

# Continuous integration: synthesis, the flow at full size through routing,
# the final report and the GDS, then the checks of the routed layout in both
# modes, the floorplan and scan targets, the early sign-off, the proof that
# the routed netlist equals the RTL and the threshold mix. The checks run side
# by side, each printing its output when it ends; every check runs, and any
# failure fails the target.
FLOW_CI_CHECKS := flow-route-check flow-check flow-early equiv-layout flow-vtmix

.PHONY: flow-ci
flow-ci: synth
	$(MAKE) --no-print-directory flow-final
	$(MAKE) --no-print-directory --keep-going --jobs=$(words $(FLOW_CI_CHECKS)) --output-sync=target \
		FLOW_BUILT=1 LAYOUT_NETLIST=$(FLOW_RESULTS)/6_final.v $(FLOW_CI_CHECKS)

# threshold mix of the final netlist and of the routed database, fill and repair cells included
.PHONY: flow-vtmix
flow-vtmix:
	python3 scripts/vt_mix.py $(FLOW_RESULTS)/6_final.v --top cqe --out $(FLOW_REPORTS)/vt_mix_netlist.txt
	python3 scripts/vt_mix.py $(FLOW_RESULTS)/6_final.def --out $(FLOW_REPORTS)/vt_mix_layout.txt

# Sign-off of the final layout: the views first, then the whole run.
.PHONY: flow-signoff flow-signoff-run
flow-signoff: synth
	$(MAKE) --no-print-directory flow-views
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory flow-route-check
	$(MAKE) --no-print-directory flow-signoff-run

# the whole sign-off run on the layout as built; add --record or --release here
SIGNOFF_ARGS ?= -j 8
flow-signoff-run:
	signoff run signoff/$(CQE_LEVEL).toml $(SIGNOFF_ARGS)
