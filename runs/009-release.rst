Release 1.0
===========

Release 1.0 of ``cqe`` is commit a0ac153. After ``make signoff`` from a clean checkout with an empty ``build/`` (the recorded run of run 008, on 93ba18c, whose only failure was fixed in 7220e5b), the same build was judged on a0ac153 by ``make flow-signoff-run SIGNOFF_ARGS="-j 8 --release"``, which runs ``signoff run signoff/cqe.toml -j 8 --release``. The commits between 93ba18c and a0ac153 change the standalone SDC check's recipe echo, the README, the integration notes, the run records and ``runs/signoff.csv``, none of which the layout reads, and the rebuilt check confirmed that the committed views equal the build. The run took 36 minutes on 8 threads, with nothing pending:

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cqe: 31 passed; not applicable: frozen, antenna, levels

Its notes, in brief: the SRAM macros have typical timing views only, so paths through them, their power and the drop are estimates, and DRC and LVS take them as their LEF pins (ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the cells' pins). The DRC deck ran on 88 of the die's 437 windows, and 81,440 markers in 16 rules that stock blocks break too are not judged. Activity comes from a run without cell delays. Equivalence is compared with ``scan_en`` at 0, and the scan outputs are not compared there; the chains are covered by the scan-shift check. One mutant survives (number 16, an inverted clock at one accumulator bank's clock gate), which no port shows in a simulation without delays, and which ``make gate-edge`` sees. Antenna, frozen and levels have nothing to judge in this block.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Release 1.0
   * - setup slack, func, SS (TT, FF)
     - +46.3 ps (+188.3 ps, +259.1 ps)
   * - hold slack, FF, both modes (SS)
     - +9.8 ps (+28.0 ps)
   * - setup slack, shift, SS
     - +468.8 ps
   * - clock skew, port skew, clock latency at SS
     - 41.0 ps, 19.3 ps, 349.9 ps
   * - static IR drop per rail
     - 0.91% (6.4 mV)
   * - power on the workload at TT
     - 176.8 mW, of it 133.4 mW the macros' stated power
   * - die, core, cell area
     - 41,150.6 um2 (goal 40,100 to 42,600), 29,794.5 um2 of rows, 15,266 um2
   * - synthesized cells, placed cells
     - 74,950, 83,739
   * - scan chains
     - 16 of 1,345 to 1,346 flops (0.999)
   * - workload, short rows
     - 0.8426 and 0.3232 nonzeros per lane per cycle
   * - coverage, mutants
     - lines 100%, branches 98.4%; 29 of 30 and 20 of 20 caught
   * - DRC, router violations, faults
     - 0, 0, 9 of 9 caught

The hand-off set of this build is in ``build/handoff`` of the clean checkout, with ``MANIFEST.txt`` naming commit 93ba18c and a clean work tree. The layout, the views and the clock report are byte for byte those of an earlier clean build of 06734f2.
