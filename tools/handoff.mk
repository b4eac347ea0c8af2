HANDOFF_DIR ?= build/handoff/$(CQE_LEVEL)
HANDOFF_WORK = $(FLOW_WORK)/$(FLOW_VARIANT)/handoff
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_CLOCKS := core_clk fab_clk
HANDOFF_CORNERS := slow typ fast
HANDOFF_SESSIONS := $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(m)_$(c)))
HANDOFF_MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_128x64

# The kit's libraries of one corner, as the flow reads them. The kit also
# ships a later SIMPLE RVT FF file with the same cells, which is left out.
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_PROCESS_slow := SS
HANDOFF_PROCESS_typ := TT
HANDOFF_PROCESS_fast := FF
handoff_libraries = $(filter-out %_250407.lib.gz,$(wildcard \
	$(HANDOFF_KIT)/asap7sc7p5t_*_[RL]VT_$(HANDOFF_PROCESS_$(1))_nldm_2*.lib*)) \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_KIT)/$(macro).lib)

# One session of the flow's environment, with the tool given as OPENROAD_EXE.
# The flow's run step pipes its log through tee, so each session is judged by
# the files that it leaves.
HANDOFF_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG_FILE)) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(HANDOFF_THREADS) run

# The hand-off set: the views first, then the standalone constraints, the
# clock report, the copies, their check and the manifest.
.PHONY: handoff-set
handoff-set: synth
	$(MAKE) --no-print-directory flow-views
	$(MAKE) --no-print-directory handoff-sdc handoff-clocks
	$(MAKE) --no-print-directory handoff-collect
	$(if $(CQE_ECO),$(MAKE) --no-print-directory eco-changes)
	$(MAKE) --no-print-directory handoff-sdc-check
	$(MAKE) --no-print-directory handoff-manifest

# Standalone SDC of each mode and corner. The committed SDC is read in
# OpenROAD at one corner a session, as the sign-off timing reads it, and each
# port budget's reference register becomes its arrival at that corner as a
# number. The session also keeps the slack at every port, which the check
# compares. The six sessions run three at a time.
HANDOFF_JOBS := 3
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff-sdc
handoff-sdc:
	test -s $(FLOW_RESULTS)/6_final.def && test -s $(FLOW_RESULTS)/6_final.spef
	mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(addprefix handoff-sdc-session-,$(HANDOFF_SESSIONS))

handoff-sdc-session-%:
	rm -f $(addprefix $(HANDOFF_WORK)/,$*.arrivals $*.slacks cqe_$*.sdc)
	$(HANDOFF_RUN) OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) \
		RUN_LOG_NAME_STEM=9_handoff_sdc_$* CQE_MODE=$(call handoff_mode,$*) CQE_VIEW_CORNER=$(call handoff_corner,$*) \
		CQE_SDC=$(abspath constraints/$(call handoff_mode,$*).sdc) CQE_SPEF=$(FLOW_RESULTS)/6_final.spef \
		CQE_HANDOFF_WORK=$(HANDOFF_WORK) > /dev/null
	test -s $(HANDOFF_WORK)/$*.arrivals && test -s $(HANDOFF_WORK)/$*.slacks
	CQE_LEVEL=$(CQE_LEVEL) tclsh scripts/standalone_sdc.tcl $(call handoff_mode,$*) $(call handoff_corner,$*) \
		$(HANDOFF_WORK)/$*.sdc $(HANDOFF_WORK)/$*.arrivals $(HANDOFF_WORK)/cqe_$*.sdc

