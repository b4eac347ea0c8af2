ECO 1 stage on both released layouts
====================================

The ECO stage (``make eco-final CQE_ECO=eco1``, and with ``CQE_GRADE=fast``) takes the released routed database of ``cqe`` or ``cqe_fast`` as make rebuilds it, compares its netlist with the synthesized netlist of the patched copy, and writes the layouts ``eco1`` and ``fast_eco1``. Figures below are the flow's own extraction and timing sessions of the stage (``eco_timing_before_*`` and ``eco_timing_after_*``), in ps, at commit 5417836. The sign-off figures of the same layouts are in run 016.

What decided the stage
----------------------

Each line is one attempt on ``cqe`` unless it says otherwise, with what it showed and what followed.

- Random simulation signatures found 137 changed points and missed the new emit condition of the resynchronization, because random 31-bit discard counts are never 0. Each bus is now random, all 0 or all 1 in a quarter of the patterns each, which found all 204 points (41 new registers, the status register's capture, the decoder state and the 96 outbound FIFO entry bits of word 3).
- The first edit copied the whole capture of ``stat_code``, ``stat_count`` and ``stat_header`` (65 select gates) because their emit input changed. A released gate whose function changes only through some inputs is now rewired in place when every load of its output wants the new function, which left 101 released gates to remove instead of 167.
- The equivalence check refused the first rewired edit (``candidate-undriven-net``): the sweep of dead gates had not counted a rewired pin as a load and removed its driver. The sweep now counts every new connection.
- New loads on released nets slowed a released path from the decoder state to the lane open flags from 182 ps to 21 ps, through 5.6 fF more on the state register's output and 6 fF on a weak ``OR5x1``. New loads of every released net with less than 320 ps of setup slack now hang behind their own ``BUFx2`` (46 nets on ``cqe``, 61 on ``cqe_fast``).
- A counter enabled by the POINT take itself missed setup at 0.833 ns by 68 ps, since the take settles late and synthesis put it at the start of the increment. The counter now counts the registered pass start, and the capture adds the pending start.
- The synthesized increment was then a ripple of 14 gates of size 1, which the placement spread over 15 um: -204 ps at 0.952 ns. Repair of the new cells alone (sizes and threshold swaps, every released cell and net held, wires estimated from the placement and the released nets' extraction read again) took it to +37.9 ps after routing, with a setup target of 40 ps. A target of 20 ps left +5.7 ps after routing.
- Hold repair at a 10 ps target buffered a released scan input that met hold by 9.9 ps, since hold repair buffers a failing end whatever holds its net. The target is 0, and no new path needed a hold buffer on either level.
- The equivalence checker found no relation between the registers while the new flops carried the RTL's register names, and with the synthesized names and both synthesis runs' stages as hints it ended after 13 minutes the same way: the released logic around the edit is built differently from the patched RTL's synthesis. The proof now takes two steps, the patched synthesis against its RTL (27 s) and the layout against that netlist register by register with ``scan_en`` held at 0 and the lockup latch's output tied low (seconds).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``cqe_eco1``
     - ``cqe_fast_eco1``
   * - points whose function changes
     - 204
     - 204
   * - new cells: logic (flops), isolating buffers, repair buffers
     - 296 (41), 38, 0
     - 270 (41), 48, 0
   * - released gates removed, pins rewired or reconnected
     - 101, 226
     - 98, 264
   * - fill and decap cells displaced, fill cells added in the gaps
     - 432, 460
     - 322, 227
   * - largest distance of a new cell from its target (um)
     - 41.4
     - 8.8
   * - nets whose wires were taken away and routed again
     - 572
     - 564
   * - router violations after the ECO route
     - 0
     - 0
   * - new flops' leaves (new sinks)
     - leaf 219 (12), 220 (12), 230 (12), 217 (5)
     - leaf 193 (12), 194 (12), 195 (12), 197 (5)
   * - chain of the new flops, length, leaf changes along the run
     - 12, 1,386, 5
     - 10, 1,386, 4
   * - worst setup at SS, ``func``, before / after
     - 35.3 / 24.3
     - 16.2 / 16.2
   * - worst hold at FF, ``func`` and ``shift``, before / after
     - 9.9 / 9.9
     - 3.2 / 3.1
   * - worst new path, setup at SS
     - +24.3 (``b_beat[255]`` to ``stat_header[25]``)
     - +43.8 (``pass_count[0]`` to ``stat_pass[15]``)
   * - worst new path, hold at FF
     - +18.4 (shift path into ``pass_count[4]``)
     - +21.2 (shift path into ``pass_seen``)
   * - equivalence of the layout with the patched synthesis, register by register
     - EQUIVALENT
     - EQUIVALENT

On ``cqe_eco1`` the worst setup path of the block is now a new one, a capture of ``stat_header`` behind the new emit condition, at +24.3 ps against the released worst of +35.3 ps. The repair aims 40 ps on wires estimated from the placement, and the routed wires took 16 ps of it.

The flow's hold figure at FF is a few ps below the sign-off's (run 012 signed ``cqe_fast`` off at +6.5 ps where the flow read +3.2 ps), and the 0.1 ps that ``cqe_fast`` loses is on the same end before and after: the scan input of the first flop of chain 11 from ``scan_in[11]``, which the ECO does not touch. Its port budget counts from the mean clock arrival, which the 41 new sinks move.

Not done or not checked here: the sign-off of these layouts (run 016), and a layout of the ECO from its own placement, which would not keep the released one.

After these figures the stage changed once more (commit 9eb1885), when the first recorded sign-off of ``cqe_eco1`` found 23 pins over the slew limit behind ten new loads on one released buffer: new loads also go behind a buffer where they are three or more, and the two released cells that the slew repair had shifted go back to their places. The figures of the stage as released are those of run 016.
