Release 1.3: recorded sign-off of five levels
=============================================

Recorded run
------------

One ``make signoff SIGNOFF_ARGS="-j 8 --record"`` built and signed off all five levels from a clean clone of commit 2942847, with ``build/`` a link to an empty folder and no step by hand, from 05:58:31 to 10:24:43 (4 hours 26 minutes), and ended with exit 0. Each level's hand-off set and own checks ran while the previous level's whole run went, and one whole run went at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Level
     - Verdict
     - Whole run ended
   * - ``cqe``
     - SIGNOFF PASS, 30 passed
     - 07:06
   * - ``cqe_fast``
     - SIGNOFF PASS, 30 passed
     - 07:59
   * - ``cqe_eco1``
     - SIGNOFF PASS, 31 passed, frozen 11 of 11, faults 12 of 12
     - 08:48
   * - ``cqe_fast_eco1``
     - SIGNOFF PASS, 31 passed, frozen 11 of 11, faults 12 of 12
     - 09:38
   * - ``cqe_compact``
     - SIGNOFF PASS, 30 passed, faults 11 of 11, goals 2 of 2
     - 10:24

The four levels of release 1.2 came out with every recorded figure of ``runs/signoff.csv`` unchanged (setup +41.0, +23.5, +35.3 and +23.5 ps, hold +9.2, +6.5, +9.2 and +6.7 ps, IR drop 0.91%, 0.98%, 0.91% and 0.98%), and the record added the 15 figures of ``cqe_compact``. Every own check of ``cqe_compact`` in the same command passed: the hand-off set with its six standalone SDC sessions, the floorplan and scan target check with the level's band, abstract and pin order and every region under 76%, the routed-layout check in both modes, scan shift through all 16 chains, the four-state runs including random starts 3, 4 and 5, and the gated-clock check. The clean build of ``cqe_compact`` gave the committed views byte for byte (rebuilt 5 of 5).

``cqe_compact``'s verdict::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    PASS  faults       11 of 11 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cqe_compact: 30 passed; not applicable: frozen, antenna, levels, record

Sign-off figures of ``cqe_compact``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``cqe_compact``
     - ``cqe_eco1``
   * - die (goal at most 39,100 um2)
     - 39,023.1 um2
     - 41,150.6 um2
   * - setup at SS in ``func``, hold at FF
     - +58.7 ps, +7.9 ps
     - +35.3 ps, +9.2 ps
   * - scan shift setup at SS, port skew
     - +501 ps, 13.1 ps
     - +481 ps, 13.5 ps
   * - static IR drop, worst rail
     - 0.97% (6.8 mV)
     - 0.91% (6.4 mV)
   * - power at TT on the workload
     - 175.9 mW
     - 175.7 mW
   * - placed cells without fill and taps, synthesized cells
     - 81,266, 73,383
     - 82,344, 73,383
   * - throughput, rows of 12 and of 3
     - 0.8426, 0.3232
     - 0.8426, 0.3232

The sign-off's setup slack is 18.8 ps better than the flow's own final report (+39.9 ps), and its hold at FF 2.8 ps worse (+10.7 ps in the flow), on the same layout. Release 1.3 is commit c9f44e4. It adds to the recorded commit 2942847 only the records, documents, tools notes and the layout picture, none of which a stage of the layout reads. Its release runs are in the next section.

Release runs
------------

``signoff run --release`` ran on commit c9f44e4 (release 1.3) in the recorded build of this run, the clone checked out at c9f44e4 with nothing else changed, one whole sign-off at a time, with ``-j 8``. The record check compares each figure with the row that the recorded run wrote in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Verdict
     - Run
   * - ``cqe_compact``
     - SIGNOFF PASS, 31 passed, faults 11 of 11, goals 2 of 2, record 17 of 17; not applicable: frozen, antenna, levels
     - 11:22:04 to 12:05:56 (``make flow-signoff-run CQE_AREA=compact``)
   * - ``cqe_fast``
     - SIGNOFF PASS, 31 passed, faults 10 of 10, goals 3 of 3, record 17 of 17; not applicable: frozen, antenna, levels
     - 12:07:00 to 12:46:43 (``make flow-signoff-run CQE_GRADE=fast``)
   * - ``cqe``
     - SIGNOFF PASS, 31 passed, faults 10 of 10, goals 3 of 3, record 17 of 17; not applicable: frozen, antenna, levels
     - 12:46:43 to 13:31:42 (``make flow-signoff-run``)
   * - ``cqe_eco1``
     - SIGNOFF PASS, 32 passed, frozen 11 of 11, faults 12 of 12, goals 7 of 7, record 17 of 17; not applicable: antenna, levels
     - 13:31:42 to 14:23:17 (``make flow-signoff-run CQE_ECO=eco1``)
   * - ``cqe_fast_eco1``
     - SIGNOFF PASS, 32 passed, frozen 11 of 11, faults 12 of 12, goals 7 of 7, record 17 of 17; not applicable: antenna, levels
     - 14:23:17 to 15:08:01 (``make flow-signoff-run CQE_ECO=eco1 CQE_GRADE=fast``)

