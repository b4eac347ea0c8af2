Recorded sign-off and release of release 1.2
============================================

Recorded run: ``make signoff`` of all four levels
-------------------------------------------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a clean clone of commit 738bc14 with an empty ``build/`` (a link to an empty folder under ``/var/cache``), 19:31:58 to 22:28:43, one command, exit 0. No step was taken by hand, and nothing stood in ``signoff/pending``. The command cleared the four sign-off folders (no process used them), built each level's hand-off set and own checks, and ran the whole sign-offs one at a time in the order ``cqe``, ``cqe_fast``, ``cqe_eco1``, ``cqe_fast_eco1``, each level's checks building while the previous level's sign-off ran. The ECO levels were built by the ECO stage on the released routed databases that the same command had rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``cqe``
     - ``cqe_fast``
     - ``cqe_eco1``
     - ``cqe_fast_eco1``
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - sign-off ended
     - 20:25:49
     - 20:59:31
     - 21:46:18
     - 22:28:43
   * - setup slack at SS, hold slack at FF (ps)
     - +41.0, +9.2
     - +23.5, +6.5
     - +35.3, +9.2
     - +23.5, +6.7
   * - power at TT on the workload (mW)
     - 175.6
     - 191.4
     - 175.7
     - 191.5
   * - placed cells without fill and taps; synthesized cells
     - 82,107; 74,950
     - 83,973; 76,805
     - 82,344; 73,383
     - 84,196; 76,215
   * - static IR drop
     - 0.91%
     - 0.98%
     - 0.91%
     - 0.98%
   * - workload (nonzeros per lane per cycle)
     - 0.8426
     - 0.8387
     - 0.8426
     - 0.8387
   * - coverage (lines, branches); mutants caught
     - 100%, 98.4%; 29 of 30
     - 100%, 98.4%; 29 of 30
     - 100%, 98.5%; 29 of 30
     - 100%, 98.5%; 29 of 30
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - not frozen
     - not frozen
     - 338, 101, 0, 0; 729
     - 321, 98, 0, 0; 703
   * - faults
     - 10 of 10
     - 10 of 10
     - 12 of 12
     - 12 of 12

Each of the four passed every check that applies to it: lock, rebuilt (the committed views equal the build; for the ECO levels also the LEF abstract and pin order of release 1.1 and the built frozen table), placement, size, structure, grid, design, equivalence, RTL, crossings, parasitics, electrical, corners, slack in both modes at SS, TT and FF, routing (0 router violations), macros, bench, coverage, mutants, gate-level simulation, power, IR drop, DRC (0 violations), LVS, exceptions, constraints, clocks, SDC, goals and faults; frozen on the ECO levels (11 of 11 items, with the clock tree allowing the 41 new flops and the placement the 101 or 98 removed gates). Not applicable: antenna (the kit has no antenna rules), levels (no macro is a hardened block) and, for the released levels, frozen; the record check wrote the figures and compared nothing, as it does with ``--record``. The recorded figures in ``runs/signoff.csv`` came out byte for byte as committed: both released levels equal release 1.1, and both ECO levels equal run 016.

Every own check of the four levels passed in the same command: the Vt mix of the synthesized, final and routed netlists (0 SLVT), the 12 hand-off constraint sessions of each level (every port slack within 0.01 ps of the flow's session), the clock report, the floorplan and scan target check, the routed-layout check in both modes, scan shift through all 16 chains, the four-state runs (RTL and netlist, and on the ECO levels the patched RTL from random starts 3, 4 and 5), the gated-clock check (3 runs each) and, on the ECO levels, the check of the 41 new flops' clock, gate and chain neighbours.

The notes that the sign-off printed were the same on each level and are the known estimates and limits of the README: SRAM timing views are typical only and SRAM power is what Liberty and the requirements state, DRC ran on 88 of the die's 437 windows and left the markers in the rules that stock blocks break too unjudged, DRC and LVS take the macros as their LEF pins and no device was extracted, one set of RC rules serves SS and FF, the RTL and equivalence comparisons hold ``scan_en`` at 0, the shift mode was not searched for crossings, activity comes from a run without cell delays, the faults' copies lack the built files over 1 MB that their needs do not name, and the mutant survivor at an accumulator bank's clock gate.

CI time
-------

``.ci/run`` on a clean clone of commit 73a5f9b with an empty HOME folder and an empty ``build/``, on this machine's 15 cores with nothing else running, 22:31:04 to 22:46:19: 23 of 23 steps passed in 15.2 minutes (912 s in ``make ci``; 131.7 CPU minutes, about 8.7 cores on average). The dry run of the layout before (commit 7dbfa7e, run 016's time) took 34.4 minutes.

