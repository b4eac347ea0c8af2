.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

include tools/synth.mk
-include tools/flow.mk
include tools/handoff.mk
include eco/eco.mk

# reference model: the committed cases must match it
.PHONY: model
model:
	python3 model/gen_cases.py --check

# The testbench's simulator commands live with the tools.
include tools/sim.mk

# own checks: scan shift through the chains and the four-state run
include tools/checks.mk

.PHONY: bench
bench: sim-bench

# layout, from the synthesized netlist on
.PHONY: floorplan place cts route final views signoff ci
floorplan: flow-floorplan
place: flow-place
cts: flow-cts
route: flow-route
final: flow-final
views: flow-views

# the hand-off set for chip integration, in build/handoff
.PHONY: handoff
handoff: handoff-set

# Sign-off from a clean checkout, for the level cqe (grade base) and then the
# level cqe_fast (grade fast): the hand-off set and the own checks of the
# layout and the netlists, then the whole sign-off run. The whole sign-off
# runs one level at a time, and cqe_fast's set and checks are built while
# cqe's sign-off runs. Every step runs, and any failure fails the target at
# the end.
SIGNOFF_CHECKS := handoff flow-check flow-route-check scan-shift xcheck gate-edge

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-checks CQE_GRADE=base || status=1; \
	mkdir -p build/signoff; \
	$(MAKE) --no-print-directory flow-signoff-run CQE_GRADE=base > build/signoff/cqe.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-checks CQE_GRADE=fast || status=1; \
	wait $$base || { echo "signoff: the sign-off run of cqe failed"; status=1; }; \
	cat build/signoff/cqe.log; \
	$(MAKE) --no-print-directory flow-signoff-run CQE_GRADE=fast || { echo "signoff: the sign-off run of cqe_fast failed"; status=1; }; \
	exit $$status

.PHONY: signoff-checks
signoff-checks:
	status=0; \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step of $(CQE_LEVEL) failed"; status=1; }; \
	done; \
	exit $$status

# everything that runs on each landing; the last line counts the steps
ci:
	bash scripts/ci.sh
