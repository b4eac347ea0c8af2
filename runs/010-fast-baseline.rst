Speed grade baseline: release 1.0's RTL at 0.833 ns
===================================================

Before any change for the speed grade ``cqe_fast``, the RTL of release 1.0 was laid out with ``core_clk`` at 0.833 ns as the flow variant ``fast`` (commit 6b10d9e, ``make flow-final CQE_GRADE=fast``). Synthesis mapped for 833 ps, and every flow script was that of release 1.0. The sign-off command's timing group then read the routed layout (``signoff run signoff/cqe_fast.toml --only timing``, 26 minutes), and ``make worst-paths`` read the paths behind its figures. The testbench group ran the locked bench at 0.833 ns on the same RTL.

Result
------

Setup met at SS in both modes. Hold missed at FF by 7.8 ps at 13 endpoints, all of them write-data pins of lane 3's nonzero-list SRAMs. Every other item of the timing group passed.

::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.007821 ns (at least 0), g_lane[3].u_streamer.in_data[41]$_DFFE_PP_/QN to
            g_lane[3].u_streamer.g_memory[1].u_sram.u_macro/wd_in[41]; 13 of 44438 endpoints miss, by 0.03556 ns in all
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.833 setup_slack_ns=0.017458 hold_slack_ns=-0.007821 timed_endpoints=89210

    PASS  bench        16 of 16 items passed
    figures: bench_nz_per_lane_cycle=0.8387 bench_nz_per_lane_cycle_short=0.3203

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.0, 0.952 ns (run 009)
     - grade, 0.833 ns (this run)
     - Difference
   * - setup slack, func, SS (ps)
     - +46.3
     - +17.5
     - -28.8
   * - hold slack, FF (ps)
     - +9.8
     - -7.8
     - -17.6
   * - flow's final report, core_clk setup slow / hold fast (ps)
     - +35.1 / +10.9
     - +4.9 / -4.9
     -
   * - LVT share of all cells (final netlist)
     - about 20%
     - 25.8%
     -
   * - workload, nonzeros per lane per cycle
     - 0.8426
     - 0.8387
     -

Failing endpoints by unit and stage
-----------------------------------

No setup endpoint fails. The 13 hold misses are the only failing endpoints. All lie on one stage of one unit: the staging register of lane 3's streamer (``in_data``) to the write-data pins ``wd_in`` of both of its SRAMs, one or two cells deep. The SRAM's clock pin is reached 33.7 ps to 38.2 ps after the launching register's, so the path's 83 ps to 87 ps of cell and wire delay falls short of the SRAM's hold time at FF. The flow's own report saw 7 of them by 4.9 ps. The hold repair after global routing had left +10.6 ps, which detailed routing took away.

=  ================================  =========================================================  =====  =========  =========  =========  ==========
#  Startpoint                        Endpoint                                                   Cells  Cell (ps)  Wire (ps)  Skew (ps)  Slack (ps)
=  ================================  =========================================================  =====  =========  =========  =========  ==========
1  g_lane[3].u_streamer.in_data[41]  g_lane[3].u_streamer.g_memory[1].u_sram.u_macro/wd_in[41]  1      64.9       18.8       37.5       -7.8
2  g_lane[3].u_streamer.in_data[43]  g_lane[3].u_streamer.g_memory[1].u_sram.u_macro/wd_in[43]  2      66.9       20.3       38.2       -5.0
3  g_lane[3].u_streamer.in_data[41]  g_lane[3].u_streamer.g_memory[0].u_sram.u_macro/wd_in[41]  1      64.9       18.1       33.7       -4.6
4  g_lane[3].u_streamer.in_data[33]  g_lane[3].u_streamer.g_memory[1].u_sram.u_macro/wd_in[33]  2      68.8       19.6       37.5       -3.2
5  g_lane[3].u_streamer.in_data[42]  g_lane[3].u_streamer.g_memory[1].u_sram.u_macro/wd_in[42]  2      66.6       21.7       37.4       -3.1
=  ================================  =========================================================  =====  =========  =========  =========  ==========

Worst setup paths
-----------------

