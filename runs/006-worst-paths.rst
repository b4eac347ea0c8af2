Worst paths of the signed-off layout
====================================

The sign-off records slack figures but no paths. This record lists the paths behind them, first on the layout of run 004 (second sign-off run, layout and netlist of commit 7344f2e, SIGNOFF PASS). The build read is that run's: its netlist (``build/signoff/cqe/layout/final.v``), its extracted parasitics of each corner and the constraints that the views keep beside the layout, which equal those of the run.

``make worst-paths`` runs ``scripts/worst_paths.tcl`` in OpenSTA, one session for each mode and corner (``func`` and ``shift`` at SS and FF), with the kit's RVT and LVT Liberty of the corner and the SRAM macros' Liberty. Each session writes ``build/worst-paths/MODE_CORNER.rpt`` in reStructuredText, the full paths of the three worst of each group in ``MODE_CORNER_paths.rpt`` and the constraints as the timer holds them in ``MODE_CORNER.sdc``. The target joins the four reports into ``build/worst-paths/tables.rst``, from which the tables below are copied. A session fails when its worst slack differs from the sign-off's figure for the same mode and corner by more than 5 ps. The four sessions take 5 to 6 minutes on 4 threads.

Agreement with sign-off
-----------------------

==========  =====  ==========  =============  ===============
Mode        Check  This (ps)   Sign-off (ps)  Difference (ps)
==========  =====  ==========  =============  ===============
func, SS    setup  44.26       44.26          0.00
func, FF    hold   8.08        8.08           0.00
shift, FF   hold   8.08        8.08           0.00
shift, SS   setup  478.36      478.36         0.00
==========  =====  ==========  =============  ===============

Two set-up points decide the agreement. The kit conditions the clock gates' clock-to-output arcs on the enable (``(ENA) + (!ENA * SE)``), and the timer evaluates that condition under case analysis. In shift mode it then cuts the clock behind a gate whose enable is held low, and the registers behind it lose their checks. The first shift-mode session lost the 909 ps bound into the inbound FIFO's head registers this way and failed::

    worst setup slack 633.18 ps differs from sign-off's 478.36 ps by more than 5 ps

The target now reads copies of the two SEQ libraries of each corner without that condition, as the sign-off reads them, and is otherwise the kit's. Second, the constraints choose the reference register of the port delays from the clock arrivals of the routed tree, so the parasitics are read before the SDC and once more after it. With the parasitics read only afterwards, the reference register of core_clk sat 8 ps early, and the core_clk port paths in shift mode read 6196.2 ps instead of the sign-off's 6188.2 ps. The reference registers still differ from the sign-off's by name (a near tie at the mean), but the port path slacks agree within 0.3 ps (``core_rst_n`` bound 76.2 ps against 76.4 ps).

Setup, functional mode, SS
--------------------------

The columns are the same in every table. Cells counts the instances between the launching register and the endpoint, buffers included. Cell delay includes the launching register's clock-to-output. Wire delay is the sum of net delays from driver pin to load pin, so wire capacitance shows in the cell delays, and the wire load column gives its share of the capacitance that the path cells drive. Skew is the capture clock arrival minus the launch clock arrival, both as the check uses them (for a port, the launch is the reference register of its delay). The bounds between the clocks ignore clock latency and have no skew.

core_clk, 0.952 ns:

