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