The ten worst ``core_clk`` setup paths at SS all end in the first stage of a modular multiplier: seven in the combine unit (the multiset products' left, right and term multipliers, ``g_product[*].u_left``, ``u_right``, ``u_term``), three in the lanes (``g_lane[*].u_lane.u_multiplier``). Each path is 10 to 12 cells of partial-product selection and carry-save compression (FA 39, INV 29, AO32 7 and XOR2 7 of the cells), 99% cell delay, with 49% of the path cells LVT. The stage's data path takes 708 ps to 763 ps against a logic budget of 575 ps at 0.833 ns (doc/spec.rst, section Speed grade), and meets the period only because the budget's skew allowance is partly unspent and the cells are faster than the budget's RVT figures.

Skew is the capture clock's arrival (early derate) less the launch clock's (late derate), as the check uses them, before the reconvergence credit. The timer's own clock skew adds the credit for the common part of the two clock paths and the 30 ps setup uncertainty, so the loss to the clock beyond the uncertainty is that column less 30 ps: from -0.6 ps on path 1, whose registers share their leaf, to 28.1 ps on path 2.

==  =========================================  =================================================  =====  =========  =========  =========  ===============  ==========
#   Startpoint                                 Endpoint                                           Cells  Cell (ps)  Wire (ps)  Skew (ps)  Clock skew (ps)  Slack (ps)
==  =========================================  =================================================  =====  =========  =========  =========  ===============  ==========
1   u_combine.g_product[0].u_left.product[9]   u_combine.g_product[0].u_term.rows_stage1[0][4]    10     762.9      5.1        -55.9      29.4             17.5
2   g_lane[2].u_lane.operand_coef[1]           g_lane[2].u_lane.u_multiplier.rows_stage1[0][17]   10     716.0      6.1        -55.6      58.1             21.5
3   u_combine.g_product[1].u_left.product[17]  u_combine.g_product[1].u_term.rows_stage1[0][23]   10     734.8      4.1        -58.1      40.9             21.6
4   u_combine.left_a[46]                       u_combine.g_product[1].u_left.rows_stage1[0][21]   12     744.7      1.6        -56.4      39.1             23.7
5   u_combine.g_product[1].u_left.product[21]  u_combine.g_product[1].u_term.rows_stage1[0][20]   10     731.0      3.9        -57.5      40.3             26.2
6   u_combine.right_a[56]                      u_combine.g_product[1].u_right.rows_stage1[0][3]   11     728.8      7.0        -55.2      37.8             27.0
7   u_combine.left_a[15]                       u_combine.g_product[0].u_left.rows_stage1[0][30]   10     715.1      4.8        -60.3      53.4             28.1
8   g_lane[2].u_lane.operand_coef[1]           g_lane[2].u_lane.u_multiplier.rows_stage1[0][18]   10     708.3      6.2        -55.4      57.9             29.2
9   u_combine.right_a[58]                      u_combine.g_product[1].u_right.rows_stage1[0][28]  11     725.6      8.4        -54.8      37.4             29.6
10  g_lane[0].u_lane.operand_coef[7]           g_lane[0].u_lane.u_multiplier.rows_stage1[0][3]    11     722.0      4.5        -50.8      53.3             29.8
==  =========================================  =================================================  =====  =========  =========  =========  ===============  ==========

Outside ``core_clk``, the bound from ``core_rst_n`` to its synchronizer's first stage has the least slack, +38.1 ps: the port's 400 ps input delay from the mean ``core_clk`` arrival of 349.5 ps leaves 83 ps of the 0.833 ns bound. ``fab_clk`` keeps +216.5 ps.

Diagnosis and what followed
---------------------------

The stages that the plan expected to be short at 0.833 ns are indeed the worst ones, but they meet the period in the routed layout, so no report of this run calls for an added pipeline stage, and the grade keeps release 1.0's RTL. The grade's open items after this run were the hold misses at the SRAM write-data pins, the margin on the multiplier stages, and the clock loss of up to 28 ps on paths whose registers sit on different leaves. The clock tree and the hold repair were taken up next, and the figures after them are in the later records.

Not run here: the rest of the sign-off (function, logic, layout, decks, faults), the project's own checks of the grade, and the flow's checks of the routed layout. The tables come from ``make worst-paths`` on this run's netlist and parasitics with WORST_SIGNOFF naming this run, whose worst slacks equal the sign-off's in all four sessions.