==  ===============================================  =================================================  =====  =========  =========  =============  =========  ==========
#   Startpoint                                       Endpoint                                           Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
==  ===============================================  =================================================  =====  =========  =========  =============  =========  ==========
1   u_combine.right_a[58]                            u_combine.g_product[1].u_right.rows_stage1[0][7]   11     837.1      5.7        21             -62.3      44.3
2   u_combine.gamma_word[9]                          u_combine.u_weight_low.rows_stage1[0][1]           12     820.7      12.2       26             -55.0      49.7
3   u_combine.left_a[40]                             u_combine.g_product[1].u_left.rows_stage1[0][26]   8      815.1      9.6        21             -64.4      53.3
4   g_lane[2].u_lane.u_multiplier.rows_stage1[0][0]  g_lane[2].u_lane.u_multiplier.sum_stage2[27]       16     790.0      2.9        9              -70.2      53.8
5   g_lane[2].u_lane.u_multiplier.rows_stage1[0][0]  g_lane[2].u_lane.u_multiplier.sum_stage2[30]       17     783.2      3.1        9              -70.6      54.1
6   g_lane[2].u_lane.operand_coef[5]                 g_lane[2].u_lane.u_multiplier.rows_stage1[0][19]   8      792.9      6.8        19             -64.0      56.6
7   u_combine.g_product[0].u_left.product[9]         u_combine.g_product[0].u_term.rows_stage1[0][14]   8      801.6      9.3        15             -64.9      57.5
8   u_combine.left_a[40]                             u_combine.g_product[1].u_left.rows_stage1[0][6]    10     822.5      7.2        22             -61.1      58.5
9   u_combine.u_point.multiplier_a[19]               u_combine.u_point.u_multiplier.rows_stage1[0][26]  10     823.5      5.8        23             -59.3      59.8
10  g_lane[2].u_lane.operand_coef[9]                 g_lane[2].u_lane.u_multiplier.rows_stage1[0][15]   9      792.3      5.4        20             -63.3      59.8
==  ===============================================  =================================================  =====  =========  =========  =============  =========  ==========

fab_clk, 0.909 ns:

==  =======================================  ====================================================  =====  =========  =========  =============  =========  ==========
#   Startpoint                               Endpoint                                              Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
==  =======================================  ====================================================  =====  =========  =========  =============  =========  ==========
1   u_fabric_port.u_inbound.write_binary[0]  u_fabric_port.u_inbound.g_entry[15].u_gate.u_icg/ENA  4      417.7      13.1       51             -175.8     196.5
2   in_data[228]                             u_fabric_port.in_data_pin[228]                        6      215.9      3.2        39             -38.1      198.8
3   in_data[243]                             u_fabric_port.in_data_pin[243]                        7      219.7      3.7        46             -37.7      199.0
4   in_data[216]                             u_fabric_port.in_data_pin[216]                        7      217.4      3.4        38             -37.3      202.0
5   in_data[211]                             u_fabric_port.in_data_pin[211]                        6      217.0      3.3        50             -37.4      202.2
6   in_data[219]                             u_fabric_port.in_data_pin[219]                        7      217.6      3.1        40             -37.4      202.3
7   in_data[225]                             u_fabric_port.in_data_pin[225]                        6      216.0      3.9        46             -37.9      203.0
8   in_data[226]                             u_fabric_port.in_data_pin[226]                        7      216.3      3.0        36             -37.8      203.1
9   in_data[227]                             u_fabric_port.in_data_pin[227]                        7      216.1      3.3        33             -38.0      203.4
10  in_data[196]                             u_fabric_port.in_data_pin[196]                        7      215.1      3.1        34             -37.3      204.5
==  =======================================  ====================================================  =====  =========  =========  =============  =========  ==========

Hold, FF
--------

Functional mode:

=  ==========================================  ============================================  =====  =========  =========  =============  =========  ==========
#  Startpoint                                  Endpoint                                      Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  ==========================================  ============================================  =====  =========  =========  =============  =========  ==========
1  u_decoder.wit_data[26]                      u_witness.g_bank[7].u_sram.u_macro/wd_in[26]  2      81.1       34.5       68             50.6       8.1
2  g_lane[3].u_lane.u_accumulator.fresh[4]     g_lane[3].u_lane.pending[0][0]/SI             0      29.1       0.1        6              29.7       10.8
3  u_combine.g_product[0].u_right.product[28]  u_combine.g_product[0].u_right.product[9]/SI  0      31.8       0.3        38             30.1       10.8
4  g_lane[1].u_lane.u_accumulator.fresh[10]    g_lane[0].u_lane.reset_q/SI                   0      29.2       0.1        7              31.0       10.9
5  u_decoder.wit_data[20]                      u_witness.g_bank[7].u_sram.u_macro/wd_in[20]  2      85.4       33.0       71             50.6       10.9
=  ==========================================  ============================================  =====  =========  =========  =============  =========  ==========

Shift mode:

