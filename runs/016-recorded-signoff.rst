Recorded sign-off of release 1.2
================================

Two commands from clean clones with an empty ``build/``, each run to its end or stopped as said below, with ``SIGNOFF_ARGS="-j 8 --record"``.

First command: ``make signoff`` of all four levels
--------------------------------------------------

From a clean clone of commit 10f91a9, 14:28 to 16:20. It cleared the sign-off folders (no process used them), built each level's hand-off set and own checks, and ran the whole sign-offs one at a time in the order ``cqe``, ``cqe_fast``, ``cqe_eco1``, ``cqe_fast_eco1``, each level's checks building while the previous level's sign-off ran. Every own check of the four levels passed, among them the hand-off constraint sessions (12 a level), the floorplan and scan target check, the routed-layout check in both modes, scan shift through all 16 chains, the four-state runs, the gated-clock check and the ECO levels' check of the new flops.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``cqe``
     - ``cqe_fast``
   * - verdict
     - FAIL: faults only, see below
     - SIGNOFF PASS, 30 checks passed
   * - setup slack at SS, hold slack at FF (ps)
     - +41.0, +9.2
     - +23.5, +6.5
   * - power at TT on the workload (mW)
     - 175.6
     - 191.4
   * - placed cells without fill and taps, IR drop
     - 82,107, 0.91%
     - 83,973, 0.98%
   * - workload (nonzeros per lane per cycle)
     - 0.8426
     - 0.8387

Both released levels came out with the figures of run 012 and release 1.1, and the recorded figures in ``runs/signoff.csv`` equal release 1.1's byte for byte: make rebuilt both released databases from the committed files unchanged.

``cqe`` failed only its faults check. The disk filled while the check copied the project for its planted faults ("No space left on device" on each copy, 2 of 10 items passed), because earlier trial builds and clones under ``/var/cache`` had filled it. Every other check of ``cqe`` passed. With the space freed, ``signoff run signoff/cqe.toml --only faults -j 4`` in the same clone and build passed 10 of 10 (about 15:22 to 15:29, 424 s).

``cqe_eco1`` failed two checks, both found only by this run:

- ``rebuilt``: the committed Liberty views of ``cqe_eco1`` came from an older ECO stage (one entry differed in each corner), and the built frozen table was missing, since ``make signoff`` did not run ``eco-frozen``.
- ``electrical``: 23 pins over the 320 ps slew limit at SS in both modes, the worst 427 ps at ``u_decoder._09550_``. The edit had put ten new loads on ``net4826``, driven by a released buffer with more than 320 ps of slack, so the loads were not isolated, and the repair may not size a released cell.

Its other 28 checks passed, frozen among them, and its faults check was still running when the command was stopped by hand at 16:20, before the sign-off of ``cqe_fast_eco1``, which would have failed its rebuilt check the same way. The fixes went into commits 9eb1885 and 682ff4d: new loads go behind a ``BUFx4`` also where they are three or more, released cells that the slew repair shifted go back to their places (two on ``cqe_eco1``), the stage stops if a released cell moves, ``make signoff`` writes the frozen table, and the views were written again.

Second command: ``make signoff`` of the two ECO levels
------------------------------------------------------

``make signoff SIGNOFF_LEVELS="cqe_eco1 cqe_fast_eco1" SIGNOFF_ARGS="-j 8 --record"`` from a clean clone of commit 682ff4d, 16:36 to 18:14, which rebuilt both released databases on the way. No step was taken by hand.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``cqe_eco1``
     - ``cqe_fast_eco1``
   * - verdict
     - FAIL: faults only (30 checks passed)
     - FAIL: faults only (30 checks passed)
   * - setup slack at SS, hold slack at FF (ps)
     - +35.3, +9.2
     - +23.5, +6.7
   * - power at TT on the workload (mW)
     - 175.7
     - 191.5
   * - placed cells without fill and taps, IR drop
     - 82,344, 0.91%
     - 84,196, 0.98%
   * - workload (nonzeros per lane per cycle)
     - 0.8426
     - 0.8387
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 338, 101, 0, 0; 729
     - 321, 98, 0, 0; 703

Both ECO levels passed every check but faults: rebuilt (the views, the abstract and pin order equal to release 1.1's, the frozen table), frozen (every item, with only the removed gates and the new flops excepted), goals, slack and electrical in both modes at both corners, equivalence and RTL, crossings, structure, bench (the patched bench, all runs), coverage, mutants (29 of 30, the release's survivor), gate-level simulation, power, IR drop, routing, DRC and LVS. Their own checks all passed in the same command: the hand-off sets with 12 agreeing constraint sessions each, the floorplan and scan target check, the routed-layout check in both modes, scan shift through all 16 chains with the 1,386-flop chain, the four-state runs on the patched RTL, the ECO's final netlist and three random starts, the gated-clock check and the new flops' check.

The faults check failed on the two floorplan faults of each ECO level (``north_pin`` and ``moved_pin``): the check's copy of the project lacks built files over 1 MB unless a fault names them, and the floorplan check of an ECO level reads the released final netlist and layouts. With those files added to the two faults' needs (commit 75372b7), ``signoff run --only faults -j 4`` in the same clone and build passed 12 of 12 for ``cqe_eco1`` (17:38 to 17:47) and 12 of 12 for ``cqe_fast_eco1`` (18:06 to 18:15). The ECO levels are therefore not signed off by one whole run.

Against their released levels, ``cqe_eco1`` loses 5.7 ps of setup (+41.0 to +35.3 ps; its worst path is now a new capture of ``stat_header``) and keeps hold at +9.2 ps, and ``cqe_fast_eco1`` keeps setup at +23.5 ps and gains 0.2 ps of hold (+6.5 to +6.7 ps). Power rises by 0.1 mW on each.

Worst-path drivers
------------------

The worst-path sessions of release 1.1 reported 180 drivers without parasitics, while the sign-off's parasitics check passed. They are 162 SRAM outputs that nothing reads (bits 46 to 63 of the eight streamer SRAMs, bit 31 of the sixteen witness banks, bits 31 and 63 of the table SRAM), 17 full-adder outputs that synthesis left unused and the unread input ``in_data[191]``. Each drives a net of one pin, which the layout does not route and the sign-off asks no parasitics for. The sessions now name these classes and fail on any driver with a load and no parasitics; read against the release sign-off of ``cqe`` they agreed with it at all four ends (40.98, 9.20, 9.20 and 481.35 ps).

CI: ``.ci/run`` on a clean clone of 7dbfa7e with an empty HOME, 18:15 to 18:50, passed 23 of 23 steps in 34.4 minutes. The pipeline of ``cqe_fast`` and ``cqe_fast_eco1`` ended at 18:42 and that of ``cqe`` and ``cqe_eco1`` at 18:50, where the function step of ``cqe_eco1`` with mutants and coverage took 7.3 minutes and its layout step, the ECO stage with its checks, 7.8.

Not run: the release runs (``signoff run --release``) of the ECO levels, for want of time in the session.