``cqe_compact``'s release verdict, excerpt (every other item passed too)::

    PASS  rebuilt      5 of 5 items passed
    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cqe_compact: 31 passed; not applicable: frozen, antenna, levels

Its figures equal the recorded run's: setup +58.7 ps, hold +7.9 ps, die 39,023 um2, cell area 15,075 um2, 175.9 mW, 89,374 timed endpoints, 0.8426 and 0.3232 nonzeros per lane per cycle, 73,383 synthesized cells.

``cqe_fast``'s figures equal those of the recorded run and of release 1.1: setup +23.5 ps at 0.833 ns, hold +6.5 ps, die 41,151 um2, cell area 15,215 um2, 191.4 mW, 89,210 timed endpoints, 0.8387 and 0.3203 nonzeros per lane per cycle, 76,805 synthesized cells. Its release run on release 1.2's commit had not been run (run 017); this one on release 1.3's commit, whose layout inputs for ``cqe_fast`` make the same build, takes its place.

``cqe``'s figures equal those of the recorded run and of releases 1.1 and 1.2: setup +41.0 ps, hold +9.2 ps, die 41,151 um2, cell area 15,085 um2, 175.6 mW, 89,210 timed endpoints, 0.8426 and 0.3232 nonzeros per lane per cycle, 74,950 synthesized cells.

``cqe_eco1``'s figures equal those of the recorded run and of release 1.2: setup +35.3 ps, hold +9.2 ps, die 41,151 um2, cell area 15,118 um2, 175.7 mW, 89,374 timed endpoints, 0.8426 and 0.3232 nonzeros per lane per cycle, 73,383 synthesized cells.

``cqe_fast_eco1``'s figures equal those of the recorded run and of release 1.2: setup +23.5 ps at 0.833 ns, hold +6.7 ps, die 41,151 um2, cell area 15,246 um2, 191.5 mW, 89,374 timed endpoints, 0.8387 and 0.3203 nonzeros per lane per cycle, 76,215 synthesized cells.

All five levels of release 1.3 are signed off at release on its commit c9f44e4, in 3 hours 46 minutes of release runs, with nothing open.

Python packages
---------------

The release run of release 1.2 from a clean clone on a machine without pytest failed the ECO levels' fault ``eco_case_value``, whose command (``make eco-model``) stopped on "No module named pytest". make installed nothing, the README named no Python package, and ``.ci/run`` installed pytest by name, so CI could not see it. pytest is the only package outside the standard library that the project imports (every tracked Python file, the Python that the make includes embed, and the commands of the sign-off configurations were searched). It is now listed in ``requirements.txt``, which ``.ci/run`` installs from, and ``scripts/check_python.py`` checks every listed package before ``make signoff``, ``make eco-model`` and the model test step of ``make ci``.

The check was seen to fail in a virtual environment without pytest, from the repository's root::

    $ PATH=/tmp/nopytest/bin:$PATH make CQE_ECO=eco1 eco-model
    python packages missing for /tmp/nopytest/bin/python3: pytest
    install them with: python3 -m pip install -r requirements.txt
    make: *** [eco/eco.mk:28: eco-model] Error 1

With the machine's Python the same target passed (54 tests, 8 cases, 0 differ). The checker also fails on a list that names a package that does not exist, on a line that is not a bare package name, on an empty list and on a missing file.

CI
--

``.ci/run`` on a clean clone of commit 6b68a35 (the recorded commit's layout inputs with the records of run 018) with an empty HOME folder and an empty ``build/``, on this machine's 15 cores with nothing else running, 10:27:37 to 10:52:59: 28 of 28 steps passed in 25.3 minutes (1,519 s in ``make ci``), against 15.2 minutes for four configurations in run 017. The first pipeline (cores 0 to 7) bounds the time: the layouts of ``cqe`` (447 s), ``cqe_eco1`` (390 s) and ``cqe_compact`` (about 6 minutes) in series, with the last level's scan shift after them. ``cqe_compact``'s function sign-off (lock, design, bench) took 209 s beside the speed grade's layouts, and the mutants and coverage ran once for each RTL and bench, on ``cqe`` and ``cqe_eco1``. CI's own run on the landing of commit 18f7b5f (this run's records on c9f44e4) passed in 1,619 s (27.0 minutes), 7% over the dry run. A second dry run on a clean clone of commit 8925496 (the release runs' records), with an empty HOME and an empty ``build/``, with nothing else running, 15:08:21 to 15:31:02: 28 of 28 steps passed, 1,359 s in ``make ci``.