=  ==========================================  ============================================  =====  =========  =========  =============  =========  ==========
#  Startpoint                                  Endpoint                                      Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  ==========================================  ============================================  =====  =========  =========  =============  =========  ==========
1  u_decoder.wit_data[26]                      u_witness.g_bank[7].u_sram.u_macro/wd_in[26]  2      81.1       34.5       68             50.6       8.1
2  g_lane[3].u_lane.u_accumulator.fresh[4]     g_lane[3].u_lane.pending[0][0]/SI             0      29.1       0.1        6              29.7       10.8
3  u_combine.g_product[0].u_right.product[28]  u_combine.g_product[0].u_right.product[9]/SI  0      31.8       0.3        38             30.1       10.8
4  g_lane[1].u_lane.u_accumulator.fresh[10]    g_lane[0].u_lane.reset_q/SI                   0      29.2       0.1        7              31.0       10.9
5  u_decoder.wit_data[20]                      u_witness.g_bank[7].u_sram.u_macro/wd_in[20]  2      85.4       33.0       71             50.6       10.9
=  ==========================================  ============================================  =====  =========  =========  =============  =========  ==========

Setup, shift mode, SS
---------------------

The five worst paths over all groups are the bounds of the inbound FIFO words, which hold in both modes. The shift paths on the clocks follow.

=  ============================================  ======================================  =====  =========  =========  =============  =========  ==========
#  Startpoint                                    Endpoint                                Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  ============================================  ======================================  =====  =========  =========  =============  =========  ==========
1  u_fabric_port.u_inbound.g_entry[4].word[197]  u_fabric_port.u_inbound.head_data[197]  5      396.7      1.2        74             n/a        478.4
2  u_fabric_port.u_inbound.g_entry[6].word[95]   u_fabric_port.u_inbound.head_data[95]   5      370.9      2.2        66             n/a        498.8
3  u_fabric_port.u_inbound.g_entry[8].word[163]  u_fabric_port.u_inbound.head_data[163]  5      373.0      1.2        64             n/a        500.9
4  u_fabric_port.u_inbound.g_entry[8].word[176]  u_fabric_port.u_inbound.head_data[176]  5      368.2      1.6        63             n/a        502.4
5  u_fabric_port.u_inbound.g_entry[8].word[92]   u_fabric_port.u_inbound.head_data[92]   5      365.1      2.0        62             n/a        502.6
=  ============================================  ======================================  =====  =========  =========  =============  =========  ==========

core_clk, 10 ns:

=  ==========  ================================  =====  =========  =========  =============  =========  ==========
#  Startpoint  Endpoint                          Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  ==========  ================================  =====  =========  =========  =============  =========  ==========
1  core_rst_n  u_decoder.a_beat[52]              20     635.0      52.7       49             -63.0      6188.0
2  core_rst_n  u_decoder.a_beat[51]              20     633.4      52.2       49             -63.7      6190.0
3  core_rst_n  u_decoder.a_beat[54]              20     633.1      50.9       49             -62.9      6192.3
4  core_rst_n  g_lane[2].u_streamer.in_data[18]  19     663.3      43.5       53             -51.1      6193.4
5  core_rst_n  u_decoder.a_beat[63]              20     640.5      51.0       49             -63.6      6194.9
=  ==========  ================================  =====  =========  =========  =============  =========  ==========

fab_clk, 10 ns:

=  ==========  ==============================================  =====  =========  =========  =============  =========  ==========
#  Startpoint  Endpoint                                        Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  ==========  ==============================================  =====  =========  =========  =============  =========  ==========
1  fab_rst_n   u_fabric_port.out_credits[2]                    11     553.1      9.5        32             -43.0      6334.3
2  fab_rst_n   u_fabric_port.u_outbound.u_read_gate.u_icg/ENA  7      367.0      10.3       41             -152.0     6362.7
3  fab_rst_n   u_fabric_port.out_credits[1]                    10     516.4      9.4        34             -43.3      6382.2
4  fab_rst_n   u_fabric_port.credited[4]                       13     497.3      8.1        32             -45.1      6382.9
5  fab_rst_n   u_fabric_port.in_valid_pin                      10     476.4      27.6       72             -46.0      6389.2
=  ==========  ==============================================  =====  =========  =========  =============  =========  ==========

