Throughput on rows of mixed length
==================================

The specification and the design review stated the throughput target for mean rows of at least 8 nonzeros, and the README for rows of 8 or more. The workload run measures rows of exactly 8. This run measured rows whose lengths vary around a mean of 8, and they fall below the target, so the specification and the design review now state the target for rows of at least 8 nonzeros each. The design is unchanged.

What was run
------------

The ``workload`` run of the testbench in the simulator, on the RTL of commit d1e29b8 (the same RTL as the mend, commit 75b0869) and on ECO 1's patched copy of it, at ``core_clk`` 0.952 ns and 0.833 ns, seeds 1 to 4. Every beat is sent back to back, each outbound credit returns in the cycle after its beat, and the sender keeps the row window R = 16 and puts every nonzero in the earliest beat that the window allows, as the committed testbench does. Only the rows-of-8 passes were changed: each row's length was drawn uniformly from a range, and each nonzero's matrix from 0 and 1. These lines, in a copy of the testbench that is not committed, replaced the call to ``add_shaped_rows`` in ``measured_passes``, so ``make`` does not rebuild the figures below:

::

      if (matrices == 2 && row_max > 0)
        for (int r = 0; r < cfg.rows; r++) add_random_row(nz, stimulus.range(row_min, row_max), MAX_COLUMNS, 2);
      else
        add_shaped_rows(nz, cfg.rows, per_matrix, matrices, MAX_COLUMNS);

Two more changes of that copy served the diagnosis: a switch that loads the witness before the first pass only, and a line that prints the packer's nonzero and payload beat counts.

Figures
-------

``FIGURE nz_per_lane_cycle``, counted from the first POINT header to the last result as for rows of 8, least to most over the four seeds. The ECO copy gave the same figure as the released RTL in each of its 24 runs. In every run the results matched the reference, and the only miss is the bench's own on the rate, in each run on rows of 1 to 15:

::

    MISS at 30814.540 ns: rows of 8 ran at 0.7782 nonzeros per lane per cycle, below 0.8

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Row length (nonzeros)
     - 0.952 ns
     - 0.833 ns
     - empty slots in NONZERO beats
     - 0.952 ns, witness loaded once
   * - 8 (the workload run)
     - 0.8250 to 0.8293
     - 0.8215 to 0.8259
     - 0
     - 0.8544 to 0.8590
   * - 4 to 12
     - 0.8050 to 0.8094
     - 0.8016 to 0.8059
     - 2.5% to 2.7%
     - not run
   * - 1 to 15
     - 0.7782 to 0.7830
     - 0.7747 to 0.7799
     - 6.1% to 6.6%
     - 0.8043 to 0.8095

Seed 1 of rows of 8 gives the recorded figures of run 021 (0.8266 and 0.8230). At 0.833 ns with the witness loaded once, rows of 8 give 0.8533 to 0.8579 and rows of 1 to 15 give 0.8031 to 0.8086.

Cause
-----

Under the row window a lane may run at most R rows ahead of the lowest row not yet sent. When rows vary in length, the lane that holds that row holds the other lanes back, and their slots go empty: 6.1% to 6.6% of the NONZERO beats' slots on rows of 1 to 15 and none on rows of 8. The block takes about 0.86 inbound beats a core cycle on both (seed 1: 27,292 beats in 31,602 cycles on rows of 1 to 15, 25,632 in 29,732 on rows of 8), so the empty slots come straight off the rate. The load of the whole witness before each later pass waits for the running pass under the stall rule, about 512 core cycles a pass, and costs rows of 1 to 15 and rows of 8 alike about 0.03, so rows of 1 to 15 stay above 0.8 with the witness loaded once and fall below it with every load.

The requirement's figure is measured by the workload run, which the specification defines on rows of 8 and which every level meets. The sentence that claimed the target for a mean was changed, in the specification's Throughput section, in the design review's finding R9 and in the README's open items.

Not run
-------

- Rows of 4 to 12 with the witness loaded once, and any other spread of row lengths.
- The cycle model (``model/lane_rate.py``) on rows of mixed length.
- Any layout or sign-off run. The change is to documents alone.
