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

# Sign-off of every level from a clean checkout, in the order cqe, cqe_fast,
# cqe_eco1, cqe_fast_eco1 and cqe_compact: each level's hand-off set and own
# checks, then its whole sign-off run. Only one whole run goes at a time, and
# each level's checks are built while the previous level's run goes. Every
# step runs, and any failure fails the target at the end. The model's tests in
# the fault runs need the listed Python packages, which are checked first.
SIGNOFF_LEVELS := cqe cqe_fast cqe_eco1 cqe_fast_eco1 cqe_compact
SIGNOFF_CHECKS := handoff flow-check flow-route-check scan-shift xcheck gate-edge

signoff: signoff-clear
	python3 scripts/check_python.py
	status=0; \
	previous=; \
	for level in $(SIGNOFF_LEVELS); do \
	  case $$level in *_fast*) grade=fast ;; *) grade=base ;; esac; \
	  case $$level in *_eco1) eco=eco1 ;; *) eco= ;; esac; \
	  case $$level in *_compact) area=compact ;; *) area= ;; esac; \
	  $(MAKE) --no-print-directory signoff-checks CQE_GRADE=$$grade CQE_ECO=$$eco CQE_AREA=$$area || status=1; \
	  if [ -n "$$previous" ]; then \
	    wait $$run || { echo "signoff: the sign-off run of $$previous failed"; status=1; }; \
	    cat build/signoff/$$previous.log; \
	  fi; \
	  $(MAKE) --no-print-directory flow-signoff-run CQE_GRADE=$$grade CQE_ECO=$$eco CQE_AREA=$$area > build/signoff/$$level.log 2>&1 & run=$$!; \
	  previous=$$level; \
	done; \
	wait $$run || { echo "signoff: the sign-off run of $$previous failed"; status=1; }; \
	cat build/signoff/$$previous.log; \
	exit $$status

# A run started in the background ignores the interrupt that stops make, and
# signoff starts each tool in a process group of its own, so parts of an
# aborted make signoff can go on writing into build/signoff/LEVEL. The next run
# would then stop on the folder's lock or on files that it did not write, or
# mix the old results into its own. Every process of this user that works in
# such a folder, holds a file open there or names it on its command line is
# stopped first, with its process group where it leads one, and the folders
# are then removed.
define SIGNOFF_LEFTOVERS
import os, signal, sys, time
folders = {os.path.realpath(path): path for path in sys.argv[1:]}
own = set()
pid = os.getpid()
while pid > 1:
    own.add(pid)
    with open(f"/proc/{pid}/stat") as stat:
        pid = int(stat.read().rsplit(")", 1)[1].split()[1])
own_groups = {os.getpgid(pid) for pid in own}

def inside(path):
    return [folder for folder in folders if path == folder or path.startswith(folder + "/")]

def writers():
    found = {}
    for name in os.listdir("/proc"):
        if not name.isdigit() or int(name) in own:
            continue
        proc = f"/proc/{name}"
        try:
            if os.stat(proc).st_uid != os.getuid():
                continue
            cwd = os.readlink(f"{proc}/cwd").removesuffix(" (deleted)")
            paths = [cwd]
            paths += [os.readlink(f"{proc}/fd/{fd}") for fd in os.listdir(f"{proc}/fd")]
            with open(f"{proc}/cmdline", "rb") as cmdline:
                words = cmdline.read().decode(errors="replace").replace("\0", " ").replace("=", " ").split()
        except (OSError, ValueError):
            continue
        paths += [os.path.join(cwd, word) for word in words if "signoff" in word]
        hits = {folder for path in paths if path.startswith("/") for folder in inside(os.path.realpath(path.removesuffix(" (deleted)")))}
        if hits:
            found[int(name)] = (" ".join(words)[:80], sorted(folders[hit] for hit in hits))
    return found

for attempt in range(6):
    found = writers()
    if not found:
        sys.exit(0)
    for pid, (command, hits) in found.items():
        print(f"signoff: stopping process {pid} ({command}), which uses {', '.join(hits)}")
        try:
            group = os.getpgid(pid)
            if group == pid and group not in own_groups:
                os.killpg(group, signal.SIGKILL if attempt else signal.SIGTERM)
            else:
                os.kill(pid, signal.SIGKILL if attempt else signal.SIGTERM)
        except ProcessLookupError:
            pass
    time.sleep(5)
sys.exit("signoff: processes still use " + ", ".join(sorted({hit for _, hits in writers().values() for hit in hits})))
endef
export SIGNOFF_LEFTOVERS

.PHONY: signoff-clear
signoff-clear:
	mkdir -p build/signoff
	python3 -c "$$SIGNOFF_LEFTOVERS" $(addprefix build/signoff/,$(SIGNOFF_LEVELS))
	rm -rf $(addprefix build/signoff/,$(SIGNOFF_LEVELS))

# ECO levels also check the new flops' clock, gate and chain place, and
# write the frozen table that their sign-off compares with the committed one
.PHONY: signoff-checks
signoff-checks:
	status=0; \
	for step in $(SIGNOFF_CHECKS) $(if $(CQE_ECO),eco-flop-check eco-frozen); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step of $(CQE_LEVEL) failed"; status=1; }; \
	done; \
	exit $$status

# everything that runs on each landing; the last line counts the steps
ci:
	bash scripts/ci.sh