Port registers
--------------

All link ports are on fab_clk. Their 387 registers get the clock within a spread of 13.5 ps at SS and 9.8 ps at FF, and none is more than 8.1 ps from the mean arrival of all fab_clk registers, against which the port budgets count.

SS:

=======  =========  =============  ===========  ===========  ================  ===================
Clock    Registers  Earliest (ps)  Latest (ps)  Spread (ps)  Mean of all (ps)  Largest offset (ps)
=======  =========  =============  ===========  ===========  ================  ===================
fab_clk  387        244.2          257.7        13.5         249.6             8.1
=======  =========  =============  ===========  ===========  ================  ===================

FF:

=======  =========  =============  ===========  ===========  ================  ===================
Clock    Registers  Earliest (ps)  Latest (ps)  Spread (ps)  Mean of all (ps)  Largest offset (ps)
=======  =========  =============  ===========  ===========  ================  ===================
fab_clk  387        132.7          142.4        9.8          136.4             6.1
=======  =========  =============  ===========  ===========  ================  ===================

What limits each clock
----------------------

core_clk fails first in the first stage of the M31 multipliers (operand register to partial-product compression), in the combine unit's product, weight and point multipliers, with lane 2's second stage (compression and final add) 9.5 ps behind. These paths are logic: 8 to 17 cells, 99% of the data path delay in cells, full adders the most common cell, and wire only 9% to 26% of the driven load. 37% of their cells are LVT. Every one of the ten loses 55 ps to 71 ps to skew, because the capturing registers sit earlier in the tree than the launching ones. At 44.3 ps of slack the clock would close at about 908 ps (1.10 GHz) before the first multiplier stage fails, so a faster grade must shorten that stage or the skew across it, not the wires.

fab_clk is limited by the inbound FIFO's entry clock gates. The write pointer decode to a gate's enable is short (4 cells), but the enable is checked at the gate's clock pin, 176 ps earlier in the tree than the launching register. The inbound link's input paths follow 2.3 ps later (198.8 ps). Their cells are almost all hold buffers (59 buffers in the nine paths, none LVT), added because the minimum input delay is 0 ps. A faster fabric clock with the same link budgets would fail first at the clock-gate enables and the link inputs, about 197 ps shorter than now (0.71 ns, 1.40 GHz). The input paths would need less hold padding, which a larger minimum input delay from the fabric stop would allow.

Hold is closest at the witness banks' write data. Bank 7's SRAM clock pin gets its clock 50.6 ps after the decoder's write-data register, so an inverter, a buffer and 34.5 ps of wire to the macro pin leave 8.1 ps at FF. These paths end at an SRAM with a typical view only, so they are estimates. The shift paths from a flop's output to the next flop's scan input follow at 10.8 ps with no cell between them. In shift mode the worst setup slack is the FIFO word bound (478.4 ps), and the shift paths themselves keep more than 6.1 ns.

Not checked
-----------

181 drivers have no parasitics in every session. They were not listed or traced here, and the sign-off's own annotation check passed on the same files. The sign-off's port skew figure (14.4 ps) is measured by its own rules, which are not the spread and offset of the link-port registers given here, so the two are not compared. The target reads the netlist, parasitics and figures of the last whole sign-off run and the constraints of the views, so after the layout is rerun with one lockup latch in the scan stitch it must run after the whole sign-off of that layout. The tables are then replaced from ``build/worst-paths/tables.rst``.


Recorded closure run
--------------------

``make worst-paths WORST_SIGNOFF=...`` read the netlist, parasitics and figures of the recorded whole run of commit 93ba18c (run 008, with the scan chains balanced through the lockup latch) and the constraints of the same build. Its worst slack equals the sign-off's in all four sessions (46.31, 9.79, 9.79 and 468.80 ps).

