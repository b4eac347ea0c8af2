==============================
Flathead-CQE integration notes
==============================

Flathead-CQE is handed to the chip top as one hard block, ``cqe``, closed flat in ASAP7 with RVT and LVT cells only. The accelerator places sixteen copies beside its transform and commitment engines. Each copy faces the fabric stop below it, and every signal pin is on the south edge. This note gives what the chip top needs to place, connect, time and test the block. Packet formats and port behaviour are in the Flathead-CQE interface, and the design itself is in the Flathead-CQE specification.

The block comes in two levels from the same RTL and scripts. ``cqe`` runs ``core_clk`` at 0.952 ns (1.05 GHz), and the speed grade ``cqe_fast`` at 0.833 ns (1.2 GHz). Both are the module ``cqe`` with the same outline, pins, pin order and LEF abstract, so either takes the same place at the chip top. They differ in their timing views, their standalone constraints, their clock insertion delays and their power. ``fab_clk``, the link budgets, the modes, scan, supplies and the interface are the same.

Figures in this note come from the recorded runs of release 1.1 and from the hand-off sets of the same build, made by ``make signoff`` from a clean checkout.

Hand-off set
============

``make handoff`` builds the set of ``cqe`` from a clean checkout, through synthesis, the layout and ``make views``, into ``build/handoff/cqe``, and ``make handoff CQE_GRADE=fast`` that of ``cqe_fast`` into ``build/handoff/cqe_fast``. ``make handoff-all`` builds both. ``MANIFEST.txt`` in each set gives the level, the size and SHA-256 of every file, the commit that it was built from and whether the work tree was clean. The pin order, the LEF abstract and the Liberty views are also committed in ``views/cqe`` and ``views/cqe_fast``, and every sign-off run checks that a fresh build equals them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``cqe.odb``, ``cqe.def``
     - the routed database and its DEF
   * - ``cqe.gds``
     - the routed block with the kit's cells merged in. The SRAM macros are abstracts without layout.
   * - ``cqe.lef``
     - the abstract: outline, signal pins on M5, supply pins on M9, obstructions on M1 to M9
   * - ``cqe_slow.lib``, ``cqe_typ.lib``, ``cqe_fast.lib``
     - timing views at SS, TT and FF, each written in a session that loads its corner alone, from constraints without the ports' driving cell
   * - ``cqe.v``
     - the final netlist, with the scan chains, the lockup latch and the clock tree
   * - ``cqe_slow.spef``, ``cqe_typ.spef``, ``cqe_fast.spef``
     - parasitics of the routed block. The kit has one set of extraction rules, so the three files are equal.
   * - ``cqe_func_slow.sdc``, ``cqe_func_typ.sdc``, ``cqe_func_fast.sdc``, and the same for ``shift``
     - standalone constraints of each mode and corner, described below
   * - ``pin_order.csv``
     - every signal pin with its order, layer, position and edge
   * - ``vt_mix_synth.txt``, ``vt_mix_final.txt``, ``vt_mix_layout.txt``
     - instance counts by threshold flavour of the synthesized netlist, the final netlist and the routed DEF, fill, tap, clock-tree and hold cells included
   * - ``clock_report.txt``
     - insertion delay, skew and clock-pin slew of each clock at SS, TT and FF
   * - ``sdc_check.txt``
     - the verdict of the standalone constraints' check at each mode and corner

Placement and pins
==================

The outline is a rectangle of 226.80 um by 181.44 um, 1.25 wide to 1 high, with the core 2.16 um inside the die on every side. It must be placed with its south edge facing the fabric stop, in R0 or MY. MY mirrors the pin order along the edge, which the stop's wiring must then follow. No cell of the block lies in the 2.16 um margin, so the chip top needs no halo beyond the outline, and neighbouring blocks may abut it on the east, west and north edges.

