HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(FLOW_WORK)/$(FLOW_VARIANT)/handoff
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_CLOCKS := core_clk fab_clk
HANDOFF_CORNERS := slow typ fast
HANDOFF_CHECK_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*) \
	$(foreach macro,$(HANDOFF_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
HANDOFF_MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_128x64

# One session of the flow's environment, with the tool given as OPENROAD_EXE.
# The flow's run step pipes its log through tee, so each session is judged by
# the files that it leaves.
HANDOFF_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(HANDOFF_THREADS) run

# The hand-off set: the views first, then the standalone constraints, the
# clock report, the copies, their check and the manifest.
.PHONY: handoff-set
handoff-set: synth
	$(MAKE) --no-print-directory flow-views
	$(MAKE) --no-print-directory handoff-sdc handoff-clocks
	$(MAKE) --no-print-directory handoff-collect
	$(MAKE) --no-print-directory handoff-sdc-check
	$(MAKE) --no-print-directory handoff-manifest

# Standalone SDC of each mode. The committed SDC is read in OpenROAD, as the
# sign-off timing reads it, at the slow and the fast corner, and each port
# budget's reference register becomes its arrival as a number.
.PHONY: handoff-sdc
handoff-sdc:
	test -s $(FLOW_RESULTS)/6_final.def && test -s $(FLOW_RESULTS)/6_final.spef
	mkdir -p $(HANDOFF_WORK)
	$(foreach m,$(HANDOFF_MODES),$(foreach c,slow fast,rm -f $(HANDOFF_WORK)/$(m)_$(c).arrivals && \
		$(HANDOFF_RUN) OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) \
		RUN_LOG_NAME_STEM=9_handoff_sdc_$(m)_$(c) CQE_MODE=$(m) CQE_VIEW_CORNER=$(c) \
		CQE_SDC=$(abspath constraints/$(m).sdc) CQE_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CQE_HANDOFF_WORK=$(HANDOFF_WORK) > /dev/null && \
		test -s $(HANDOFF_WORK)/$(m)_$(c).arrivals &&) \
		tclsh scripts/standalone_sdc.tcl $(m) $(HANDOFF_WORK)/$(m)_slow.sdc $(HANDOFF_WORK)/$(m)_slow.arrivals \
		$(HANDOFF_WORK)/$(m)_fast.arrivals $(HANDOFF_WORK)/cqe_$(m).sdc &&) true

# The standalone SDC in a fresh timing session with the kit's libraries, the
# final netlist and its parasitics from the hand-off folder alone.
.PHONY: handoff-sdc-check
handoff-sdc-check:
	mkdir -p $(HANDOFF_WORK)
	@$(foreach m,$(HANDOFF_MODES),CQE_SDC=$(HANDOFF_DIR)/cqe_$(m).sdc CQE_NETLIST=$(HANDOFF_DIR)/cqe.v \
		CQE_SPEF=$(HANDOFF_DIR)/cqe_slow.spef CQE_LIBS="$(HANDOFF_CHECK_LIBS)" CQE_CLOCKS="$(HANDOFF_CLOCKS)" \
		CQE_VERDICT=$(HANDOFF_DIR)/sdc_check_$(m).txt \
		sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/check_sdc.tcl \
		> $(HANDOFF_WORK)/sdc_check_$(m).log 2>&1 || { cat $(HANDOFF_DIR)/sdc_check_$(m).txt 2>/dev/null \
		|| tail -5 $(HANDOFF_WORK)/sdc_check_$(m).log; echo "HANDOFF SDC CHECK FAILED: $(m), see $(HANDOFF_WORK)/sdc_check_$(m).log"; \
		exit 1; }; cat $(HANDOFF_DIR)/sdc_check_$(m).txt;)

# Clock report: insertion delay, skew and clock-pin slew of each clock at SS,
# TT and FF, one session a corner. It fails on a clock pin over a clock-path
# slew limit of the SDC and on a register that no clock reaches.
HANDOFF_CLOCK_REPORT = $(FLOW_REPORTS)/clock_report.txt

.PHONY: handoff-clocks
handoff-clocks: $(FLOW_VIEWS)/sdc/func.sdc
	test -s $(FLOW_RESULTS)/6_final.odb && test -s $(FLOW_RESULTS)/6_final.spef
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_CLOCK_REPORT)
	$(foreach c,$(HANDOFF_CORNERS),rm -f $(HANDOFF_WORK)/clocks_$(c).txt && \
		$(HANDOFF_RUN) OPENROAD_EXE=$(FLOW_PNR) RUN_SCRIPT=$(abspath flow/clock_report.tcl) \
		RUN_LOG_NAME_STEM=9_clock_report_$(c) CQE_VIEW_CORNER=$(c) CQE_SDC=$(FLOW_VIEWS)/sdc/func.sdc \
		CQE_SPEF=$(FLOW_RESULTS)/6_final.spef CQE_CLOCK_ROWS=$(HANDOFF_WORK)/clocks_$(c).txt > /dev/null;) true
	{ echo 'clock insertion delay and clock-pin slew of the routed block, func mode (ps)'; \
	  echo 'nominal delays from an ideal edge at the clock port, to every register and SRAM clock pin'; \
	  echo; \
	  printf '%-5s %-9s %6s %7s %7s %7s %6s %9s %7s  %s\n' corner clock sinks min mean max skew max_slew limit 'slowest clock pin'; \
	  cat $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(c).txt) | sed -n 's/^ROW //p'; \
	  echo; echo 'largest slew on the clock network, buffers and gates included'; \
	  cat $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(c).txt) \
	    | awk '$$1 == "TREE" { printf "%-5s %-9s %7.1f  %s\n", $$2, $$3, $$4, $$5 }'; \
	  echo; \
	  cat $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(c).txt) | grep '^FAIL' || true; \
	  for c in $(HANDOFF_CORNERS); do grep -qx "DONE $$c" $(HANDOFF_WORK)/clocks_$$c.txt \
	    || echo "FAIL $$c: the session left no complete rows, see its log 9_clock_report_$$c.log"; done; \
	} > $(HANDOFF_CLOCK_REPORT).new 2>/dev/null
	if grep -q '^FAIL' $(HANDOFF_CLOCK_REPORT).new; then echo 'CLOCK REPORT FAILED' >> $(HANDOFF_CLOCK_REPORT).new; \
		else echo 'CLOCK REPORT PASSED' >> $(HANDOFF_CLOCK_REPORT).new; fi
	mv $(HANDOFF_CLOCK_REPORT).new $(HANDOFF_CLOCK_REPORT)
	cat $(HANDOFF_CLOCK_REPORT)
	grep -qx 'CLOCK REPORT PASSED' $(HANDOFF_CLOCK_REPORT)

