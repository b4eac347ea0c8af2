Area recovery level cqe_compact
===============================

``cqe_compact`` is release 1.2's function (the released RTL with ECO 1's patch set) laid out from synthesis to GDS in a core of 216.00 x 172.80 um, a die of 220.32 x 177.12 um (39,023 um2, 5.2% below ``cqe``). The flow settings are ``flow/compact.mk``. Layout figures below are the flow's own reports and the project's measuring scripts at commit 73a6a16, whose layout inputs are those of the closed layout. The trial and the levers were built on the same synthesized netlist, which is the netlist of ``cqe_eco1`` byte for byte (the same patched RTL and synthesis script). ``cqe``'s layout at the same commit is the released baseline, as make rebuilds it.

Trial placement
---------------

The first trial took the released scripts with the new outline, the band split by every usable row and nothing else. Utilization at placement was 70.6% (14,745 um2 of cells), setup at placement had no failing endpoint, and the floorplan check failed on one item: a scan enable buffer with 68 loads against the limit of 64, the only net other than clocks above 64 loads. The repair before detailed placement now holds every net but the clocks to 64 loads (``flow/resize_pre.tcl``), which took the widest scan enable net to 51 loads. The trial then closed at once: setup +35.4 ps at SS and hold +10.9 ps at FF in the flow's final report, router violations 0. A sign-off run of that layout with ``--only slack,electrical,routing,placement,size`` passed every item (setup, hold, slew, capacitance and fanout at every corner and mode). Its ``ir`` check did not end before the layout was rebuilt, and was stopped.

Placed density by region, from ``scripts/region_density.py`` on the placed layout (cells counted where their centres stand, taps included, fill left out):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - ``cqe``
     - trial
     - closed layout
   * - south band
     - 68.1%
     - 74.7%
     - 75.0%
   * - streamer row, west end
     - 66.7%
     - 71.3%
     - 56.4%
   * - streamer row, east end
     - 68.4%
     - 73.5%
     - 74.9%
   * - lane band
     - 67.5%
     - 72.1%
     - 70.2%
   * - all rows
     - 67.8%
     - 73.7%
     - 72.6%

The south band is the densest region in both layouts, although the split's own estimate put the lane side higher (70.0% south, 73.1% lane side at the floorplan): the placer spreads the south units' cells into the lane band and the row ends (1,105 um2 of them in the trial), so the placed figure is the one that counts. The floorplan check of the level now measures each region and fails above 76%. It was seen to fail with a limit of 70% on the closed layout (south band 75.0%, east end 74.9%, lane band 70.2%).

Recovery levers
---------------

Each lever was built as its own flow variant from the trial's settings (with the fanout limit) and measured at placement and in the final layout. The synthesis levers were run on the patched RTL with the synthesis script changed in a scratch copy.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Lever
     - Cells at placement (um2)
     - Final design area (um2)
     - Setup at SS, hold at FF (ps)
     - Verdict
   * - trial (timing-driven global placement)
     - 14,745
     - 26,700
     - +35.4, +10.9
     - baseline
   * - synthesis effort high, effort max, area goal, crowded-pin factor 1, table banks off
     - synthesized area 24,020.8, the same netlist
     - same
     - same
     - no gain
   * - synthesis path derate 3% in place of 5%
     - synthesized area 24,007.1 (-14)
     - not laid out
     - worst estimated slack 176 ps better, paths built closer to the clock
     - not taken
   * - synthesis register policy free
     - synthesized area 23,956.9 (-64)
     - not laid out
     - registers joined that the sign-off's register check cannot match
     - not taken
   * - power recovery after global route (``repair_timing -recover_power 100``)
     - 14,745
     - 26,700, no cell changed
     - +35.4, +10.9
     - no gain
   * - the layout tool's setting that spends slack on area
     - 14,734 (-11)
     - 26,777 (+77)
     - +27.2 (-8.2), +9.5
     - not taken
   * - hold margin 5 ps in place of 10 ps
     - 14,745
     - 20 hold buffers fewer (2,222 to 2,202)
     - +35.3, +7.0 (-3.9)
     - not taken
   * - global placement without timing-driven buffering (``GPL_TIMING_DRIVEN = 0``)
     - 14,524 (-221, -1.5%)
     - 26,746 (+46)
     - +39.9 (+4.5), +10.8
     - taken

The stock flow's power recovery stops at its power report once two corners are loaded (STA-0103), so it was run from a hook after global route; it changed no cell, since the repair found nothing to give back at its margins. Timing-driven global placement adds 392 to 410 um2 of buffers for its own timing estimate, and the placement keeps them. Without it the placement's estimate shows the reset and decoder control nets unbuffered (-428 ps at SS on ``u_reset.u_sync_core.stage[1]`` to ``u_decoder.a_beat[*]``, 1,461 endpoints), and the repair after the tree buffers those alone, so the final layout ends 46 um2 larger and 4.5 ps faster.

Cell area by source
-------------------

