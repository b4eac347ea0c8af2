Release 1.1
===========

Release 1.1 is commit 9a16f35, with both levels. ``make signoff --record`` built and signed off both levels from a clean checkout of 4757a01 (run 012). The commit 9a16f35 adds only the recorded figures (``runs/signoff.csv``), the run table and the record of run 012, none of which the layout reads, so the release runs judged the same build on 9a16f35 with ``make flow-signoff-run SIGNOFF_ARGS="-j 8 --release"``, one level after the other. The rebuilt check confirmed that the committed views of each level equal the build, and the record check that the figures equal the recorded ones.

``cqe``, 08:22 to 08:56, with nothing pending:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cqe: 31 passed; not applicable: frozen, antenna, levels

``cqe_fast``, 08:56 to 09:27, with nothing pending:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    8 of 8 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       15 of 15 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cqe_fast: 31 passed; not applicable: frozen, antenna, levels

Their notes are those of run 012: the SRAM macros have typical timing views only, so paths through them, their power and the drop are estimates, and DRC and LVS take them as their LEF pins. The DRC deck ran on 88 of the die's 437 windows. Activity comes from a run without cell delays. Equivalence is compared with ``scan_en`` at 0, and the chains are covered by the scan-shift check. Mutant 16 survives in both levels, and ``make gate-edge`` sees it. The figures of both levels are those of run 012 and of the README's table.