The worst core_clk paths moved from the combine unit's product multipliers to the point-sum accumulation of ``u_combine.u_point`` (``double`` into ``g_total``, 20 to 21 cells, +46.3 ps), followed by the first stage of the lane and point multipliers. All are cell-limited: cells take 100% of the data path and wire is 13% of the load that they drive, and each path loses 50 to 64 ps to the capture clock arriving early. A faster speed grade meets the point-sum carry chain and the multipliers' first stage first. The worst fab_clk path is still the enable of an inbound FIFO entry's clock gate (+192.3 ps), which loses 180 ps to the gate's early clock. Hold is worst on direct scan links between neighbouring flops (+9.8 ps, no cell between them) and on the table SRAM's enable (+10.0 ps). In shift mode the lockup latch gives its core_clk scan input 4,768.9 ps of setup slack and its own input 4,852.1 ps, half a period each as planned. The fab_clk link registers get the clock within 10.7 ps at SS and 10.1 ps at FF, at most 6.6 ps from the mean arrival.

Mode func, SS
~~~~~~~~~~~~~

Worst setup slack 46.31 ps, against 46.31 ps in sign-off (setup_slack_func_SS_ns), a difference of -0.00 ps. 180 drivers have no parasitics.

Worst setup paths, mode func, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 5 worst setup paths over all path groups, the bounds between the clocks included.

=  ================================================  ================================================  =====  =========  =========  =============  =========  ==========
#  Startpoint                                        Endpoint                                          Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  ================================================  ================================================  =====  =========  =========  =============  =========  ==========
1  u_combine.u_point.double[1]                       u_combine.u_point.g_total[1].value[21]            21     815.0      4.3        14             -55.0      46.3
2  g_lane[0].u_lane.operand_coef[1]                  g_lane[0].u_lane.u_multiplier.rows_stage1[0][10]  8      800.7      2.6        12             -61.1      48.0
3  u_combine.g_product[0].u_left.product[9]          u_combine.g_product[0].u_term.rows_stage1[0][28]  10     828.8      7.2        15             -64.3      50.1
4  u_combine.u_point.u_multiplier.rows_stage1[0][0]  u_combine.u_point.u_multiplier.sum_stage2[30]     16     829.0      2.8        11             -61.6      50.2
5  u_combine.u_point.double[0]                       u_combine.u_point.g_total[0].value[21]            21     812.7      4.3        17             -52.4      50.4
=  ================================================  ================================================  =====  =========  =========  =============  =========  ==========

core_clk, setup, mode func, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  ================================================  ================================================  =====  =========  =========  =============  =========  ==========
#   Startpoint                                        Endpoint                                          Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
==  ================================================  ================================================  =====  =========  =========  =============  =========  ==========
1   u_combine.u_point.double[1]                       u_combine.u_point.g_total[1].value[21]            21     815.0      4.3        14             -55.0      46.3
2   g_lane[0].u_lane.operand_coef[1]                  g_lane[0].u_lane.u_multiplier.rows_stage1[0][10]  8      800.7      2.6        12             -61.1      48.0
3   u_combine.g_product[0].u_left.product[9]          u_combine.g_product[0].u_term.rows_stage1[0][28]  10     828.8      7.2        15             -64.3      50.1
4   u_combine.u_point.u_multiplier.rows_stage1[0][0]  u_combine.u_point.u_multiplier.sum_stage2[30]     16     829.0      2.8        11             -61.6      50.2
5   u_combine.u_point.double[0]                       u_combine.u_point.g_total[0].value[21]            21     812.7      4.3        17             -52.4      50.4
6   u_combine.u_point.u_multiplier.rows_stage1[0][0]  u_combine.u_point.u_multiplier.sum_stage2[23]     16     843.6      2.8        11             -61.4      50.7
7   g_lane[1].u_lane.u_multiplier.rows_stage1[1][0]   g_lane[1].u_lane.u_multiplier.sum_stage2[27]      18     829.5      1.8        9              -52.9      51.7
8   g_lane[2].u_lane.u_multiplier.rows_stage1[0][0]   g_lane[2].u_lane.u_multiplier.sum_stage2[27]      17     808.6      2.5        9              -50.3      52.2
9   u_combine.u_point.double[0]                       u_combine.u_point.g_total[0].value[20]            20     810.6      4.3        17             -52.4      52.9
10  u_combine.u_point.double[1]                       u_combine.u_point.g_total[1].value[17]            21     813.1      3.3        13             -56.4      54.0
==  ================================================  ================================================  =====  =========  =========  =============  =========  ==========

