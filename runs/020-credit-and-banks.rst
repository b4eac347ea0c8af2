Inbound credit on consumption and five accumulator banks
=========================================================

Two faults of the RTL that every level is built from were mended in one change (commit 75b0869), and every level was laid out again and signed off.

Faults and mend
---------------

A header that waits for a running pass had its inbound credit returned, and so had the three beats behind it, because the inbound FIFO released an entry, and the fabric port returned its credit, when the head register loaded it. The decoder's skid, class and action registers then held those beats without credit, and ``core_rst_n`` alone cleared them. The inbound FIFO now keeps a fetch pointer for its head register and a read pointer that moves a cycle after the decoder's action stage consumes a beat, and only the read pointer crosses to the fabric side. ``core_rst_n`` alone takes the fetch pointer back to the first unconsumed beat.

Rows of 8 nonzeros on uniformly random columns, with the whole witness loaded before each pass, reached 0.7945 nonzeros per lane per cycle at 0.952 ns and 0.7916 at 0.833 ns. A lane's accumulator bank stays busy from its row's first admission to its push, and four banks held the lanes to about 0.825 on rows of 8, so the witness load that a WITNESS header waits for under the stall rule pulled the figure below 0.8. The lane-rate cycle model (``model/lane_rate.py``, three passes of 4,096 rows with a 512-cycle witness load before each) gives 0.785 with four banks and 0.815 with five, and a larger window alone gives nothing (0.8245 at W = 16, 24, 32 and 64 with four banks, lanes and combine unit, no load). Each lane now has five banks with a 3-bit tag.

The testbench was extended by rounds at the end of the ``core_reset`` run and by the rows-of-8 measurement in the ``workload`` run (commit bbacd7f). On the RTL before the mend (d61d09c) both simulators miss:

::

    MISS at 7499.081 ns: 3 beats uncredited while the pass runs, expected the waiting header and the 6 behind it
    MISS at 8445.350 ns: 4 credits of the waiting header and the beats behind it came back before the result
    MISS at 9485.700 ns: DISCARD_RESET count 7 after a reset with 3 beats uncredited, expected 10
    MISS at 9970.197 ns: DISCARD_RESET count 17 after a reset with 16 beats uncredited, expected 16
    MISS at 30171.877 ns: rows of 8 ran at 0.7945 nonzeros per lane per cycle, below 0.8

On 75b0869 every run of ``make bench`` and ``make bench CQE_ECO=eco1`` passes in both simulators at 0.952 ns and 0.833 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Bench figure
     - before, 0.952 ns
     - before, 0.833 ns
     - after, 0.952 ns
     - after, 0.833 ns
   * - rows of 8, from the first POINT (``nz_per_lane_cycle``)
     - 0.7945
     - 0.7916
     - 0.8266
     - 0.8230
   * - rows of 12, from the first beat (``nz_per_lane_cycle_rows12``)
     - 0.8465
     - 0.8428
     - 0.8609
     - 0.8567
   * - beats uncredited 300 cycles after the last beat (7 expected)
     - 3
     - 3
     - 7
     - 7
   * - DISCARD_RESET after ``core_rst_n`` with 10 and 16 beats uncredited
     - 7, 17
     - 7, 17
     - 10, 16
     - 10, 16

Seeds 2 to 5 give 0.8250 to 0.8301 on rows of 8 at 0.952 ns and 0.8215 to 0.8267 at 0.833 ns. The credit loop, measured in a separate simulation with beats that the decoder consumes at once, is 12 to 13 fabric cycles at 0.952 ns and 11 to 13 at 0.833 ns with the fabric stop's turnaround (8 to 9 and 7 to 8 before), within the 16 credits.

Layouts
-------

Every level was built again from synthesis, and the ECO levels by the ECO stage on the new layouts of ``cqe`` and ``cqe_fast``. Each fault below was seen in a layout or in a sign-off run limited with ``--only``, and its fix went into the next build of every level.

