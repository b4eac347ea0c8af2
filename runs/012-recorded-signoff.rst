Recorded sign-off of both levels
================================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran in a clean clone of commit 4757a01 with an empty ``build/``, on 8 threads, from 06:45 to 08:16. It built the hand-off sets of ``cqe`` and ``cqe_fast`` and passed every own check of both levels: the standalone SDC check at each mode and corner, the clock report, three Vt-mix reports with no SLVT instance, the floorplan and scan targets (with the die, pins and pin order held to release 1.0's views), the routed-layout check in both modes, scan shift through all 16 chains, the four-state run on the RTL and the netlist, and the gated-clock edges.

The sign-off run of ``cqe`` did not start from ``make signoff``: its output folder held a report and a traceback written at 06:45 by a sign-off process left over from an earlier attempt of this run in the same path, which had been stopped by hand, and the command refused the folder. The folder was removed, and ``make flow-signoff-run SIGNOFF_ARGS="-j 8 --record"`` was started by hand on the same build at 07:03, while ``make signoff`` went on building ``cqe_fast``'s set and checks. That process also left ``runs/signoff.csv`` changed in the clone before the hand-off set of ``cqe`` was written, so that set's manifest lists it as an uncommitted change; the file is no input of the build, and the run of ``cqe`` rewrote its rows. The run of ``cqe_fast`` was started by hand after the other had ended (``make flow-signoff-run CQE_GRADE=fast``), so the two whole sign-offs never overlapped.

::

    SIGNOFF PASS cqe: 30 passed; not applicable: frozen, antenna, levels, record
    figures: bench_nz_per_lane_cycle=0.8426 bench_nz_per_lane_cycle_short=0.3232 synth_cells=74950
    die_area_um2=41151 cell_area_um2=15085 power_mw=175.62 period_ns=0.952 setup_slack_ns=0.040979
    hold_slack_ns=0.009197 max_delays_ns=0.909                                  (39 minutes)

    SIGNOFF PASS cqe_fast: 30 passed; not applicable: frozen, antenna, levels, record
    figures: bench_nz_per_lane_cycle=0.8387 bench_nz_per_lane_cycle_short=0.3203 synth_cells=76805
    die_area_um2=41151 cell_area_um2=15215 power_mw=191.44 period_ns=0.833 setup_slack_ns=0.023481
    hold_slack_ns=0.006542 max_delays_ns=0.833                                  (34 minutes)

Both runs wrote their figures to ``runs/signoff.csv``. Faults: 10 of 10 for ``cqe``, 10 of 10 for ``cqe_fast``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.0 (run 008)
     - ``cqe``
     - ``cqe_fast``
   * - setup slack, func, SS (ps)
     - +46.3
     - +41.0
     - +23.5
   * - setup slack, func, TT and FF (ps)
     - +188.3, +259.1
     - +216.6, +278.1
     - +181.0, +235.9
   * - hold slack, FF, both modes (ps)
     - +9.8
     - +9.2
     - +6.5
   * - setup slack, shift, SS (ps)
     - +468.8
     - +481.3
     - +429.8
   * - clock skew, port skew, clock latency at SS (ps)
     - 41.0, 19.3, 349.9
     - 25.5, 13.7, 264.4
     - 34.8, 25.2, 253.9
   * - static IR drop per rail
     - 0.91%
     - 0.91% (6.4 mV)
     - 0.98% (6.9 mV)
   * - power on the workload at TT (mW)
     - 176.8
     - 175.6
     - 191.4
   * - placed cells without fill and taps
     - 83,739
     - 82,107
     - 83,973
   * - synthesized cells
     - 74,950
     - 74,950
     - 76,805
   * - utilization at placement (floorplan check)
     - 66.9%
     - 66.9%
     - 67.2%
   * - LVT share of the final netlist's cells
     - about 20%
     - 15.2%
     - 24.4%
   * - mutants (all, control), coverage (lines, branches)
     - 29/30, 20/20, 100%, 98.4%
     - 29/30, 20/20, 100%, 98.4%
     - 29/30, 20/20, 100%, 98.4%
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The surviving mutant of both levels is number 16, the inverted clock at one accumulator bank's clock gate, which ``make gate-edge`` sees. The DRC deck ran on 88 of the die's 437 windows in each run. SRAM paths, SRAM power and the drop are estimates, because the SRAMs have typical views only.