What changed: each pipeline (cores 0 to 7 and 8 to 14) runs one grade's layouts in series at 4 threads and, beside them, the function sign-off of two levels in series at the pipeline's other threads (4 and 3); the released level's scan shift and four-state runs go beside its ECO level's synthesis and layout; and the five checks of a layout (routed-layout check, floorplan check, early sign-off, layout proof, threshold mix) run side by side once the final layout is built. Mutants and coverage still run once for each RTL and bench, on ``cqe`` and ``cqe_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - first pipeline (s)
     - second pipeline (s)
   * - model tests, model cases, ECO model cases (before the pipelines)
     - 8
     - 
   * - synthesis, released level
     - 43 (``cqe``)
     - 47 (``cqe_fast``)
   * - layout, released level
     - 371
     - 386
   * - synthesis, ECO level
     - 45 (``cqe_eco1``)
     - 45 (``cqe_fast_eco1``)
   * - layout, ECO level
     - 342
     - 335
   * - scan shift, released and ECO level
     - 84, 100
     - 72, 88
   * - four-state, released and ECO level
     - 0, 2
     - 1, 3
   * - function sign-off, beside the layouts
     - 469 (``cqe``), 233 (``cqe_fast``)
     - 547 (``cqe_eco1``), 251 (``cqe_fast_eco1``)

The layouts bound the time: each pipeline's chain of synthesis, layout, ECO synthesis, ECO layout, ECO scan shift and four-state took about 15 minutes (903 and 904 s), and its two function sign-offs 11.7 and 13.3 minutes.

Release runs on commit 8e9b442
------------------------------

Release 1.2 is commit 8e9b442. It adds to the recorded commit 738bc14 only the CI layout (``scripts/ci.sh`` and the CI target's checks side by side in the flow's make include), the README, the specification's text on the isolation rule, and this record's first part with the run table, none of which a stage of the layout reads; the recorded figures in ``runs/signoff.csv`` are unchanged. The release runs judged the recorded run's build in the same clone, checked out at 8e9b442, with ``make flow-signoff-run SIGNOFF_ARGS="-j 8 --release"`` for each level, one after the other, nothing pending. The rebuilt check confirmed that the committed views and the frozen table of each level equal the build, and the record check that the figures equal the recorded ones.

``cqe_eco1``, 22:48:44 to 23:37:59:

::

    PASS  rebuilt      6 of 6 items passed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cqe_eco1: 32 passed; not applicable: antenna, levels

``cqe_fast_eco1``, 23:37:59 to 00:32:21:

::

    PASS  rebuilt      6 of 6 items passed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       15 of 15 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cqe_fast_eco1: 32 passed; not applicable: antenna, levels

Both ECO levels gave SIGNOFF PASS at release, 32 checks passed each (the 31 of the recorded run and the record check, 17 of 17 figures within their bounds of the recorded ones), with the frozen check 11 of 11 and the faults 12 of 12, nothing open. The release runs of the released levels followed on 8e9b442 in the same build. That of ``cqe``, 00:32:21 to 01:23:03, gave SIGNOFF PASS with nothing open:

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cqe: 31 passed; not applicable: frozen, antenna, levels

That of ``cqe_fast`` was stopped as it began, for lack of time, and gave no verdict. ``cqe_fast`` is signed off at release by run 014 (release 1.1, commit 9a16f35), and its whole sign-off passed again in the recorded run above.