- ``cqe_compact``'s floorplan check failed on the south band at 77.4% (limit 76%, lane band 71.6%): the fifth banks' registers gathered under the combine unit. With global placement's target density 0.05 above its lowest, in place of 0.20, the south band places at 75.3% and the lane band at 72.5% (0.10 gave 75.8%).
- The ECO stage's first layout of ``cqe_eco1`` failed setup at SS by 62.5 ps on five endpoints, the reset path into the decoder's ``mode`` and ``state`` registers. The edit had tapped the reset at two inverters of its buffer tree in the lane band, and the isolating buffers went to the mean of their loads, up to 60 um away. The repair read the released parasitics of those nets, which lack the new pins. With the placement estimate for every touched net the miss was 9.3 ps, and with each isolating buffer beside the driver of the net that it taps the worst path was the start layout's own (+26.3 ps, largest move from target 9.4 um).
- The hold repair of ``cqe_fast_eco1`` put a buffer on one new flop's scan input, and the new-flop check failed on it without stopping make, since its status was lost behind ``tee``. The check now follows a scan input through buffers and fails make. It was seen to fail on a scan order with two new flops swapped (6 findings, exit 1).
- A sign-off run of ``cqe`` with ``--only electrical`` failed slew at SS on 67 scan enable pins (348.5 ps against 320 ps), all on one net of 66 loads. A slew margin of 20% in the flow made it worse (163 pins, 368.1 ps) and was taken out again. The cause is the repair after the clock tree: it sees no timing on the scan enable tree in functional mode and took 805 buffers out as idle, so one net grew from 41 to 149 pins. The scan enable tree and the port buffers are now held through that repair, and the widest scan enable net of each final layout has 64 pins or fewer.
- The same run failed the port buffer item on ``in_valid``, which port buffering had passed by in ``cqe``'s layout, leaving the port on an AND gate. A link input without a buffer of its own now gets one after global placement.

Sign-off trials with ``--only`` on the layouts before the last two fixes passed frozen (11 of 11, ``cqe_eco1``), equiv, slack (36 of 36), routing, placement, size and rebuilt on ``cqe``, ``cqe_eco1`` and ``cqe_compact``, and electrical on ``cqe_fast`` and ``cqe_compact``.

The recorded run's floorplan check then failed ``cqe_fast`` at 68.0% at placement (15,211 um2 of cells; its band is 66% +/- 2 in release 1.0's outline), which no trial had checked. Global placement without its timing-driven buffering placed it at 67.4%, but 89 scan enable nets then had more than 64 loads, because only ``cqe_compact``'s settings held the repair before detailed placement to 64. With both settings, as ``cqe_compact`` has them, ``cqe_fast`` places at 67.5% with at most 64 loads on every scan enable net, and closes at +11.3 ps of setup and +10.4 ps of hold in the flow's report; a sign-off run limited to slack and electrical passed both (setup +22.6 ps at SS, hold +9.8 ps at FF). The ECO stage then stopped on it, because the scan enable nets of the nearest status leaf were full; a leaf without room on its scan enable nets is now passed over, and ``cqe_fast_eco1`` builds with setup +9.8 ps and hold +10.3 ps in the stage's extraction, its new-flop and floorplan checks passed.

