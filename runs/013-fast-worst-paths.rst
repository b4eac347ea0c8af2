Worst paths of cqe_fast
=======================

The paths behind the recorded run of ``cqe_fast`` (run 012, commit 4757a01), read by ``make worst-paths CQE_GRADE=fast`` as run 006 does for release 1.0: the run's netlist and extracted parasitics of each corner, and the constraints that the views keep beside the layout, one timer session for each of ``func`` and ``shift`` at SS and FF. The worst slack of each session equals the sign-off's:

::

    Worst setup slack 23.48 ps, against 23.48 ps in sign-off (setup_slack_func_SS_ns), a difference of -0.00 ps. 180 drivers have no parasitics.
    Worst hold slack 6.54 ps, against 6.54 ps in sign-off (hold_slack_func_FF_ns), a difference of -0.00 ps. 180 drivers have no parasitics.
    Worst hold slack 6.54 ps, against 6.54 ps in sign-off (hold_slack_shift_FF_ns), a difference of -0.00 ps. 180 drivers have no parasitics.
    Worst setup slack 429.84 ps, against 429.84 ps in sign-off (setup_slack_shift_SS_ns), a difference of 0.00 ps. 180 drivers have no parasitics.

The columns are those of run 006. Skew is the capture clock's arrival (early derate) less the launch clock's (late derate), before the reconvergence credit. Clock skew is the timer's own figure, which adds the credit for the common part of the two clock paths and the 30 ps setup uncertainty, so the loss to the clock beyond the uncertainty is that column less 30 ps: 1 ps to 24 ps on the ten worst ``core_clk`` paths, against 0 ps to 28 ps on the baseline of run 010.

Setup, functional mode, SS
--------------------------

