==========================
Flathead-CQE design review
==========================

The plan was reviewed against the requirements alone by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Findings R1 to R11 were found on the plan and findings S1 to S5 on the plan with those fixes. Finding S6 was found on the change to the scan chains that balances them through a lockup latch, reviewed against the requirements and the plan before the chains were changed. Findings G1 to G6 were found on the specification of the speed grade ``cqe_fast``, read against the requirements and the plan with the timing of release 1.0's RTL laid out at 0.833 ns, before any change for the grade. Findings E1 to E4 were found on the plan of functional ECO 1, and findings E5 to E9 on the specification's section on ECO 1 with those fixes, read against the requirements and the plan with the released RTL and databases before the patch was written. Findings C1 to C5 were found on the plan of the area recovery level ``cqe_compact``, read against the requirements, the plan, the level's proposed limits, the released floorplan scripts and a fresh build of ``cqe``. Findings C6 to C12 were found on the specification's section on ``cqe_compact``, read against the requirements and the plan after the first trial layout of the level and before its closure. Every fix is part of the Flathead-CQE specification and the Flathead-CQE interface.

The last column names the testbench run (``+test=NAME``) or other check that covers each finding. A finding's coverage is only as good as that run or check. Every one of the twelve bench runs passed in the release run of release 1.0 (commit a0ac153), which the run table records, as did the routed timing in both modes. The floorplan and scan target check and the scan-shift check pass with the chains balanced. For release 1.1 the same holds for both levels in their recorded runs (commit 4757a01), which also cover findings G1 to G6: hold at FF +9.2 ps for ``cqe`` and +6.5 ps for ``cqe_fast``, setup at SS +41.0 ps and +23.5 ps, and the grade's floorplan check with release 1.0's die, pins and pin order. Findings E1 to E9 are covered by the ECO levels' patched bench (every run passed in the sign-off bench and in ``make bench CQE_ECO=eco1``), the patched model's tests, the ECO stage's own figures (run 015) and the recorded sign-off of both ECO levels (run 016, commit 682ff4d), whose frozen check and goals passed. Findings C1 to C12 are covered by the layout records of ``cqe_compact`` (run 018) and by the recorded run of all five levels (run 019, commit 2942847), in which ``cqe_compact`` gave SIGNOFF PASS with its floorplan check, its region densities and its goal on the die.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A nonzero packet served one lane, and a lane's filling SRAM takes one 64-bit word a cycle, so a beat held the decoder for four cycles. The block filled at one nonzero a cycle, 0.25 per lane against 0.8.
     - high
     - Each nonzero beat carries one slot for each lane, and all streamers fill at once from a one-beat staging register.
     - ``workload``
   * - R2
     - Lane 0 holds row r, whose bank it owns only in slot 3, and row r + 4, whose bank it owns in slot 0. Row r + 4 completes first, is pushed first and takes gamma^r, so Q_k is wrong.
     - high
     - The bank select advances at each row end of the lane, since r mod 2 is constant on a lane for even L, and a completed bank is pushed only after every older one.
     - ``order``, ``model``
   * - R3
     - Lanes 0 and 2 get rows of 20 nonzeros and lanes 1 and 3 rows of 3. The short-row lanes run ahead, fill their buffers and block the head of the inbound FIFO, and the lane that the combine unit waits for starves. The block deadlocks.
     - high
     - The sender keeps a row window of R = 16 rows, derived from the accumulator banks and the row FIFO depth, and gives a lane that is ahead an empty slot.
     - ``window``, with the testbench's check of the sender's window, and the window case of ``model``
   * - R4
     - ``core_rst_n`` pulses mid-packet while the sender holds 10 credits. Emptying the FIFO and granting 16 credits again gave the sender 26 credits for 16 entries, and the cut packet's payload was then parsed as headers.
     - high
     - ``core_rst_n`` leaves the FIFOs and the credit counts alone, and no credit returns while it is asserted. Only a header has bit 255 set, and after a reset the decoder discards beats up to a header with S and reports them in a status beat.
     - ``core_reset``, ``both_resets``, ``malformed``
   * - R5
     - ``fab_rst_n`` alone with both 5-bit Gray pointers at 9. The write pointer jumps to 0, and the core side counts 23 stale entries or replays 9, depending on which synchronizer wins.
     - high
     - ``fab_rst_n`` empties both FIFOs by a handshake. The core side stops, clears its pointers and synchronizers and acknowledges, and traffic restarts after both sides have seen the release.
     - ``link_reset``, ``both_resets``
   * - R6
     - Lane 0 issues to bank 4 in slot 0. A return select driven by the delayed slot counter names the banks of another cycle, and a slot names four banks, not one, so every operand is wrong.
     - medium
     - The issued bank number travels in the lane's fixed-latency shift register and drives the return select. The bank-side address select follows the slot counter.
     - ``order``, ``model``, ``workload``
   * - R7
     - The stage table put a bank-side request register and the SRAM's address capture in one cycle, which takes two clock edges, so the gather took 5 cycles and the planned spare cycle did not exist.
     - medium
     - The 4:1 select at the channel mouth drives the SRAM address directly, over about 205 um at most. The gather takes 4 cycles with one spare.
     - the gather's assertion that every request reaches its bank in the cycle after issue, which every bench run carries, and the routed timing of the request path
   * - R8
     - ``core_rst_n`` mid-row with accumulator bank 1 gated off. The gate stays closed, the bank keeps stale sums and the next row adds onto them. At power-up gated registers hold unknown values.
     - medium
     - Every clock gate is open while its domain is in reset, and the gate's latch is counted in the minimum reset length.
     - ``core_reset``, ``link_reset`` and ``both_resets`` from a random start state, and the four-state simulation after reset
   * - R9
     - R1CS with 3 nonzeros a row at L = 4 needs 1.07 rows a cycle. The combine unit took 0.5 with its single table port, and the two accumulator banks about 0.62 per lane.
     - medium
     - The combine unit is sized with the lanes at L/8 rows a cycle. The target is stated for rows of at least 8 nonzeros each, the workload measures rows of 8 and of 12, and a run with rows of 3 prints its own figure. The requirement's condition on columns is unchanged.
     - ``workload``, ``short_rows``
   * - R10
     - An RVT SDFHx1 at SS takes 118 ps from clock to output and 36 ps of setup, 154 ps against 100 planned, and the unshared clock tree loses about 15 ps to derate. About 690 ps is left for logic, not 720.
     - low
     - The stage budget is 690 ps. The multiplier and accumulator stages use LVT flops, and clock-gate enables are budgeted apart.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty
   * - R11
     - The witness row is 133.8 + 8w um wide, which fits the 207 um core of the first estimate only for channels w of 9.1 um or less.
     - low
     - Channels are 8 um wide, which leaves 9.2 um of a 207 um core.
     - floorplan check script (keep-outs, macro orientation)
   * - S1
     - Writes for the next pass (witness, table, configuration) overwrite data that the running pass still reads. A WITNESS packet sent right after the last nonzero beat reaches the banks while the lanes still gather the last rows.
     - high
     - The stall rule. While a pass runs, a CONFIG, TABLE, WITNESS or POINT header waits at the decoder until the pass's result is in the outbound FIFO.
     - ``next_pass``, which sends the next pass's witness right after the last nonzero beat
   * - S2
     - Eight window entries and two accumulator banks cannot sustain 0.8 nonzeros per lane per cycle. They reach about 0.75 with rows of 8, and 0.81 at best with witness loads.
     - high
     - The window holds W = 16 entries, and each lane has five accumulator banks with a 3-bit bank tag.
     - the lane-rate cycle model (0.815 with W = 16 and five banks on rows of 8 with a witness load before each pass), then ``workload`` (rows of 8)
   * - S3
     - A reset of one domain in mid-pass leaves part of the old pass, such as rows in the lanes and row FIFOs or a decoder inside a packet, to corrupt or block the next pass.
     - high
     - Either reset aborts the pass and clears all pass state in the core. The decoder then discards whole packets until a header with the S flag.
     - ``core_reset``, ``link_reset``, ``both_resets``
   * - S4
     - ``core_rst_n`` opens the outbound FIFO's entry clock gates, and the reset overwrites results that wait for credit.
     - medium
     - Those gates open only for a write, and writes are blocked while the core side is in reset.
     - ``held_results``, with two results waiting behind withheld credit, a core reset, then credit
   * - S5
     - The initial outbound credits, sent as pulses, can be lost when the link reset ends on one side before the other, and the block then never sends.
     - high
     - Each credit counter resets to the receiver's depth, 4 outbound and 16 inbound, and the credit wires only return credits.
     - ``link_reset``
   * - S6
     - Balancing the scan chains within 10% makes one chain pass from ``fab_clk`` flops to ``core_clk`` flops through a lockup latch. The functional constraints declare no clock groups, and the scan input's setup and hold checks hold whatever ``scan_en`` is, so the latch's path into a ``core_clk`` scan input would be timed between the two asynchronous clocks, with edges 0.5 ps apart for setup and 5.5 ps for hold. No tree or hold repair meets both. The scan input of chain 3 also moves to ``fab_clk`` in both modes, and the structure check and the scan-shift check need the latch named.
     - high
     - A false path in functional mode alone, from ``fab_clk`` through the latch's output to ``core_clk``, with its reason (``scan_en`` is 0, so that scan input is never taken). ``scan_in[3]`` is timed on ``fab_clk`` in both modes. The latch is listed as allowed, the own checks trace chains through exactly one lockup latch on ``fab_clk`` in chain 3 and fail a balance under 10%, and the tester's clock skew and duty cycle are stated in the integration notes.
     - sign-off timing in both modes at SS and FF, the scan-shift check through all 16 chains, the floorplan and scan target check
   * - G1
     - The grade's layout of release 1.0's RTL at 0.833 ns misses hold at FF by 7.8 ps at 13 endpoints, 35.6 ps in all, every one from lane 3's streamer staging register to its SRAMs' write-data pins. The flow saw 7 of them by 4.9 ps. Release 1.0 had +9.8 ps.
     - high
     - Hold is repaired in the layout of the grade, and the repaired layout is timed again at SS, since a hold buffer on a multiplier stage costs setup. The miss stays in the pending list until the sign-off passes.
     - sign-off hold at FF in both modes and setup at SS on ``cqe_fast``, Vt-mix of the repaired layout
   * - G2
     - Witness beats share the inbound link. At 1.2 GHz the link gives at most 0.859 nonzeros per lane per cycle on nonzero beats, so a pass of 4,096 witness elements (512 beats) and 2,048 rows of 12 (6,144 nonzero beats) is bounded by 0.859 x 6144 / 6656 = 0.793, below 0.8, though its rows are long.
     - high
     - The specification states the link bound with witness beats and the condition of at least 6.74 nonzeros per witness element for the grade (2.9 for ``cqe``). The bench is locked, so the grade's figure is that of its workload, recorded with the share of the link that it uses.
     - ``workload`` at 0.833 ns and the Speed grade section of the specification
   * - G3
     - The plan expects more stages for the multipliers, the combine unit's products and the point sum at 0.833 ns, and the reason given for adding none did not hold for every path: on the lane multiplier's first stage the clock loses 28 ps of the 45 ps allowed, and the flow's margin was 4.9 ps.
     - medium
     - The specification gives the measured reason for each kind of path (LVT share, clock loss of 0 ps to 28 ps) and keeps no stage added while every setup endpoint of the grade passes at sign-off. The clock tree is designed to cut the unshared part of these paths, with the loss recorded before and after.
     - sign-off setup at SS on ``cqe_fast``, the worst-path tables of the grade
   * - G4
     - Only the timing group ran on the grade's baseline, so the zero-SLVT rule, IR drop at the faster clock, DRC, LVS, crossings, equivalence, scan shift and the four-state run were unmeasured, and switching power rises by 1.2/1.05 at the same activity.
     - medium
     - The whole sign-off and the own checks run on ``cqe_fast`` as on ``cqe``, and every miss stands in the pending list with its figure.
     - the whole sign-off run of ``cqe_fast`` and ``make signoff``
   * - G5
     - The constraints take the grade from ``CQE_GRADE`` and fall back to ``cqe``'s values without it. A timing session of the grade that forgets it times ``core_clk`` at 0.952 ns, and path 1 of the grade would read 136 ps of slack instead of 17.5 ps.
     - medium
     - The grade's sign-off configuration sets the variable in each mode, and its clock check fails a ``core_clk`` slower than the grade's 0.833 ns. The grade's hand-off constraints are standalone, with 833 ps as a number, and its hand-off check runs them in a fresh session.
     - sign-off clocks group of ``cqe_fast``, the hand-off SDC check of the grade
   * - G6
     - The grade places about 1,600 more cells than ``cqe`` in the same outline, and its utilization was not stated. At about 0.13 um2 a cell this is about 0.8 points more.
     - low
     - The specification states that the grade's utilization is what its cells give, held to 66% +/- 2 by the floorplan check, and the README gives the measured figure.
     - floorplan and scan target check on ``cqe_fast``
   * - E1
     - Pass k = 5 raises BAD_HEADER, and the beat waits in the outbound FIFO without credits. ``core_rst_n`` alone follows, the same pass is retried and raises STRAY. Both status beats carry P = 1 and k = 5, and nothing shows that the first belongs to the aborted pass. Successive folds evaluate the same points, so k never names a pass.
     - high
     - Word 3 carries N, the count of POINT headers taken since the decoder resynchronized (modulo 2^16, bits 23:8), beside P and k, captured with the status. DISCARD_RESET is sent after every reset, with a count of 0 allowed.
     - ``status_behind_result``, ``retry_after_reset``, the model's tests of N across 2^16, ``point_wrap``
   * - E2
     - A new capture flop hung on the nearest leaf lands on ``config_clk``, whose gate never opens with a status, so it never loads and equivalence fails while the scan shift passes. On a ``fab_clk`` leaf it becomes an unsynchronized crossing, and stitched after an inbound FIFO flop its scan input is an unbounded ``fab_clk`` path in ``func``.
     - medium
     - Every new register runs on an ungated ``core_clk`` leaf that drives the status register and is stitched between two ``core_clk`` flops of chains 4 to 15. The ECO stage checks each new flop's clock, gate and chain neighbours and stops otherwise.
     - the ECO stage's flop check, seen to fail on a flop put on ``config_clk`` (fault ``eco_flop_on_config_clk``), sign-off equivalence and crossings, scan shift through all 16 chains
   * - E3
     - A malformed POINT (k = 9, length 1) raises BAD_HEADER with the previous pass's P and k in word 3, and k = 9 appears nowhere in the beat.
     - low
     - No change: the header is not taken, so N does not move, and word 2 carries the header's type and length. The interface says so.
     - ``malformed_point``
   * - E4
     - The released cases hold NO_PASS beats with word 3 = 0x80000000, and ``make model`` checks the cases against the model, so a patch of the RTL and bench alone fails either the bench or the model check, and the interface would still say that word 3 is 0.
     - low
     - The patch set holds the model, the testbench and the cases that the patched model writes, and the documents describe both versions.
     - ``make eco-model``, the patched bench, the locked release bench on the ECO's RTL
   * - E5
     - The first goals capped the cells added and removed at 400 each and did not count the fill that new cells displace. Near the status register the rows hold about 3.2 fill cells per um, and the new cells with their fill come to about 390 removed and 390 to 460 added, over the goals or at them.
     - medium
     - The goals are derived from the change and from the released database's fill, as the specification gives them, and checked against the ECO stage's figures before they are set.
     - the sign-off's frozen check and goals on both ECO levels
   * - E6
     - The outbound FIFO is full and no credits return. ``core_rst_n`` is pulsed, the S header comes and DISCARD_RESET waits in the status register, a pass runs and its result enters the FIFO on one credit, then ``core_rst_n`` is pulsed again and clears the waiting DISCARD_RESET. Two resets give one marker, so "every reset is marked" is false. A second reset before the first header with S does the same.
     - medium
     - The interface says that DISCARD_RESET marks each resynchronization, that resets before the earlier DISCARD_RESET reaches the outbound FIFO merge, and that every status beat follows the DISCARD_RESET of its own resynchronization.
     - ``merged_resets``
   * - E7
     - After 65,536 POINT headers without a reset N is 0 with P = 1, against "N restarts at 0 only after such a beat", and "k of the N-th POINT header" names no header. The known-answer cases are far too short to reach the wrap.
     - low
     - k is the point number of the last POINT taken, and the interface states that N wraps to 0 with P = 1. The wrap is covered by the model's tests, and by a bench run where it fits.
     - the model's tests of the wrap, ``point_wrap``
   * - E8
     - Ordering the 41 new flops by position alone interleaves four leaves in one 26 by 11 um area, so the run can cross leaves up to 42 times. In the released chains 34% of links between leaves needed a hold buffer, against 0.4% inside a leaf.
     - low
     - The run is ordered leaf by leaf, and by position inside each leaf, and the ECO stage reports the run's leaf crossings.
     - the ECO stage's figures (5 crossings on each level), hold in ``shift`` at FF, scan shift
   * - E9
     - The frozen layers were to include any lower layer that the ECO leaves untouched, but every layer from M1 to M7 changes: the new cells take pin access on M1, and their nets and the clock leaves that gain sinks are routed on M2 to M7.
     - low
     - The frozen table keeps exactly M8, M9, V7 and V8.
     - the sign-off's frozen check on both ECO levels
   * - C1
     - The requirements size the outline at 66% utilization, and the floorplan check holds 66 +/- 2. At a 36,416 um2 core, release 1.1's 14,766 um2 of placed cells and 11,597 um2 of macros give 72.4%, and at 66% the core holds only 12,437 um2 of cells. The level cannot meet both 66% and a smaller die without a change of RTL.
     - high
     - The released levels keep 66%. ``cqe_compact`` is denser on purpose, with its own utilization band (70% +/- 2) derived in the specification, and every other target of ``cqe``.
     - the floorplan check of ``cqe_compact`` with its own band, and the sign-off's goal on the die (run 018)
   * - C2
     - Release 1.1's band split counts only the bands' rows. At 83.4 um of bands the south band stands at 83% at placement while the lane side with the streamer row's ends is at 69%.
     - medium
     - The die goal is 39,100 um2 (core 216.00 x 172.80 um), and the split counts every row that each side can use (``CQE_BAND_SPLIT = rows``).
     - the placed density of each region, in run 018 and in the level's floorplan check
   * - C3
     - Over a bank M1 to M4 are blocked and M6 is the only horizontal layer, and release 1.1 already overflows M6 by one track at bank 7's pin edge. Return data routed over the banks would add to it.
     - medium
     - No wires are planned over the banks. The return data leaves the channels southward, and the global-route map at the channel mouths is compared with that of ``cqe`` before detailed routing.
     - the mouth and bank figures of both levels in run 018; router violations 0
   * - C4
     - The hold buffers (about 2,050 cells) and most repair buffers are added after the placement that the floorplan check measures, so a recovery planned on them does not move the checked figure.
     - low
     - Recovery is planned mostly in synthesis, and each lever is counted at placement and in the final layout.
     - cell area by source and the lever table in run 018
   * - C5
     - The static drop limit is shared with the chip top. At the same power the compact level drops more, and a chip top that keeps release 1.1's remainder overruns 3%.
     - low
     - The integration notes give the level's own drop and what it leaves the chip top.
     - sign-off ir on ``cqe_compact``; the integration notes
   * - C6
     - After the 2.16 um grid step the split leaves the lane side at 73.1% at the floorplan, and placement adds about 3.5%, so the lane side would stand near 75.7%, above the plan's limit of about 75%, with no check to see it. The split's log gave the densities before the step.
     - medium
     - The floorplan check of the level measures each region's placed density and fails above 76%, and the split logs the densities after the grid step. The placed figures decide, since the placer does not keep units on their sides.
     - the level's floorplan check; run 018 (south band 75.0%, lane band 70.2%, the streamer row's ends 56.4% and 74.9%)
   * - C7
     - The specification named recovery levers without values, none was set in the flow, and the 69.4% with 3% recovered rested on no measurement. A lower hold margin or synthesis derate takes time from margins that the sign-off needs (fast-corner hold reads 1 to 3 ps worse at sign-off; 5% of 723 ps is about the setup slack of ``cqe_eco1``).
     - medium
     - Each lever was built and measured at placement and final with its timing cost, and only the one that gains without a cost was kept (global placement without timing-driven buffering). The hold margin stays 10 ps and the derate 5%.
     - the lever table in the specification and run 018
   * - C8
     - The split moves the band edge, so the lane band goes from 36.96 um to 28.32 um while the crossbar's wiring stays, and the mouth comparison gave no figure to accept.
     - medium
     - The specification states the loss. The criterion is router violations 0 and no overflow over the banks on M6 above ``cqe``'s, and the fallback is to move the south band's content.
     - the global-route comparison of the mouths and banks in run 018; router violations 0
   * - C9
     - The drop is shared with the chip top, and the level's measured figure can exceed the scaled estimate of 0.96%, so a chip top built to the released remainder can overrun 3% in total.
     - low
     - Partly taken. The integration notes give the level's measured drop and the remainder from it. No fixed share is set, since the block's limit is the requirements' 3% per rail.
     - sign-off ir on ``cqe_compact``; the integration notes
   * - C10
     - The level's flow limits every net but the clocks to 64 loads, which the specification did not say, while the floorplan check holds only the scan enable nets to 64.
     - low
     - The specification gives the limit and its reason: the only net above 64 loads in the trial was a scan enable net.
     - the floorplan check's scan enable item
   * - C11
     - The level's Liberty views, abstract and pin places are new, the ``fab_clk`` insertion delay that the link budgets refer to changes, and the abstract that the floorplan check reads does not exist until the first routed views are committed.
     - low
     - The integration notes list what changes for the chip top, with the level's clock arrivals from its clock report, and the views in ``views/cqe_compact`` are committed from the closed layout and checked by the sign-off's rebuilt items.
     - the sign-off's rebuilt items on ``cqe_compact``; the integration notes
   * - C12
     - The bands paragraph put the lane side near 69% under release 1.1's split in the new core; with the row ends it is 62%, the lane band alone 78% and the south band 79%. It also gave both sides the same density after the split, which holds only before the grid step.
     - low
     - The paragraph gives the corrected figures and the densities after the grid step.
     - the specification's section on ``cqe_compact``
