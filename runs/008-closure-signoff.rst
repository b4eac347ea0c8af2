Closure sign-off runs
=====================

The closure work balanced the scan chains through one lockup latch, gave every own check a planted fault, caught the table-enable mutant with a schedule check in the table SRAM's model, added the hand-off set with its standalone constraints and clock report, and committed the LEF abstract, the pin order and the Liberty views under ``[[rebuilt]]``. These runs judge the result.

Recorded run
------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran in a clean clone of commit 93ba18c with an empty ``build/``, on 8 threads, in 49 minutes. It built the hand-off set and passed every own check (hand-off SDC check in both modes, clock report, three Vt-mix reports with no SLVT instance, floorplan and scan targets, routed-layout check in both modes, scan shift through all 16 chains, four-state run on the RTL and the netlist, gated-clock edges). The sign-off command then gave:

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 16 (all): rtl/cqe_clock_gate.sv:8: ... inverted at pin CLK of g_lane[2].u_lane.u_accumulator.g_bank[2].g_matrix[1].u_gate.u_icg
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    ERROR faults       8 of 9 items passed
            error handoff_sdc_renamed_port: the command prints 'HANDOFF SDC CHECK FAILED' without the fault too
    SIGNOFF FAIL cqe (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The one failure was in the fault of the standalone SDC check. Its clean run passed, but make echoed the recipe, which holds the failure message, so the message stood in the clean output as well. The recipe is no longer echoed (commit 7220e5b), and the faults check alone then passed 9 of 9 on the same build. Every other check passed, and the figures went to ``runs/signoff.csv``.

One flow weakness showed in the placement report: the functional SDC is read before the chains are stitched, so its exception for the lockup latch applies only from the clock tree step on, and the placed timing reports the latch's path as a failing fab_clk to core_clk endpoint (-372.7 ps). Placement repair may spend cells on that path. The routed layout reads the exception and passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 004 (second), commit 7344f2e
     - Recorded run, commit 93ba18c
   * - setup slack, func, SS
     - +44.3 ps
     - +46.3 ps
   * - hold slack, FF (both modes)
     - +8.1 ps
     - +9.8 ps
   * - setup slack, shift, SS
     - +478 ps
     - +469 ps
   * - clock skew, port skew
     - 33.6 ps, 14.4 ps
     - 41.0 ps, 19.3 ps
   * - scan chains
     - 1,309 to 1,498 flops (0.874), listed miss
     - 1,345 to 1,346 flops (0.999)
   * - placed cells (no fill or tap)
     - 84,083
     - 83,739
   * - cell area, die area
     - 15,296 um2, 41,150.6 um2
     - 15,266 um2, 41,150.6 um2 (goal 40,100 to 42,600)
   * - power on the workload at TT (macros)
     - 176.4 mW (133.4 mW)
     - 176.8 mW (133.4 mW)
   * - static IR drop per rail
     - 0.91%
     - 0.91%
   * - mutants caught, all and control
     - 93.3%, 100%
     - 96.7%, 100%
   * - line and branch coverage
     - 100%, 98.4%
     - 100%, 98.4%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - faults
     - not applicable (none listed)
     - 8 of 9 caught, then 9 of 9

Not judged or estimates: the SRAM macros have typical timing views and no layout, so SRAM paths, SRAM power and the drop are estimates, and DRC and LVS take the macros as their LEF pins. The DRC deck ran on 88 of the die's 437 windows. Antenna, frozen and levels have nothing to judge in this block. The surviving mutant moves one accumulator bank's updates half a cycle early, which no port shows without delays; ``make gate-edge`` sees it.