Units at the endpoints: u_combine 7, g_lane[0].u_lane 1, g_lane[1].u_lane 1, g_lane[2].u_lane 1. Cell delay is 100% of the data path (8192 ps of cells, 36 ps of wire in all), and wire is 13% of the load that the path cells drive. 74% of the path cells are LVT. Most common cells: FA 47, INV 25, AO21 15, OA21 7.

fab_clk, setup, mode func, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =======================================  ====================================================  =====  =========  =========  =============  =========  ==========
#   Startpoint                               Endpoint                                              Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
==  =======================================  ====================================================  =====  =========  =========  =============  =========  ==========
1   u_fabric_port.u_inbound.write_binary[2]  u_fabric_port.u_inbound.g_entry[15].u_gate.u_icg/ENA  3      421.8      15.0       58             -179.8     192.3
2   u_fabric_port.in_data_pin[124]           scan_out[1]                                           1      215.8      5.1        59             -0.1       208.1
3   u_fabric_port.u_inbound.write_binary[0]  u_fabric_port.u_inbound.g_entry[3].u_gate.u_icg/ENA   3      392.2      13.0       52             -179.3     223.4
4   u_fabric_port.u_inbound.write_binary[3]  u_fabric_port.u_inbound.g_entry[8].u_gate.u_icg/ENA   3      389.1      14.3       55             -181.5     223.6
5   u_fabric_port.u_inbound.write_binary[3]  u_fabric_port.u_inbound.g_entry[10].u_gate.u_icg/ENA  3      387.4      16.0       55             -179.5     225.0
6   u_fabric_port.u_inbound.write_binary[0]  u_fabric_port.u_inbound.g_entry[7].u_gate.u_icg/ENA   3      386.9      13.5       49             -179.7     229.1
7   u_fabric_port.u_outbound.read_data[90]   out_data[90]                                          2      199.0      1.4        65             3.3        231.9
8   scan_in[3]                               u_fabric_port.u_outbound.read_data[125]/SI            5      143.6      27.9       79             -48.1      232.9
9   scan_in[1]                               u_fabric_port.in_data_pin[54]/SI                      5      187.5      4.7        64             -39.2      234.0
10  u_fabric_port.u_inbound.write_binary[2]  u_fabric_port.u_inbound.g_entry[5].u_gate.u_icg/ENA   2      375.1      18.8       59             -179.2     234.3
==  =======================================  ====================================================  =====  =========  =========  =============  =========  ==========

Units at the endpoints: u_fabric_port 8, scan_out[1] 1, out_data[90] 1. Cell delay is 96% of the data path (3098 ps of cells, 130 ps of wire in all), and wire is 59% of the load that the path cells drive. 0% of the path cells are LVT. Most common cells: INV 11, BUF 8, AND3 4, AND4 3.

Port registers, mode func, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Clock arrival at the registers that the link ports (``in_*`` and ``out_*``) feed or are fed by, midway between early and late, against the mean arrival at all registers of the clock.

=======  =========  =============  ===========  ===========  ================  ===================
Clock    Registers  Earliest (ps)  Latest (ps)  Spread (ps)  Mean of all (ps)  Largest offset (ps)
=======  =========  =============  ===========  ===========  ================  ===================
fab_clk  387        254.2          264.9        10.7         258.3             6.6
=======  =========  =============  ===========  ===========  ================  ===================

Mode func, FF
~~~~~~~~~~~~~

Worst hold slack 9.79 ps, against 9.79 ps in sign-off (hold_slack_func_FF_ns), a difference of -0.00 ps. 180 drivers have no parasitics.

Worst hold paths, mode func, FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 5 worst hold paths over all path groups, the bounds between the clocks included.

