Clock tree for both levels
==========================

The ten worst ``core_clk`` paths of release 1.0 were read as losing 55 ps to 70 ps to the clock. That figure was the skew column of the worst-path tables (run 006), which left out the reconvergence credit that the setup check gives back for the common part of the launch and capture clock paths, 20 ps to 58 ps on these paths. With the credit, the same ten paths lose 0 ps to 42 ps on the grade's layout, 20.0 ps on average. The loss below is the launch clock's late arrival less the capture clock's early arrival less the credit, so a positive figure is time taken from the data path. Five of the ten paths are launched and captured behind the same gate (``u_evaluate_gate``), not by a gated register into an ungated one.

Each trial was laid out with its own flow variant at 4 threads and judged after the clock tree step and at global route, and only the best were routed. The control is the committed flow on the same placement (grade: the tree as in release 1.0 on the layout with the constraints read again after stitching).

Changes
-------

- The tree buffers are LVT (``BUFx4``, ``BUFx8``, ``BUFx12f``). The insertion delay at SS falls by about 70 ps, and the derate on the unshared part of each path with it.
- An SRAM whose clock arrives more than 10 ps after the registers' mean is fed from one buffer higher up the tree, at most three times and never across a clock gate. A late SRAM clock eats into the macro's 50 ps hold time, while setup into the macros keeps more than 100 ps. The 16 witness banks and some streamer SRAMs move up one or two levels.

Results, grade at 0.833 ns
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (flow's final report, extracted)
     - control
     - new tree
   * - ``core_clk`` insertion at SS, mean / min / max (ps)
     - 333.6 / 321.6 / 352.5
     - 264.4 / 242.5 / 289.6
   * - ``fab_clk`` insertion at SS, mean (ps)
     - 267.5
     - 213.6
   * - loss on the ten paths of release 1.0, mean / min / max (ps)
     - 20.0 / 0.4 / 42.4
     - 12.4 / 0.8 / 27.2
   * - loss on the grade's own ten worst paths, mean (ps)
     - 13.7
     - 7.8
   * - loss on the 100 worst ``core_clk`` paths, mean (ps)
     - 17.3
     - 10.7
   * - worst setup slack before the repair after the tree (ps)
     - -125.4
     - -69.8
   * - setup at SS, ``core_clk`` / ``fab_clk`` (ps)
     - +18.0 / +112.3
     - +16.2 / +170.9
   * - hold at FF, ``core_clk`` / ``fab_clk`` (ps)
     - -3.3 (2 endpoints) / +12.0
     - +3.7 / +8.9
   * - ``core_clk`` tree buffers, SRAM buffers included (count, um2)
     - 1,042, 228
     - 867, 187
   * - largest clock slew at SS, tree / register pins / SRAM pins (ps)
     - 72 / 48 / 55
     - 70 / 47 / 50
   * - router violations
     - 0
     - 0

.. list-table:: Loss on the ten paths of release 1.0, grade at 0.833 ns
   :header-rows: 1
   :widths: 6 47 47

   * - #
     - control: launch / capture / credit / loss (ps)
     - new tree: launch / capture / credit / loss (ps)
   * - 1
     - 340.8 / 285.4 / 38.6 / 16.8
     - 268.8 / 229.6 / 34.1 / 5.2
   * - 2
     - 342.5 / 288.2 / 45.8 / 8.5
     - 272.0 / 230.3 / 34.3 / 7.4
   * - 3
     - 347.0 / 286.3 / 58.3 / 2.4
     - 271.7 / 228.4 / 41.6 / 1.7
   * - 4
     - 358.5 / 294.9 / 21.3 / 42.4
     - 283.3 / 236.1 / 20.1 / 27.2
   * - 5
     - 358.5 / 303.8 / 46.1 / 8.7
     - 283.3 / 236.4 / 20.1 / 26.8
   * - 6
     - 353.2 / 293.3 / 21.3 / 38.7
     - 280.6 / 237.8 / 20.1 / 22.7
   * - 7
     - 344.8 / 282.6 / 38.6 / 23.6
     - 269.3 / 227.7 / 27.0 / 14.5
   * - 8
     - 347.0 / 284.9 / 38.6 / 23.4
     - 271.7 / 229.6 / 34.2 / 7.9
   * - 9
     - 343.9 / 287.6 / 56.0 / 0.4
     - 273.9 / 229.1 / 44.0 / 0.8
   * - 10
     - 350.2 / 293.4 / 21.3 / 35.6
     - 280.8 / 241.6 / 29.5 / 9.7

The clock gain shows mostly as less repair, not as more slack: repair stops once the slack is positive, and the design area fell by 141 um2. The hold misses of the control were all at lane 3's SRAM write-data pins, which the SRAM step clears. The grade's hold at FF is now set by a scan input path, with +3.7 ps in the flow's report, and the sign-off has read hold at FF 1 ps to 3 ps worse than the flow.

Results, ``cqe`` at 0.952 ns
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (flow's final report, extracted)
     - control
     - new tree
   * - ``core_clk`` insertion at SS, mean / min / max (ps)
     - 340.9 / 323.2 / 374.9
     - 274.7 / 251.0 / 291.2
   * - ``fab_clk`` insertion at SS, mean (ps)
     - 271.1
     - 211.5
   * - loss on the ten paths of release 1.0, mean / min / max (ps)
     - 16.1 / 9.2 / 22.2
     - 15.9 / 7.0 / 31.9
   * - loss on its own ten worst paths, mean (ps)
     - 22.6
     - 12.5
   * - setup at SS, ``core_clk`` / ``fab_clk`` (ps)
     - +32.4 / +150.4
     - +35.3 / +217.7
   * - hold at FF, ``core_clk`` / ``fab_clk`` (ps)
     - +9.6 / +12.4
     - +9.9 / +12.0
   * - ``core_clk`` tree buffers (count, um2)
     - 1,185, 255
     - 878, 188

The change helps ``cqe`` too, so ``cqe`` takes it and is signed off again. Its three lane 2 multiplier paths among the ten lose 12 ps to 17 ps more than before, while the other seven gain, and none of the ten is critical at 0.952 ns.

Tried without gain
------------------

- Clock gates moved to the centre of their registers (they sit up to 91 um away): insertion rose by 7 ps to 15 ps and the loss did not change.
- ``BUFx16f`` or ``BUFx24`` buffers, or a ``BUFx24`` root: 288 ps to 296 ps of insertion against 274 ps.
- Sink clusters of 40 sinks within 25 um (loss 11.0 ps) or 20 within 12 um (21.8 ps and 2,450 buffers), against 8.9 ps with the tree builder's defaults.
- A buffer distance of 50 um: 311 ps of insertion.
- A full non-default rule on every clock net: the same tree.
- Feeding each SRAM from the nearest leaf instead of aiming at the mean: hold at FF stayed at -2.3 ps.

The clock wire estimate already uses M5, and the routed clock wires (M2 to M7, about 23 ohm/um on average) matched it within 1 ps. Not run on the trial layouts: the sign-off and ``make worst-paths``. The figures come from the flow's final reports and a measurement script of the same paths in the timer, whose worst slacks agreed with those reports.
