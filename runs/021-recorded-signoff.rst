Recorded sign-off of every level with the mended RTL
====================================================

Recorded run
------------

One ``make signoff SIGNOFF_LEVELS="cqe_fast cqe_fast_eco1 cqe_eco1 cqe_compact cqe" SIGNOFF_ARGS="-j 12 --record"`` built and signed off all five levels from a clean clone of commit 92a437c, with ``build/`` a link to an empty folder, the locked files beside the checkout and no step by hand, from 05:37:03 to 10:40:25 (5 hours 3 minutes), and ended with exit 0. The levels that run 020 had not signed off went first. Each level's hand-off set and own checks ran while the previous level's whole run went, and one whole run went at a time. Commit 92a437c holds the RTL of commit 75b0869 and every flow setting of run 020, the speed grade's placement settings and the ECO stage's passing over a full status leaf included.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Verdict
     - Whole run ended
   * - ``cqe_fast``
     - SIGNOFF PASS, 30 passed, faults 10 of 10, goals 3 of 3; not applicable: frozen, antenna, levels, record
     - 06:48
   * - ``cqe_fast_eco1``
     - SIGNOFF PASS, 31 passed, frozen 11 of 11, faults 12 of 12, goals 7 of 7; not applicable: antenna, levels, record
     - 07:49
   * - ``cqe_eco1``
     - SIGNOFF PASS, 31 passed, frozen 11 of 11, faults 12 of 12, goals 7 of 7; not applicable: antenna, levels, record
     - 08:47
   * - ``cqe_compact``
     - SIGNOFF PASS, 30 passed, faults 11 of 11, goals 2 of 2; not applicable: frozen, antenna, levels, record
     - 09:44
   * - ``cqe``
     - SIGNOFF PASS, 30 passed, faults 10 of 10, goals 3 of 3; not applicable: frozen, antenna, levels, record
     - 10:40

The record check is not applicable in a recorded run: each run wrote its figures into ``runs/signoff.csv``, 16 for each level, and those rows are committed with this record. Every own check of every level in the same command passed: the hand-off set with its six standalone SDC sessions each checked against the flow's session (port slacks within 0.01 ps), the floorplan and scan target check (``cqe_fast`` at 67.5% at placement, ``cqe_compact`` with the south band at 75.3% and every region under 76%), the routed-layout check in both modes, scan shift through all 16 chains, the four-state runs, the gated-clock check, and on the ECO levels the new-flop check (41 new flops on ungated ``core_clk`` status leaves, chained between ``core_clk`` flops) and a frozen table equal to the committed one. Every level's clean build gave the committed views byte for byte (rebuilt passed).

``cqe_fast``'s verdict, the level that had no whole run with the mended RTL before this one::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  macros       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       10 of 10 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cqe_fast: 30 passed; not applicable: frozen, antenna, levels, record

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - Figure
     - ``cqe``
     - ``cqe_fast``
     - ``cqe_eco1``
     - ``cqe_fast_eco1``
     - ``cqe_compact``
   * - setup at SS in ``func``, hold at FF
     - +49.2 ps, +10.4 ps
     - +22.6 ps, +9.8 ps
     - +49.2 ps, +10.4 ps
     - +21.4 ps, +9.8 ps
     - +70.1 ps, +10.1 ps
   * - scan shift setup at SS, largest port skew in ``func``
     - +447.8 ps, 10.6 ps
     - +427.9 ps, 6.1 ps
     - +447.8 ps, 10.7 ps
     - +427.9 ps, 6.1 ps
     - +490.7 ps, 7.7 ps
   * - static IR drop, worst rail
     - 0.91% (6.4 mV)
     - 0.96% (6.7 mV)
     - 0.91% (6.4 mV)
     - 0.96% (6.7 mV)
     - 0.98% (6.8 mV)
   * - power at TT on the workload
     - 176.7 mW
     - 192.8 mW
     - 176.8 mW
     - 192.9 mW
     - 177.4 mW
   * - placed cells without fill and taps, synthesized cells
     - 82,450, 74,746
     - 85,324, 77,125
     - 82,684, 74,490
     - 85,559, 77,971
     - 82,262, 74,490
   * - cell area
     - 15,423 um2
     - 15,619 um2
     - 15,456 um2
     - 15,652 um2
     - 15,453 um2
   * - rows of 8, of 12 and of 3 (nonzeros per lane per cycle)
     - 0.8266, 0.8609, 0.3232
     - 0.8230, 0.8567, 0.3201
     - 0.8266, 0.8609, 0.3232
     - 0.8230, 0.8567, 0.3201
     - 0.8266, 0.8609, 0.3232

The speed grade's setup margin is the thinnest of the five, on the product path of the combine unit at SS; its hold at FF is the scan input into the fabric port's inbound data register. ``cqe_eco1``'s worst setup path and slack are ``cqe``'s, in the lane multiplier; ``cqe_fast_eco1``'s is ``cqe_fast``'s path in the combine unit, with 1.2 ps less slack. The ECO levels' frozen checks allowed only the edit's changes: 98 removed gates and 41 new flops in ``cqe_eco1`` (332 cells added, 0 resized, 0 moved, 720 nets rerouted) and 92 removed gates and 41 new flops in ``cqe_fast_eco1`` (327 cells added, 0 resized, 0 moved, 726 nets rerouted).

Every recorded figure of ``cqe`` and ``cqe_compact`` in ``runs/signoff.csv`` equals that of their recorded runs in run 020 (commit c3f714f); ``cqe``'s lock check, not applicable in that run, passed here (3 of 3). ``cqe_fast`` keeps the setup and hold of its limited run in run 020 (+22.6 ps, +9.8 ps), and the ECO levels' sign-off setup is 12.3 ps (``cqe_eco1``) and 11.6 ps (``cqe_fast_eco1``) better than the ECO stage's own extraction gave.

Not run
-------

- Release runs of any level on the mended RTL. Release 1.3 (commit c9f44e4) stays the last release.
- The commits after 92a437c change only documents and records, which no stage of the layout reads; no level was run on them.
- A dry run of ``.ci/run`` on this machine on the mended RTL. CI's own run on the landing of 92a437c passed in 2,285 s.