=  ================================================  ==================================================  =====  =========  =========  =============  =========  ==========
#  Startpoint                                        Endpoint                                            Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  ================================================  ==================================================  =====  =========  =========  =============  =========  ==========
1  u_combine.g_product[1].u_left.sum_stage2[18]      u_combine.g_product[1].u_left.sum_stage2[17]/SI     0      31.4       0.1        34             30.9       9.8
2  u_combine.table_enable                            u_combine.u_table.u_macro/ce_in                     1      81.3       4.3        55             27.3       10.0
3  g_lane[3].u_lane.u_accumulator.fresh[4]           g_lane[3].u_lane.pending[0][0]/SI                   0      29.3       0.1        10             29.8       10.3
4  g_lane[0].u_lane.u_window.g_entry[15].value[21]   g_lane[0].u_lane.u_window.g_entry[14].value[21]/SI  0      36.8       0.1        13             30.2       10.6
5  g_lane[0].u_lane.u_multiplier.rows_stage1[3][18]  g_lane[0].u_lane.u_multiplier.sum_stage2[20]/SI     0      30.9       0.2        27             28.4       10.8
=  ================================================  ==================================================  =====  =========  =========  =============  =========  ==========

Port registers, mode func, FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Clock arrival at the registers that the link ports (``in_*`` and ``out_*``) feed or are fed by, midway between early and late, against the mean arrival at all registers of the clock.

=======  =========  =============  ===========  ===========  ================  ===================
Clock    Registers  Earliest (ps)  Latest (ps)  Spread (ps)  Mean of all (ps)  Largest offset (ps)
=======  =========  =============  ===========  ===========  ================  ===================
fab_clk  387        134.3          144.3        10.1         138.8             5.6
=======  =========  =============  ===========  ===========  ================  ===================

Mode shift, FF
~~~~~~~~~~~~~~

Worst hold slack 9.79 ps, against 9.79 ps in sign-off (hold_slack_shift_FF_ns), a difference of -0.00 ps. 180 drivers have no parasitics.

Worst hold paths, mode shift, FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 5 worst hold paths over all path groups, the bounds between the clocks included.

=  ================================================  ==================================================  =====  =========  =========  =============  =========  ==========
#  Startpoint                                        Endpoint                                            Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  ================================================  ==================================================  =====  =========  =========  =============  =========  ==========
1  u_combine.g_product[1].u_left.sum_stage2[18]      u_combine.g_product[1].u_left.sum_stage2[17]/SI     0      31.4       0.1        34             30.9       9.8
2  u_combine.table_enable                            u_combine.u_table.u_macro/ce_in                     1      81.3       4.3        55             27.3       10.0
3  g_lane[3].u_lane.u_accumulator.fresh[4]           g_lane[3].u_lane.pending[0][0]/SI                   0      29.3       0.1        10             29.8       10.3
4  g_lane[0].u_lane.u_window.g_entry[15].value[21]   g_lane[0].u_lane.u_window.g_entry[14].value[21]/SI  0      36.8       0.1        13             30.2       10.6
5  g_lane[0].u_lane.u_multiplier.rows_stage1[3][18]  g_lane[0].u_lane.u_multiplier.sum_stage2[20]/SI     0      30.9       0.2        27             28.4       10.8
=  ================================================  ==================================================  =====  =========  =========  =============  =========  ==========

Port registers, mode shift, FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Clock arrival at the registers that the link ports (``in_*`` and ``out_*``) feed or are fed by, midway between early and late, against the mean arrival at all registers of the clock.

=======  =========  =============  ===========  ===========  ================  ===================
Clock    Registers  Earliest (ps)  Latest (ps)  Spread (ps)  Mean of all (ps)  Largest offset (ps)
=======  =========  =============  ===========  ===========  ================  ===================
fab_clk  387        134.3          144.3        10.1         138.8             5.6
=======  =========  =============  ===========  ===========  ================  ===================

Mode shift, SS
~~~~~~~~~~~~~~

Worst setup slack 468.80 ps, against 468.80 ps in sign-off (setup_slack_shift_SS_ns), a difference of 0.00 ps. 180 drivers have no parasitics.

Worst setup paths, mode shift, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 5 worst setup paths over all path groups, the bounds between the clocks included.