From ``scripts/cell_area.py`` with the synthesized netlist (``--synth``), so that each scan flop counts in its unit at its synthesized size and the difference is the scan swap. The baseline is ``cqe``'s layout as make rebuilds it. The synthesized cell area of the patched RTL is 12,669 um2 (``cqe``: 12,704 um2).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Source (um2)
     - ``cqe`` placed
     - ``cqe_compact`` placed
     - ``cqe`` final
     - ``cqe_compact`` final
   * - fabric port
     - 1,942.1
     - 1,945.7
     - 1,943.0
     - 1,944.7
   * - decoder
     - 866.4
     - 887.5
     - 863.4
     - 867.4
   * - combine unit
     - 4,477.9
     - 4,438.7
     - 4,473.5
     - 4,433.5
   * - lanes
     - 4,225.2
     - 4,200.9
     - 4,213.6
     - 4,207.0
   * - streamers
     - 740.0
     - 738.5
     - 735.9
     - 742.3
   * - gather, witness, reset, top
     - 398.1
     - 394.7
     - 398.0
     - 397.3
   * - clock gates
     - 52.8
     - 52.8
     - 52.8
     - 52.8
   * - scan swap
     - 1,568.9
     - 1,571.9
     - 1,568.9
     - 1,571.9
   * - clock tree, SRAM clock buffers
     - 0
     - 0
     - 234.8
     - 229.8
   * - hold buffers
     - 0
     - 0
     - 175.2 (2,050)
     - 159.9 (1,933)
   * - repair buffers and logic, port buffers
     - 419.7
     - 210.0
     - 416.1
     - 459.2
   * - taps, row ends, ties, scan chain buffers, lockup latch
     - 91.6
     - 82.9
     - 91.7
     - 82.9
   * - all cells
     - 14,782.7
     - 14,523.6
     - 15,166.8
     - 15,148.5

The synthesized logic is 86% of the placed cell area and moves by less than 1% between the two levels. The recovery is the repair buffers at placement, 210 um2 less, and the taps and row ends of the smaller core, 9 um2. The final layout has 18 um2 less than ``cqe``'s.

Channel mouths
--------------

``make flow-mouths`` (``flow/mouth_congestion.tcl``) reads each level's globally routed database and sums, over a window 36 gcells high around each witness channel's mouth, the capacity and the demand of every layer, with the worst gcell and the count of gcells over capacity. Both maps were read before detailed routing. Over all eight mouths:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - ``cqe``: usage, worst gcell, gcells over
     - ``cqe_compact``: usage, worst gcell, gcells over
   * - M2
     - 21.1%, 150%, 2
     - 19.8%, 200%, 5
   * - M3
     - 25.2%, 100%, 0
     - 26.9%, 100%, 0
   * - M4
     - 40.2%, 114%, 2
     - 40.5%, 117%, 5
   * - M5
     - 19.4%, 100%, 0
     - 21.0%, 100%, 0
   * - M6
     - 50.4%, 100%, 0
     - 49.6%, 100%, 0
   * - M7
     - 23.7%, 100%, 0
     - 23.0%, 100%, 0

On M6 over the banks, ``cqe`` overflows 12 gcells over bank 7 (117%, 7 tracks on 6) and ``cqe_compact`` none: its worst bank is bank 8 at 75% of M6 over the whole bank. The new overflow is at the mouth of the channel between banks 6 and 7, where M2 reaches 200% and M4 117% in 5 gcells each, against 2 and 1 gcells at the channel between banks 10 and 11 in ``cqe``. Every overflowing gcell had free tracks on a neighbouring edge, detailed routing ended with 0 violations, and no wire was added over the banks, so the level meets the criterion of the specification. Over the whole die the global router reported 242 gcell edges over their adjusted capacity (``cqe``: 88), all with free tracks.

First routing and closure
-------------------------

The first routed layout of the closed settings needed no change and no ECO stage. The flow's final report (extracted parasitics, both corners):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - trial
     - closed layout
     - ``cqe`` (run 017)
   * - ``core_clk`` setup at SS
     - +35.4 ps
     - +39.9 ps
     - +41.0 ps
   * - ``fab_clk`` setup at SS
     - +203.1 ps
     - +204.3 ps
     -
   * - hold at FF (``core_clk``, ``fab_clk``)
     - +10.9, +11.9 ps
     - +10.8, +10.7 ps
     - +9.2 ps
   * - router violations
     - 0
     - 0
     - 0
   * - floorplan check
     - failed (scan enable load 68)
     - passed, 70.0%, every region under 76%
     - passed, 66.9%

The final layout adds the clock tree, the hold buffers and the repair after the tree to each region: the south band ends at 78.2%, the lane band at 73.5% and the row ends at 59.0% and 76.4% (``cqe_eco1``: 70.3%, 69.2%, 68.1% and 69.0%).

Own checks
----------

On the closed layout at commit 73a6a16, ``make signoff-checks CQE_AREA=compact`` (the steps that ``make signoff`` runs before a level's whole run) passed every step: the hand-off set with its standalone SDC check in all six mode and corner sessions (846 and 552 port slacks within 0.01 ps of the flow's sessions) and its clock report, the floorplan and scan target check (70.0%, 426 pins in release 1.1's order and layers at the places of the level's abstract, 16 chains of 1,347 to 1,348 flops, the widest scan enable net at 64 loads, no SLVT cell, every region under 76%), the routed-layout check in both modes, scan shift through all 16 chains (110 s), the four-state run on the RTL, on the synthesized netlist and on the RTL from random starts 3, 4 and 5, and the gated-clock check in three bench runs. A sign-off run with ``--only lock,design,project`` passed the lock, the design file and the five rebuilt views.

The threshold mix has no SLVT cell in the synthesized netlist (10.0% LVT), the final netlist (20.3% LVT) or the routed DEF (19.1% LVT with fill), and 5,600 of the 21,602 flops are LVT in the layout. The synthesized netlist was proven equal to the patched RTL (``make equiv CQE_AREA=compact``), and the final netlist equal to the same RTL with ``scan_en`` held at 0 and without ``scan_out`` (``make equiv-layout CQE_AREA=compact``), in one step as for ``cqe``, since the level is a full layout of that netlist: both verdicts EQUIVALENT. The early sign-off of the placed layout (``make flow-early CQE_AREA=compact``) passed its constraint, exception and SDC checks (19, 3 and 23 items).