# Each standalone SDC in a fresh timing session with the kit's libraries of
# its corner, the final netlist and that corner's parasitics from the hand-off
# folder alone, three sessions at a time. Every session runs, and the target
# fails at the end if any of them failed.
handoff-check-session-%:
	@rm -f $(HANDOFF_WORK)/sdc_check_$*.txt; \
	CQE_SDC=$(HANDOFF_DIR)/cqe_$*.sdc CQE_NETLIST=$(HANDOFF_DIR)/cqe.v \
	CQE_SPEF=$(HANDOFF_DIR)/cqe_$(call handoff_corner,$*).spef \
	CQE_LIBS="$(call handoff_libraries,$(call handoff_corner,$*))" \
	CQE_CLOCKS="$(HANDOFF_CLOCKS)" CQE_REFERENCE=$(HANDOFF_WORK)/$*.slacks \
	CQE_VERDICT=$(HANDOFF_WORK)/sdc_check_$*.txt \
	sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/check_sdc.tcl \
	> $(HANDOFF_WORK)/sdc_check_$*.log 2>&1 \
	|| grep -qs '^HANDOFF SDC CHECK FAILED' $(HANDOFF_WORK)/sdc_check_$*.txt \
	|| echo "FAIL $*: the session stopped without a verdict, see $(HANDOFF_WORK)/sdc_check_$*.log" \
	>> $(HANDOFF_WORK)/sdc_check_$*.txt

.PHONY: handoff-sdc-check
handoff-sdc-check:
	@test -d $(HANDOFF_DIR) || { echo "HANDOFF SDC CHECK FAILED: no hand-off set in $(HANDOFF_DIR)"; exit 1; }
	mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(addprefix handoff-check-session-,$(HANDOFF_SESSIONS))
	@failed=""; \
	for session in $(HANDOFF_SESSIONS); do \
	  file=$(HANDOFF_WORK)/sdc_check_$$session.txt; \
	  if ! grep -qs '^HANDOFF SDC CHECK PASSED' $$file || grep -qs '^FAIL' $$file; then \
	    failed="$$failed $$session"; \
	    [ -s $$file ] || echo "FAIL $$session: the session left no verdict" > $$file; \
	  fi; \
	  cat $$file; \
	done > $(HANDOFF_DIR)/sdc_check.txt; \
	if [ -z "$$failed" ]; then echo "HANDOFF SDC CHECK PASSED: $(CQE_LEVEL), sessions $(HANDOFF_SESSIONS)"; \
	else echo "HANDOFF SDC CHECK FAILED: $(CQE_LEVEL), sessions$$failed"; \
	fi >> $(HANDOFF_DIR)/sdc_check.txt; \
	cat $(HANDOFF_DIR)/sdc_check.txt; \
	[ -z "$$failed" ]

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
	cp $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/cqe_$(session).sdc) $(HANDOFF_DIR)/
	cp $(HANDOFF_CLOCK_REPORT) $(HANDOFF_DIR)/clock_report.txt
	python3 scripts/vt_mix.py $(HANDOFF_SYNTH_NETLIST) --top cqe --out $(HANDOFF_DIR)/vt_mix_synth.txt > /dev/null
	python3 scripts/vt_mix.py $(FLOW_RESULTS)/6_final.v --top cqe --out $(HANDOFF_DIR)/vt_mix_final.txt > /dev/null
	python3 scripts/vt_mix.py $(FLOW_RESULTS)/6_final.def --out $(HANDOFF_DIR)/vt_mix_layout.txt > /dev/null
	tail -n 1 $(HANDOFF_DIR)/vt_mix_*.txt

# manifest: the level, every file with its size and checksum, and the commit
# of the build. build/ may link outside the checkout, so git is asked from the
# project's root.
.PHONY: handoff-manifest
handoff-manifest:
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) && cd $(HANDOFF_DIR) && { \
	  echo "$(CQE_LEVEL) hand-off set (CQE_GRADE=$(CQE_GRADE), layout $(FLOW_VARIANT)), built from commit $$commit"; \
	  if [ -n "$$changes" ]; then echo 'the work tree had uncommitted changes:'; \
	    echo "$$changes" | sed 's/^/  /'; else echo 'the work tree was clean'; fi; \
	  echo; printf '%-22s %12s  %s\n' file bytes sha256; \
	  for file in $$(ls | grep -vx MANIFEST.txt); do \
	    printf '%-22s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); done; \
	} > MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt

# Both levels' sets, one after the other. Each runs to its end, and the
# target fails if either failed.
HANDOFF_GRADES := base fast

.PHONY: handoff-all
handoff-all:
	status=0; \
	for grade in $(HANDOFF_GRADES); do \
	  $(MAKE) --no-print-directory handoff CQE_GRADE=$$grade || { echo "handoff-all: CQE_GRADE=$$grade failed"; status=1; }; \
	done; \
	exit $$status