=  ============================================  ======================================  =====  =========  =========  =============  =========  ==========
#  Startpoint                                    Endpoint                                Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  ============================================  ======================================  =====  =========  =========  =============  =========  ==========
1  u_fabric_port.u_inbound.g_entry[8].word[165]  u_fabric_port.u_inbound.head_data[165]  5      399.3      2.0        74             n/a        468.8
2  u_fabric_port.u_inbound.g_entry[8].word[57]   u_fabric_port.u_inbound.head_data[57]   5      371.1      1.9        66             n/a        495.7
3  u_fabric_port.u_inbound.g_entry[6].word[89]   u_fabric_port.u_inbound.head_data[89]   5      379.2      1.8        69             n/a        495.8
4  u_fabric_port.u_inbound.g_entry[8].word[53]   u_fabric_port.u_inbound.head_data[53]   5      376.8      1.4        66             n/a        497.2
5  u_fabric_port.u_inbound.g_entry[8].word[46]   u_fabric_port.u_inbound.head_data[46]   5      373.4      1.8        65             n/a        498.6
=  ============================================  ======================================  =====  =========  =========  =============  =========  ==========

core_clk, setup, mode shift, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=  =============  =============================================  =====  =========  =========  =============  =========  ==========
#  Startpoint     Endpoint                                       Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  =============  =============================================  =====  =========  =========  =============  =========  ==========
1  scan_lockup_3  g_lane[0].u_lane.u_window.first[41]/SI         2      188.9      25.6       94             -4962.2    4768.9
2  core_rst_n     u_fabric_port.u_inbound.u_head_gate.u_icg/ENA  11     469.4      44.5       52             -200.9     6172.4
3  core_rst_n     u_fabric_port.u_inbound.read_select[6]         14     627.1      44.3       55             -64.5      6180.4
4  core_rst_n     u_fabric_port.u_inbound.read_select[7]         14     619.3      45.8       55             -64.7      6190.4
5  core_rst_n     u_fabric_port.u_inbound.read_select[8]         14     618.9      42.6       55             -59.8      6203.7
=  =============  =============================================  =====  =========  =========  =============  =========  ==========

Units at the endpoints: u_fabric_port 4, g_lane[0].u_lane 1. Cell delay is 93% of the data path (2524 ps of cells, 203 ps of wire in all), and wire is 62% of the load that the path cells drive. 78% of the path cells are LVT. Most common cells: BUF 18, AND2 8, OR2 7, INV 7.

fab_clk, setup, mode shift, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=  =============================================  ==============================================  =====  =========  =========  =============  =========  ==========
#  Startpoint                                     Endpoint                                        Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Slack (ps)
=  =============================================  ==============================================  =====  =========  =========  =============  =========  ==========
1  u_fabric_port.u_inbound.g_entry[11].word[234]  scan_lockup_3                                   0      94.8       0.3        49             -34.3      4852.1
2  fab_rst_n                                      u_fabric_port.out_credits[2]                    10     502.2      11.7       27             -38.0      6387.1
3  fab_rst_n                                      u_fabric_port.u_outbound.u_read_gate.u_icg/ENA  6      320.6      11.8       40             -146.9     6413.3
4  fab_rst_n                                      u_fabric_port.out_credits[1]                    9      465.4      11.5       29             -38.2      6436.1
5  fab_rst_n                                      u_fabric_port.credited[4]                       12     446.4      10.5       28             -40.9      6439.0
=  =============================================  ==============================================  =====  =========  =========  =============  =========  ==========

Units at the endpoints: u_fabric_port 4, scan_lockup_3/D 1. Cell delay is 98% of the data path (1829 ps of cells, 46 ps of wire in all), and wire is 34% of the load that the path cells drive. 11% of the path cells are LVT. Most common cells: INV 9, OR2 7, FA 5, BUF 4.

Port registers, mode shift, SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Clock arrival at the registers that the link ports (``in_*`` and ``out_*``) feed or are fed by, midway between early and late, against the mean arrival at all registers of the clock.

=======  =========  =============  ===========  ===========  ================  ===================
Clock    Registers  Earliest (ps)  Latest (ps)  Spread (ps)  Mean of all (ps)  Largest offset (ps)
=======  =========  =============  ===========  ===========  ================  ===================
fab_clk  387        254.2          264.9        10.7         258.3             6.6
=======  =========  =============  ===========  ===========  ================  ===================