All signal pins are on M5 on the south edge, on tracks clear of the M5 supply straps. Buses run in ascending bit order from west to east.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Group, west to east
     - Pins
   * - test, west end
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - inbound link, west half
     - ``in_valid``, ``in_data[255:0]``, ``in_credit``
   * - clocks and resets, centre
     - ``fab_rst_n``, ``fab_clk``, ``core_clk``, ``core_rst_n``
   * - outbound link, east half
     - ``out_valid``, ``out_data[127:0]``, ``out_credit``
   * - test, east end
     - ``scan_in[15:8]``, ``scan_out[15:8]``, ``scan_mode``

Signals use M1 to M7 inside the block, and the abstract blocks M1 to M7 over the whole outline. M8 and M9 carry the block's supply mesh over the whole outline, so chip-top signals must route around the block.

Supplies
========

The block has one supply pair, VDD and VSS. The supply pins are the M9 straps of the block's mesh, 1.6 um wide at a pitch of 10.8 um, and the chip top connects to them from above. The mesh runs down through M8, M7, M6 and M5 to the M2 and M1 rails, and M5 straps land on each SRAM's M4 supply stripes.

The static drop limit of 3% for each rail is shared between the chip top and the block, because their drops add. The sign-off run measures the block's own share with every M9 strap fed, the macros' power of the requirements (2.0 mW for each 256x32 macro, 3.0 mW for each 256x64 and 128x64 macro) and the workload's activity: 0.91% (6.4 mV) for ``cqe`` and 0.98% (6.9 mV) for ``cqe_fast`` on VDD and on VSS in the recorded runs of release 1.1, estimates because the SRAM power is the stated figure. The chip top's grid and bumps may therefore drop about 2.0% of the supply at the block's M9 straps for either level.

Clocks
======

``core_clk`` and ``fab_clk`` are asynchronous to each other, and every functional crossing between them is inside the block. ``core_clk`` runs at 0.952 ns in ``cqe`` and at 0.833 ns in ``cqe_fast``, and ``fab_clk`` at 0.909 ns in both. Both trees are rooted at their south pins and built from LVT buffers. The ``fab_clk`` tree covers only the fabric port near the south edge, and the SRAM clock pins hang on the ``core_clk`` register tree, each brought to within about 10 ps of the registers' mean arrival.

The tables give each clock's nominal insertion delay from an ideal edge at its port to every register and SRAM clock pin, in functional mode, without derate, from ``clock_report.txt`` of the recorded build of the mended RTL (run 021, ps). No clock-path slew limit is set in the constraints. The largest slew on the clock network is 75.6 ps in ``cqe`` and 61.9 ps in ``cqe_fast``, both at SS.

``cqe``:

======  ==========  ======  =====  =====  =====  =====  ==================
Corner  Clock       Sinks   Min    Mean   Max    Skew   Max clock-pin slew
======  ==========  ======  =====  =====  =====  =====  ==================
SS      core_clk    17,763  222.2  251.8  269.3  47.1   58.5
SS      fab_clk     4,515   190.9  201.2  211.2  20.3   41.4
TT      core_clk    17,763  168.2  185.5  200.1  31.9   52.7
TT      fab_clk     4,515   141.0  147.1  153.1  12.1   31.0
FF      core_clk    17,763  136.3  148.3  161.6  25.3   49.8
FF      fab_clk     4,515   111.5  117.1  122.9  11.4   26.2
======  ==========  ======  =====  =====  =====  =====  ==================

``cqe_fast``:

======  ==========  ======  =====  =====  =====  =====  ==================
Corner  Clock       Sinks   Min    Mean   Max    Skew   Max clock-pin slew
======  ==========  ======  =====  =====  =====  =====  ==================
SS      core_clk    17,763  235.4  267.3  281.9  46.5   49.5
SS      fab_clk     4,515   175.0  187.9  195.2  20.2   35.5
TT      core_clk    17,763  177.3  196.4  208.5  31.2   42.7
TT      fab_clk     4,515   129.7  137.2  143.1  13.4   26.4
FF      core_clk    17,763  145.0  156.5  167.4  22.4   39.4
FF      fab_clk     4,515   103.6  109.1  114.3  10.7   22.1
======  ==========  ======  =====  =====  =====  =====  ==================

The link ports are registered on ``fab_clk`` at the pins. Their budgets are 400 ps of input delay and 450 ps of output delay against the fabric clock, with a BUFx2 driver and a 4 fF load, and they count from the arrival of ``fab_clk`` at the block's link registers. The chip top must therefore balance the fabric stop's clock with the block's ``fab_clk`` pin plus the mean insertion delay above: 201.2 ps at SS and 117.1 ps at FF for ``cqe``, 187.9 ps and 109.1 ps for ``cqe_fast``. The stop's registers must meet their half of each budget against that point. The two levels' reference points differ by about 13 ps at SS, so the chip top balances to the level that it places, from that level's hand-off set.

Constraints
===========

Each mode has three standalone SDC files, one for each corner of the Liberty views: ``cqe_func_slow.sdc``, ``cqe_func_typ.sdc`` and ``cqe_func_fast.sdc``, and the same three for ``shift``. The files of ``cqe_fast`` carry its 833 ps ``core_clk`` and its 833 ps crossing bound as numbers. The files are plain SDC and need none of the project's Tcl. Each is written from the committed constraints on the routed block, in a timing session of its own corner. A port budget counts from the clock's arrival at the register of its own domain that lies nearest the mean arrival at that corner, SRAMs and clock gates left out. A ``-max`` delay adds that register's late arrival and a ``-min`` delay its early arrival, both with the 5% derate that the file sets, so setup and hold at that corner give exactly the block's own port slacks. The header of each file gives the arrivals and the reference registers.

A chip-top session at SS reads the ``_slow`` files with the kit's SS libraries and ``cqe_slow.spef`` or ``cqe_slow.lib``, and TT and FF take the ``_typ`` and ``_fast`` files in the same way. A file must not be used at another corner, because the arrivals differ by about 120 ps between SS and FF, and output setup at FF or output hold at SS would then pass failing paths. A session that times several corners against one SDC cannot use these files and needs one session per corner. The numbers belong to one layout, so the SDC must come from the same build as the netlist and SPEF.

``make handoff-sdc-check`` reads each file in a fresh timing session with only its corner's kit libraries, the final netlist and that corner's SPEF. It fails on any message of the read, a missing clock, a ``check_setup`` finding, a port without a timed path, or a port slack more than 0.01 ps from the block's own session at that corner. The result for each mode and corner is in ``sdc_check.txt``. OpenSTA passes no clock through a clock gate whose test enable is held at 1, so in shift mode every register behind a gate is untimed unless the session sets the gates' ``SE`` pins to 0 after reading the SDC, as the check does. A chip-top session in OpenSTA needs the same step.

The Liberty views were written from constraints without the ports' driving cell, so the chip top adds its own drivers. They cover the functional mode at SS, TT and FF. Scan shift is timed at the block level only, with 3 ns port budgets at 100 MHz.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous, and each is synchronized inside. Both clocks must run during either reset. ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles, and ``fab_rst_n`` for at least 16 ``fab_clk`` cycles and 16 ``core_clk`` cycles, alone or together. Both resets must be applied at power-up. What each reset does alone, and the wait before the first inbound beat, are given in the interface.

Test
====

In scan shift (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 10 ns (100 MHz), driven by the tester in phase. Each rising edge of ``core_clk`` must come within 2 ns of the same edge of ``fab_clk`` at the block's pins, with a duty cycle of 40% to 60%. The lockup latch allows about 4.6 ns of difference between the two trees, so this leaves a wide margin.

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, of 1,388 or 1,389 flops each in ``cqe`` and ``cqe_fast``. Chains 0 to 2 hold ``fab_clk`` flops, and chains 4 to 15 hold ``core_clk`` flops. Chain 3 starts with ``fab_clk`` flops, passes one lockup latch on ``fab_clk`` (open while that clock is low) and ends with ``core_clk`` flops. ``scan_in[0]`` to ``scan_in[3]`` and ``scan_out[0]`` to ``scan_out[2]`` are timed on ``fab_clk``, and the other scan ports on ``core_clk``. The scan ports have 3 ns budgets in shift mode. The synchronizer stages are on no chain. ASAP7's scan flop has an inverting output, so each chain inverts its data once for every flop in it. The latch neither inverts nor adds a cycle. With ``scan_mode`` = 1 the reset ports drive the internal resets directly. In functional mode ``scan_en`` and ``scan_mode`` must be held at 0.

Release 1.2: functional ECO 1
==============================

Release 1.2 is the two ECO levels ``cqe_eco1`` and ``cqe_fast_eco1``, built by an ECO on the routed databases of ``cqe`` and ``cqe_fast``, at commit 8e9b442, signed off by the recorded run and the release runs of run 017. They replace those levels at the chip top one for one. ``make handoff CQE_ECO=eco1`` builds the set of ``cqe_eco1`` into ``build/handoff/cqe_eco1``, and ``make handoff CQE_ECO=eco1 CQE_GRADE=fast`` that of ``cqe_fast_eco1``. Each set holds the same files as a released level's, and three more: ``liberty_changes_slow.txt``, ``liberty_changes_typ.txt`` and ``liberty_changes_fast.txt``, which list every arc of the timing views that moved by more than 1 ps against release 1.1's view of the same level, and ``change_list.rst``, which lists the cells added and removed, the nets rerouted and the new length and scan order of the changed chain.

Nothing changes at the pins or the outline. The die, the pins, the pin order and the LEF abstract of both ECO levels equal release 1.1's byte for byte, and the floorplan check holds them to ``views/cqe``. The supply grid on M8 and M9 is untouched, and no released cell moved.

What changes for the chip top:

- Function. Word 3 of every status beat carries the pass number N, the flag P and the point number k, and DISCARD_RESET is sent after every reset, as the Flathead-CQE interface gives them. Result beats are unchanged. Host software that compared word 3 of a status beat with 0x80000000, or that took a DISCARD_RESET with a count of 0 for an error, must change.
- Scan. The 41 new flops are one run in one ``core_clk`` chain, which grows from 1,388 to 1,429 flops: chain 13 in ``cqe_eco1`` and chain 12 in ``cqe_fast_eco1`` (run 021), between the flops that the change list names. Every other chain and the order of every released flop are unchanged. The test patterns of the changed chain must be generated again from the new scan order in ``scan_order.csv``.
- Timing views. Of the 2,284 arcs of each corner, against its released level's views of the mended RTL, ``cqe_eco1`` moves 10 at SS, 8 at TT and 8 at FF by more than 1 ps: the clock-to-output of ``scan_out[11]`` by up to +5.7 ps at SS, the setup and hold of ``scan_in[10]`` by up to +3.6 and -3.2 ps, and at SS the minimum pulse width of ``core_clk`` by +2.9 ps and the setup of ``scan_in[9]`` by +1.0 ps. ``cqe_fast_eco1`` moves 7 at SS, 3 at TT and 1 at FF: the minimum pulse width of ``core_clk`` by up to +12.9 ps, its minimum period by +1.5 ps, and at SS the clock-to-output of ``scan_out[11]`` by up to +1.5 ps. No functional port's arc moves by 1 ps. The lists are in each set's ``liberty_changes_*.txt`` (recorded run 021).
- Netlist, DEF, GDS and SPEF are those of the ECO levels. The standalone constraints keep their form, with the port budgets of the ECO layout's clock arrivals.

Release 1.3: cqe_compact
========================

Release 1.3 is the level ``cqe_compact``: the function of ``cqe_eco1`` (release 1.2, ECO 1 included) laid out afresh in a die 5.2% smaller, at the same clocks and budgets. It replaces ``cqe_eco1`` at the chip top, but not in its place: the outline, the abstract, the pin positions and the timing views are new, so the chip top places the level afresh. ``make handoff CQE_AREA=compact`` builds its set into ``build/handoff/cqe_compact``, with the same files as ``cqe``'s.

What changes for the chip top, against ``cqe_eco1``:

- Outline. The die is 220.32 um by 177.12 um (39,023 um2, against 226.80 um by 181.44 um), 1.2439 wide to 1 high, with the core 2.16 um inside on every side. Sixteen copies save 34,040 um2 at the chip top. The LEF abstract is ``views/cqe_compact/cqe.lef``.
- Pin positions. The 426 pins keep release 1.1's order from west to east and their layer (M5), spread over the narrower south edge by the same rule, each link in its own half and every pin clear of the M5 supply straps. The inbound link spans 19.2 um to 107.1 um (pitch 0.34 um), the clocks and resets 107.7 um to 112.6 um, the outbound link 113.1 um to 201.2 um (pitch 0.68 um), and the scan pins 2.2 um to 17.1 um and 203.1 um to 218.2 um. The positions are in ``views/cqe_compact/pin_order.csv``, and the stop's wiring must follow them.
- Timing views. Almost every arc moves by more than 1 ps (2,262 of 2,284 at SS against ``cqe_eco1``), since the block is laid out afresh. The clock trees are longer: the mean insertion delay of ``fab_clk`` is 214.1 ps at SS and 126.5 ps at FF (``cqe``: 201.2 ps and 117.1 ps), and that of ``core_clk`` 253.4 ps and 150.7 ps (251.8 ps and 148.3 ps). The link budgets count from the mean ``fab_clk`` arrival at the link registers, so the chip top balances the fabric stop's clock to the block's ``fab_clk`` pin plus 214.1 ps at SS and 126.5 ps at FF. These are from the clock reports of the hand-off sets of the mended RTL (run 021, commit 92a437c).
- Scan. The 16 chains are rebuilt from the level's own placement, 1,390 or 1,391 flops each, with ECO 1's 41 registers among the ``core_clk`` flops. Chains 0 to 2 hold ``fab_clk`` flops and chain 3 passes the lockup latch, as in ``cqe``. Test patterns are generated from the level's own ``scan_order.csv``.
- Static drop. The level's own drop is 0.98% (6.8 mV) on the worst rail in the recorded run of the mended RTL (run 021), against 0.91% for ``cqe_eco1``, so the chip top's grid and bumps may drop about 2.0% of the supply at the block's M9 straps. The figure is an estimate, because the SRAM power is the stated one.
- Netlist, DEF, GDS and SPEF are the level's own.

What does not change: the function and the interface (those of ``cqe_eco1``), the pin order and layer, the port budgets, the modes, the clocks and their periods, the supplies and the grid on M8 and M9 with its strap pitch, and the routing layers.

Known limits
============

- The SRAM macros have typical timing views only and no layout. Every timing figure on a path that touches an SRAM, and the SRAM power in the drop analysis, is an estimate. The GDS holds the macros as abstracts, and DRC and LVS take them as their LEF pins.
- The sign-off DRC runs on a sample of the die's windows (88 of 437 in the recorded runs), not on the whole die.
- Throughput on rows of 8 nonzeros, with the whole witness loaded before each pass, is 0.8266 nonzeros per lane per cycle in ``cqe`` and 0.8230 in ``cqe_fast`` at 0.833 ns (run 021), above the target of 0.8. Rows of 12 reach 0.86, but rows of 3 only about 0.32, because the combine unit takes one row every two cycles at four lanes.
- In ``cqe_fast`` the inbound link binds the rate: it carries at most 0.859 nonzeros per lane per core cycle on nonzero beats alone, and witness beats share it. A pass meets 0.8 only with at least 6.74 nonzeros for each witness element sent on the link (2.9 in ``cqe``). The workload uses 97.6% of the link at 1.2 GHz.
- The outbound link carries one beat every ``fab_clk`` cycle when each credit is returned in the cycle after its beat, and the decoder writes at most one status beat every two ``core_clk`` cycles (0.48 beats a ``fab_clk`` cycle at 0.952 ns). One result leaves per pass, so neither limits throughput.
- Hold inside the block is judged with the block alone, one corner at a time. With the mended RTL the levels keep +9.8 ps (``cqe_fast`` and ``cqe_fast_eco1``) to +10.4 ps (``cqe`` and ``cqe_eco1``) at FF in the recorded sign-off (run 021); in release 1.3 the levels kept +6.5 ps (``cqe_fast``) to +9.2 ps. Flat timing of the chip top, with every block's netlist and SPEF loaded, can read internal hold a few ps worse than the block alone; no flat session of a chip top has been run here, so the size of that loss for this block is not measured.