The ten worst ``core_clk`` paths still end in the first stage of a modular multiplier: six in the combine unit (the multiset products' multipliers and the two weight multipliers ``u_weight_low`` and ``u_weight_high``) and four in the lanes. Each is 8 to 13 cells of partial-product selection and carry-save compression, 99% cell delay, 45% LVT. No setup endpoint fails, and the grade keeps release 1.0's RTL.

core_clk, setup, mode func, SS
------------------------------

==  =========================================  ================================================  =====  =========  =========  =============  =========  ===============  ==========
#   Startpoint                                 Endpoint                                          Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Clock skew (ps)  Slack (ps)
==  =========================================  ================================================  =====  =========  =========  =============  =========  ===============  ==========
1   g_lane[0].u_lane.operand_coef[27]          g_lane[0].u_lane.u_multiplier.rows_stage1[0][22]  9      738.1      4.5        22             -39.5      36.8             23.5
2   g_lane[1].u_lane.operand_coef[17]          g_lane[1].u_lane.u_multiplier.rows_stage1[0][1]   9      733.3      5.8        22             -29.0      39.5             23.8
3   u_combine.g_product[0].u_left.product[9]   u_combine.g_product[0].u_term.rows_stage1[0][3]   10     751.2      2.9        18             -41.7      37.8             24.4
4   g_lane[0].u_lane.operand_coef[22]          g_lane[0].u_lane.u_multiplier.rows_stage1[0][0]   11     738.4      7.8        28             -28.2      38.7             24.7
5   u_combine.g_product[1].u_left.product[15]  u_combine.g_product[1].u_term.rows_stage1[0][14]  13     739.4      5.6        25             -42.5      38.5             25.9
6   u_combine.gamma_word[44]                   u_combine.u_weight_high.rows_stage1[0][19]        8      734.8      5.2        19             -42.0      37.9             26.1
7   u_combine.g_product[1].u_left.product[1]   u_combine.g_product[1].u_term.rows_stage1[0][9]   11     733.0      5.4        19             -40.6      43.7             27.2
8   g_lane[2].u_lane.operand_coef[1]           g_lane[2].u_lane.u_multiplier.rows_stage1[0][22]  10     714.4      6.5        18             -43.6      53.6             28.2
9   u_combine.left_a[58]                       u_combine.g_product[1].u_left.rows_stage1[0][25]  9      741.2      1.8        14             -42.4      31.1             28.3
10  u_combine.gamma_word[1]                    u_combine.u_weight_low.rows_stage1[0][10]         10     734.6      9.2        20             -40.8      36.8             28.9
==  =========================================  ================================================  =====  =========  =========  =============  =========  ===============  ==========

Units at the endpoints: u_combine 6, g_lane[0].u_lane 2, g_lane[1].u_lane 1, g_lane[2].u_lane 1. Cell delay is 99% of the data path (7358 ps of cells, 55 ps of wire in all), and wire is 21% of the load that the path cells drive. 45% of the path cells are LVT. Most common cells: FA 39, INV 28, AO32 8, XOR2 7.


fab_clk, setup, mode func, SS
-----------------------------

==  =======================================  ======================================  =====  =========  =========  =============  =========  ===============  ==========
#   Startpoint                               Endpoint                                Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Clock skew (ps)  Slack (ps)
==  =======================================  ======================================  =====  =========  =========  =============  =========  ===============  ==========
1   u_fabric_port.u_outbound.read_binary[0]  u_fabric_port.u_outbound.read_data[53]  7      613.1      13.2       34             -31.6      49.3             210.0
2   u_fabric_port.u_outbound.read_binary[0]  u_fabric_port.u_outbound.read_data[41]  7      611.5      12.8       34             -31.3      49.0             213.4
3   u_fabric_port.u_outbound.read_binary[0]  u_fabric_port.u_outbound.read_data[48]  7      607.7      11.3       33             -31.5      49.3             218.3
4   u_fabric_port.u_outbound.read_binary[0]  u_fabric_port.u_outbound.read_data[36]  7      607.5      12.0       33             -31.2      48.9             219.2
5   u_fabric_port.u_outbound.read_binary[0]  u_fabric_port.u_outbound.read_data[32]  7      606.8      11.9       33             -31.1      48.9             220.0
6   u_fabric_port.u_outbound.read_binary[0]  u_fabric_port.u_outbound.read_data[34]  7      605.7      11.7       33             -31.1      48.9             221.6
7   u_fabric_port.u_outbound.read_binary[0]  u_fabric_port.u_outbound.read_data[42]  7      602.7      11.5       32             -31.3      49.1             225.3
8   u_fabric_port.in_data_pin[146]           scan_out[1]                             3      191.8      9.1        65             -2.0       0.0              226.1
9   u_fabric_port.u_outbound.read_binary[0]  u_fabric_port.u_outbound.read_data[31]  7      602.4      11.1       32             -31.1      48.8             226.9
10  u_fabric_port.in_data_pin[203]           scan_out[2]                             3      185.6      10.3       59             0.7        0.0              233.7
==  =======================================  ======================================  =====  =========  =========  =============  =========  ===============  ==========

Units at the endpoints: u_fabric_port 8, scan_out[1] 1, scan_out[2] 1. Cell delay is 98% of the data path (5235 ps of cells, 115 ps of wire in all), and wire is 39% of the load that the path cells drive. 6% of the path cells are LVT. Most common cells: BUF 26, INV 12, OR2 8, OA332 8.

Hold, FF
--------

The worst hold paths of both modes are the staging register of lane 3's streamer into its SRAMs' write-data pins, now at +6.5 ps: the SRAM clock step of run 011 brought those pins' clock from 37.5 ps after the launching register to 17 ps after it.

Worst hold paths, mode func, FF
-------------------------------

The 5 worst hold paths over all path groups, the bounds between the clocks included.

=  ================================  =========================================================  =====  =========  =========  =============  =========  ===============  ==========
#  Startpoint                        Endpoint                                                   Cells  Cell (ps)  Wire (ps)  Wire load (%)  Skew (ps)  Clock skew (ps)  Slack (ps)
=  ================================  =========================================================  =====  =========  =========  =============  =========  ===============  ==========
1  g_lane[3].u_streamer.in_data[2]   g_lane[3].u_streamer.g_memory[0].u_sram.u_macro/wd_in[2]   1      61.5       16.7       45             17.1       -32.5            6.5
2  g_lane[3].u_streamer.in_data[2]   g_lane[3].u_streamer.g_memory[1].u_sram.u_macro/wd_in[2]   1      61.5       17.3       45             16.9       -32.3            7.3
3  g_lane[3].u_streamer.in_data[43]  g_lane[3].u_streamer.g_memory[0].u_sram.u_macro/wd_in[43]  1      58.8       20.9       47             17.2       -32.6            7.9
4  scan_in[11]                       u_fabric_port.u_outbound.g_entry[3].word[20]/SI            2      39.4       7.0        88             19.8       -168.2           7.9
5  in_valid                          u_fabric_port.in_valid_pin                                 2      34.0       9.8        30             24.0       -142.8           7.9
=  ================================  =========================================================  =====  =========  =========  =============  =========  ===============  ==========

Shift mode keeps +429.8 ps of setup at SS and the same +6.5 ps of hold at FF. The full tables, the three worst paths of each group and the constraints as the timer holds them are written to ``build/worst-paths/cqe_fast/`` by the same target.