Flow figures of the layouts that the commits below build (the flow's own final report; the ECO levels' from the ECO stage's extraction):

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Level
     - Commit
     - Setup at SS, ``core_clk``
     - Hold at FF
     - Placement
     - Router violations
   * - ``cqe``
     - c3f714f
     - +37.2 ps
     - +11.0 ps
     - 67.6%
     - 0
   * - ``cqe_fast``
     - 9915410
     - +11.3 ps
     - +10.4 ps
     - 67.5%
     - 0
   * - ``cqe_compact``
     - c3f714f
     - +59.1 ps
     - +11.2 ps
     - 70.9%, south band 75.3%
     - 0
   * - ``cqe_eco1``
     - c3f714f
     - +36.9 ps
     - +11.0 ps
     - 41 new flops, 98 gates removed
     - 0
   * - ``cqe_fast_eco1``
     - 9915410
     - +9.8 ps
     - +10.3 ps
     - 41 new flops, 92 gates removed
     - 0

``cqe_compact``'s final layout has the south band at 78.6%, the streamer row's west end at 77.1% and the lane band at 75.8% (the floorplan check judges placement). Its global route overflows M2 (120%) and M4 (117%) in one gcell each at the mouth of the channel between banks 6 and 7, M4 (117%) in one gcell at the mouth between banks 8 and 9, and M6 (117%) in two gcells over bank 8, and the router ends with no violation (``make flow-mouths CQE_AREA=compact``).

Equivalence
-----------

``make equiv`` of ``cqe`` ended with exit 2 after 13 minutes: no relation between the registers was found. A lane's bank tag now has three bits for five banks, the RTL reads the banks' flags and sums at the tag, and the three unused codes read as x in the reference, while mode ``replace`` lets the netlist power up in any state. The lane alone ended the same way within a minute, naming ``nz_ready`` and ``row_valid``. Naming both resets ran out of the hour, and registers paired failed on the unused bits that synthesis removes. The synthesis and layout jobs now take an x of the reference as a don't-care, and the lane, the synthesized ``cqe`` and its routed netlist are proved equal (exit 0) in under a minute each.

Recorded run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` from a clean clone of commit c3f714f with ``build/`` a link to an empty folder, started at 01:42:54. ``cqe``'s whole run gave SIGNOFF PASS at 03:07, 29 checks passed, faults 10 of 10, goals 3 of 3 (rows of 8 at 0.8266 against at least 0.8), mutants 29 of 30 with the known survivor, and every own check passed (hand-off set with its six standalone SDC sessions, floorplan, routed layout in both modes, scan shift, four-state, gated clocks). Its lock check had nothing to compare, since that checkout had no copy of the locked files beside it; ``signoff lock`` in the project passes with 0 of 17 locked files missing or changed. The run was stopped after ``cqe`` because ``cqe_fast``'s floorplan check had failed (above), and ``make signoff SIGNOFF_LEVELS="cqe_compact cqe_eco1" SIGNOFF_ARGS="-j 12 --record"`` went on in the same build at 03:09:04, with the lock beside it.

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       10 of 10 items passed
    SIGNOFF PASS cqe: 29 passed; not applicable: lock, frozen, antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``cqe``
     - release 1.3 (run 019)
     - mended RTL (run 020)
   * - setup at SS, hold at FF
     - +41.0 ps, +9.2 ps
     - +49.2 ps, +10.4 ps
   * - rows of 8, rows of 12, rows of 3
     - not measured, 0.8426, 0.3232
     - 0.8266, 0.8609, 0.3232
   * - synthesized cells, placed cells, cell area
     - 74,950, 82,107, 15,085 um2
     - 74,746, 82,450, 15,423 um2
   * - static IR drop, power at TT
     - 0.91%, 175.6 mW
     - 0.91%, 176.7 mW

``cqe_compact``'s whole run, in the same build with the lock beside it, gave SIGNOFF PASS at 04:35, 30 checks passed, faults 11 of 11, goals 2 of 2 (die 39,023 um2 against at most 39,100, rows of 8 at 0.8266), every own check passed (hand-off set, floorplan with every region under 76%, routed layout, scan shift, four-state, gated clocks).

::

    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  bench        16 of 16 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       11 of 11 items passed
    SIGNOFF PASS cqe_compact: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``cqe_compact``
     - release 1.3 (run 019)
     - mended RTL (run 020)
   * - setup at SS, hold at FF
     - +58.7 ps, +7.9 ps
     - +70.1 ps, +10.1 ps
   * - rows of 8, rows of 12, rows of 3
     - not measured, 0.8426, 0.3232
     - 0.8266, 0.8609, 0.3232
   * - synthesized cells, placed cells, cell area
     - 73,383, 81,266, 15,075 um2
     - 74,490, 82,262, 15,453 um2
   * - static IR drop, power at TT
     - 0.97%, 175.9 mW
     - 0.98%, 177.4 mW

``cqe_eco1``'s own checks passed (floorplan, routed layout, scan shift, four-state, gated clocks, the new flops' check, and a frozen table equal to the committed one: 98 removed gates, 41 new flops). Its whole run started at 04:36 and had passed frozen (11 of 11), equiv and lvs when these records were written, and had not ended, so it is not signed off here. ``cqe_fast`` and ``cqe_fast_eco1`` had no whole run with the mended RTL; their rows of ``runs/signoff.csv`` are still those of run 019, and ``cqe_eco1``'s too.

Not run
-------

- A dry run of ``.ci/run`` on the mended RTL. The model's tests and cases and the ECO model's cases passed, and so did the steps of CI's ``cqe_fast`` pipeline that the speed grade's new settings touch, run in a clean clone of 892ac8e with CI's four layout threads: ``make synth vtmix equiv`` (proof exit 0) and ``make flow-ci`` (floorplan check at 67.5% with 14,983 um2 of cells, as with eight threads; routed layout check in both modes; early sign-off; proof of the routed netlist, exit 0).
- Release runs of any level on the mended RTL.
