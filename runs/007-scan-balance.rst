Scan chains balanced through a lockup latch
===========================================

Run 004 left the scan chains out of balance. Every chain stayed inside one clock domain, and the fab_clk domain held 4,494 of the 21,521 scan flops, so three fab_clk chains of 1,498 flops stood against thirteen core_clk chains of 1,309 or 1,310 (0.874 against the specification's 10%).

The stitch now deals an equal share of the flops to every chain, fab_clk flops first from west to east. Chains 0 to 2 hold fab_clk flops, chains 4 to 15 core_clk flops, and chain 3 runs north through the last 466 fab_clk flops, passes one DLLx1 latch on fab_clk (open while the clock is low) and runs south through 879 core_clk flops. The change was reviewed against the requirements and the plan before the stitch changed (finding S6 of the design review).

First trial
-----------

The first layout with the latch used a false path through the latch's output in functional mode. The flow's own final report showed why the exception is needed: without it the latch's path into a core_clk scan input is timed between the two asynchronous clocks, whose edges come 0.5 ps apart.

::

    Startpoint: scan_lockup_3 (negative level-sensitive latch clocked by fab_clk)
    Endpoint: g_lane[0].u_lane.u_window.first[41]$_DFF_P_
    core_clk  setup slow     -146.1      -146.1        1
    core_clk  hold  fast      -26.2       -26.2        1

With the false path the layout met timing in the flow, but the sign-off command's timing group rejected the exception:

::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at constraints/func.sdc:65
    FAIL  constrained  18 of 19 items passed
            fail crossings/func: fab_clk to core_clk: no bound on the paths to g_lane[0].u_lane.u_window.first[41]$_DFF_P_/SI

Every path between the two clocks must have a bounded delay. The latch's crossing is now bounded like the FIFO words, by set_max_delay of one fab_clk period with the clock latency ignored, and has no hold check.

Second trial
------------

The same layout (variant ``latch``) with the bounded crossing passed the timing group, and the structure and crossings checks passed with the latch listed.

::

    PASS  structure    7 of 7 items passed
            note: latches that are listed: 1
    PASS  crossings    8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PARTIAL cqe (not signed off): 8 passed

The scan-shift check passed through all 16 chains, the mixed one included, and the floorplan and scan target check passed with the balance met.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 004 (second)
     - Latch layout, second trial
   * - chain lengths
     - 1,309 to 1,498 (0.874)
     - 1,345 to 1,346 (0.999)
   * - setup slack, func, SS
     - +44.3 ps
     - +40.2 ps
   * - hold slack, FF (both modes)
     - +8.1 ps
     - +10.3 ps
   * - setup slack, shift, SS
     - +478 ps
     - +469 ps
   * - clock skew, port skew
     - 33.6 ps, 14.4 ps
     - 42.4 ps, 19.5 ps

Not run on this layout: the function, layout and deck checks of the sign-off command. The whole run on the released commit covers them.
