.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

include tools/synth.mk
-include tools/flow.mk
include tools/handoff.mk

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
# level cqe_fast (grade fast): the hand-off set, the own checks of the layout
# and the netlists, then the whole sign-off run. Every step runs, and any
# failure fails the target at the end.
SIGNOFF_GRADES := base fast
SIGNOFF_STEPS := handoff flow-check flow-route-check scan-shift xcheck gate-edge flow-signoff-run

signoff:
	status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step CQE_GRADE=$$grade || { echo "signoff: $$step of grade $$grade failed"; status=1; }; \
	  done; \
	done; \
	exit $$status

# everything that runs on each landing; the last line counts the steps
ci:
	bash scripts/ci.sh