# Copies into one folder, with the threshold mix of each netlist and the
# routed layout. Nothing is linked, so a later layout can't change the set.
HANDOFF_SYNTH_NETLIST ?= $(SYNTH_DIR)/cqe.v

.PHONY: handoff-collect
handoff-collect:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/6_final.odb $(HANDOFF_DIR)/cqe.odb
	cp $(addprefix $(FLOW_VIEWS)/,cqe.def cqe.gds cqe.lef cqe.v pin_order.csv) $(HANDOFF_DIR)/
	cp $(foreach c,$(HANDOFF_CORNERS),$(FLOW_VIEWS)/cqe_$(c).lib $(FLOW_VIEWS)/cqe_$(c).spef) $(HANDOFF_DIR)/
	cp $(foreach m,$(HANDOFF_MODES),$(HANDOFF_WORK)/cqe_$(m).sdc) $(HANDOFF_DIR)/
	cp $(HANDOFF_CLOCK_REPORT) $(HANDOFF_DIR)/clock_report.txt
	python3 scripts/vt_mix.py $(HANDOFF_SYNTH_NETLIST) --top cqe --out $(HANDOFF_DIR)/vt_mix_synth.txt > /dev/null
	python3 scripts/vt_mix.py $(FLOW_RESULTS)/6_final.v --top cqe --out $(HANDOFF_DIR)/vt_mix_final.txt > /dev/null
	python3 scripts/vt_mix.py $(FLOW_RESULTS)/6_final.def --out $(HANDOFF_DIR)/vt_mix_layout.txt > /dev/null
	tail -n 1 $(HANDOFF_DIR)/vt_mix_*.txt

# manifest: every file with its size and checksum, and the commit of the build.
# build/ may link outside the checkout, so git is asked from the project's root.
.PHONY: handoff-manifest
handoff-manifest:
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) && cd $(HANDOFF_DIR) && { \
	  echo "cqe hand-off set, built from commit $$commit"; \
	  if [ -n "$$changes" ]; then echo 'the work tree had uncommitted changes:'; \
	    echo "$$changes" | sed 's/^/  /'; else echo 'the work tree was clean'; fi; \
	  echo; printf '%-22s %12s  %s\n' file bytes sha256; \
	  for file in $$(ls | grep -vx MANIFEST.txt); do \
	    printf '%-22s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); done; \
	} > MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt
