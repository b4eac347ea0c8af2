==============================
Flathead-CQE integration notes
==============================

Flathead-CQE is handed to the chip top as one hard block, ``cqe``, closed flat in ASAP7 with RVT and LVT cells only. The accelerator places sixteen copies beside its transform and commitment engines. Each copy faces the fabric stop below it, and every signal pin is on the south edge. This note gives what the chip top needs to place, connect, time and test the block. Packet formats and port behaviour are in the Flathead-CQE interface, and the design itself is in the Flathead-CQE specification.

Hand-off views
==============

``make views`` builds every view from a clean checkout. Nothing in this list is committed, since each one is rebuilt from the RTL, the constraints and the layout scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - the routed block with the kit's cells and the SRAM macros' abstracts merged in
   * - LEF abstract
     - outline, signal pins on M5, supply pins on M9, obstructions on M1 to M7
   * - Liberty
     - one file for each corner (SS, TT and FF), each written in a session that loads that corner alone, from constraints without the ports' driving cell
   * - netlist
     - the final Verilog netlist, with scan chains and the clock tree
   * - SPEF
     - parasitics of the routed block for each corner
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, with ``constraints/common.tcl``
   * - pin order
     - every pin with its edge, layer and position, in the layout's reports as ``pin_order.csv``
   * - Vt-mix reports
     - instance counts by threshold flavour for the synthesized netlist, the final netlist and the routed database

Placement and pins
==================

The outline is a rectangle of 226.80 um by 181.44 um, 1.25 wide to 1 high, with the core 2.16 um inside the die on every side. It must be placed with its south edge facing the fabric stop, in R0 or MY. MY mirrors the pin order along the edge, which the stop's wiring must then follow.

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

Signals use M1 to M7 inside the block. M8 and M9 carry only the supply mesh, so the chip top may route over the block on M8 and above only where it keeps clear of the M9 supply straps.

Supplies
========

The block has one supply pair, VDD and VSS. The supply pins are the M9 straps of the block's mesh, 1.6 um wide at a pitch of 10.8 um, and the chip top connects to them from above. The mesh runs down through M8, M7, M6 and M5 to the M2 and M1 rails, and M5 straps land on each SRAM's M4 supply stripes. The static drop limit of 3% for each rail is shared between the chip top and the block, because their drops add. The block's own share is reported by the sign-off run with the macros' power of the requirements (2.0 mW for each 256x32 macro, 3.0 mW for each 256x64 and 128x64 macro) and the workload's activity.

Clocks and resets
=================

``core_clk`` (0.952 ns) and ``fab_clk`` (0.909 ns) are asynchronous to each other, and every crossing between them is inside the block. Both trees are rooted at their south pins. The fabric clock tree covers only the fabric port near the south edge. The link ports are registered on ``fab_clk`` at the pins, and their budgets count from the mean clock arrival at those registers: 400 ps of input delay and 450 ps of output delay against the fabric clock, with a BUFx2 driver and a 4 fF load. The chip top must balance its ``fab_clk`` to the block's pin with the fabric stop's clock, because the budgets assume it.

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous, and each is synchronized inside. Their minimum lengths, the wait after ``fab_rst_n`` before the first inbound beat, and what each reset does alone are given in the interface. Both resets must be applied at power-up.

Test
====

In scan shift (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 10 ns (100 MHz), driven by the tester in phase. Each rising edge of ``core_clk`` must come within 2 ns of the same edge of ``fab_clk`` at the block's pins, with a duty cycle of 40% to 60%. The lockup latch allows about 4.6 ns of difference between the two trees, so this leaves a wide margin.

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, of 1,345 or 1,346 flops each. Chains 0 to 2 hold ``fab_clk`` flops, and chains 4 to 15 hold ``core_clk`` flops. Chain 3 starts with ``fab_clk`` flops, passes one lockup latch on ``fab_clk`` (open while that clock is low) and ends with ``core_clk`` flops. ``scan_in[0]`` to ``scan_in[3]`` and ``scan_out[0]`` to ``scan_out[2]`` are timed on ``fab_clk``, and the other scan ports on ``core_clk``. The scan ports have 3 ns budgets in shift mode. The synchronizer stages are on no chain. ASAP7's scan flop has an inverting output, so each chain inverts its data once for every flop in it. The latch neither inverts nor adds a cycle. With ``scan_mode`` = 1 the reset ports drive the internal resets directly. In functional mode ``scan_en`` and ``scan_mode`` must be held at 0.
