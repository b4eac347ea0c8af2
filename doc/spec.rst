==========================
Flathead-CQE specification
==========================

Flathead-CQE is the constraint and quotient evaluator of the folding-scheme proof accelerator. For each point of the scheme's extended domain it evaluates a customizable constraint system (CCS): sparse matrix-witness products, their Hadamard products per multiset, a challenge-weighted sum over the rows, and a multiply by the inverse of the vanishing polynomial at the point. The block is one flat level, ``cqe``, closed in ASAP7 with RVT and LVT cells only. Its core clock runs at 1.05 GHz at SS, 0.63 V and 100 C, and its two links run on a 1.1 GHz fabric clock that is asynchronous to the core clock. Ports, packets and the outcome of every request at the ports are specified in the Flathead-CQE interface.

Function
========

Arithmetic
----------

Values are in the Mersenne prime field M31, p = 2^31 - 1. Inside the datapath a 31-bit value of 2^31 - 1 is a second form of 0, so an add needs only an end-around carry. Inputs in that form are accepted as 0, and every value that leaves the block is canonical (below p).

Challenges are in the degree-4 extension QM31, built in two steps:

::

    CM31 = M31[i] / (i^2 + 1)
    QM31 = CM31[u] / (u^2 - (2 + i))

An element (a0, a1, a2, a3) stands for (a0 + a1 i) + (a2 + a3 i) u. Since 2 + i is not a square in CM31, QM31 is a field of p^4 elements. With x, y, z and w in CM31 the product is

::

    (x + y u)(z + w u) = (x z + (2 + i) y w) + (x w + y z) u

and a QM31 element times an M31 value scales each component.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Quantity
     - Field
     - Source
   * - witness element z[c]
     - M31
     - WITNESS packets
   * - coefficient M_j[r, c]
     - M31
     - NONZERO slots
   * - row products y_j[r]
     - M31
     - lanes
   * - constants c_i
     - M31
     - configuration
   * - row value e[r]
     - M31
     - combine unit
   * - gamma^j for j < 32, and gamma^32
     - QM31
     - table
   * - Zinv_k
     - M31
     - table
   * - S_g, H_g, the point sum and Q_k
     - QM31
     - combine unit

A pass
------

A pass evaluates one point x_k. The witness slice z (n <= 4096 elements) is loaded into the witness banks, and the nonzeros of the t matrices stream through the lanes. For each row r the lanes form y_j[r] = sum over c of M_j[r, c] z[c], and the combine unit forms

::

    e[r] = sum over i < q of c_i * prod over j in S_i of y_j[r]
    Q_k  = Zinv_k * sum over r < m of gamma^r * e[r]

The shape limits are t <= 4 matrices, q <= 4 multisets of degree 1 to 3 (a matrix may repeat in a multiset), m <= 4096 rows and n <= 4096 columns. Rows are dealt to the lanes round robin, row r to lane r mod L, and each lane receives its rows in row order. Rows leave the lanes, and are combined, in row order. Q_k is one QM31 element and leaves as one 128-bit beat.

The weighted sum is formed in groups of 32 rows, so that the table needs only 33 powers of gamma:

::

    S_g     = sum over rows r of group g (32g <= r < 32g + 32) of gamma^(r mod 32) * e[r]
    H_0     = 1
    H_(g+1) = H_g * gamma^32
    Q_k     = Zinv_k * sum over g of H_g * S_g

The block reads gamma^j, gamma^32 and Zinv_k from the table as written and computes no power itself. Q_k equals the first form when the table holds consistent powers, and the reference model computes both forms.

Units
=====

L is the lane count, the sizing parameter ``LANES`` (2 to 4, planned 4). Cell counts are estimates for L = 4 and are replaced by the first synthesis. The lane estimate includes about 1,500 cells for the window of 16 entries and the accumulator banks.

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 16 10 12

   * - Unit
     - Module
     - Function
     - Memories
     - Clock
     - Cells (est.)
   * - fabric port
     - ``cqe_fabric_port``
     - link registers, credit counters, inbound and outbound clock-crossing FIFOs
     - none
     - both
     - 9,000
   * - packet decoder
     - ``cqe_decoder``
     - packet parsing, resynchronization, status beats, configuration registers, table and witness write paths, the stall rule
     - none
     - core
     - 4,000
   * - matrix streamer
     - ``cqe_streamer`` (x L)
     - one-beat staging slot and double-buffered nonzero lists
     - 2 x fakeram_256x64 each
     - core
     - 1,200 each
   * - witness banks
     - ``cqe_witness``
     - 16 banks, column c in bank c[3:0] at address c[11:4]
     - 16 x fakeram7_256x32
     - core
     - 1,500
   * - gather crossbar
     - ``cqe_gather``
     - 4x16 request and return network, scheduled by time slots
     - none
     - core
     - 5,000
   * - lane
     - ``cqe_lane`` (x L)
     - reorder window, modular multiplier, accumulator banks, row completion
     - none
     - core
     - 6,400 each
   * - combine and quotient
     - ``cqe_combine``
     - row merge, multiset products, constants, challenge weights, quotient
     - 1 x fakeram7_128x64
     - core
     - 27,000

The estimated total is about 76,900 synthesized cells. Scan, the clock tree and repair buffers bring the instance count toward the 85,000 of the requirements. Every SRAM sits behind a wrapper module (``cqe_sram_256x64``, ``cqe_sram_256x32``, ``cqe_sram_128x64``), every clock gate behind ``cqe_clock_gate``, and every synchronizer behind ``cqe_sync``. The macro count is 2L + 17, which is 25 at L = 4. The modular multiplier ``cqe_m31_mul`` is shared by the lanes and the combine unit.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 25 10 65

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 4
     - lane count L, 2 to 4
   * - ``WINDOW``
     - 16
     - entries of a lane's reorder window
   * - ``ACC_BANKS``
     - 5
     - accumulator banks of a lane, each holding y_0 to y_3 of one row
   * - ``ROW_FIFO_DEPTH``
     - 4
     - completed rows that the combine unit buffers for each lane
   * - ``ROW_WINDOW``
     - 16
     - the sender's row window R
   * - ``IN_FIFO_DEPTH``
     - 16
     - inbound clock-crossing FIFO, beats
   * - ``OUT_FIFO_DEPTH``
     - 4
     - outbound clock-crossing FIFO, beats
   * - ``OUT_CREDITS``
     - 4
     - outbound credits at reset, the fabric stop's receive buffer

Decoder
=======

The decoder pops beats from the inbound FIFO and parses packets as the Flathead-CQE interface describes. A NONZERO beat is held in a staging register and released when every lane whose slot is valid takes its slot in the same cycle, so all streamers fill at once. Table words are written one a cycle and witness beats one a cycle.

The inbound FIFO has two pointers on the core side. The fetch pointer loads the head register, from which the decoder takes beats into its class and action stages. The read pointer moves a cycle after the action stage consumes a beat, used or discarded, and only the read pointer crosses to the fabric side, so a beat's entry and credit are released when the decoder consumes it.

The stall rule keeps passes apart. A pass runs from its POINT header until its result has been written into the outbound FIFO. While a pass runs, a CONFIG, TABLE, WITNESS or POINT header waits at the head of the inbound FIFO without being consumed, so witness, table and configuration never change under a pass. NONZERO headers and headers of unknown type are handled at once.

The decoder counts the row ends that it passes to each lane against that lane's quota of rows, so that no lane ever starts a row beyond the pass. After any reset it resynchronizes on the S flag, and it consumes every beat that it discards, so that the beat's credit returns. The Flathead-CQE interface gives the quotas and the handling of every malformed input.

Lane and gather pipeline
========================

The gather crossbar is scheduled by time slots and has no arbiter. A slot counter s counts 0 to L - 1, one step a cycle from reset, and every unit that needs it keeps its own copy, reset together. In the cycle with slot s, bank b belongs to lane (b + s) mod L. Each lane owns about 16/L banks in every cycle, and no two lanes ever address one bank.

A lane's reorder window holds W = 16 nonzeros that have not issued. In each cycle it issues its oldest entry whose bank (column bits 3:0) the lane owns in that cycle. Each entry carries a 3-bit accumulator bank tag. The bank select advances at every row end of the lane, so the window may hold nonzeros of five consecutive rows of its lane, and an entry of a sixth row waits at admission.

.. list-table:: Gather stages
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - window issue, lane's request register (``req_bank``, ``req_addr``)
   * - 1
     - 4:1 address select at the channel mouth by the slot counter, SRAM address captured
   * - 2
     - SRAM read, bank output register
   * - 3
     - return select by the issued bank number, transport, return register
   * - 4
     - operand register at the multiplier

The gather latency is 4 cycles against a limit of 5, and the spare cycle is kept for a transport register if placement needs one. The issued bank number travels with the coefficient and tags in a fixed-latency shift register and drives the lane's return select, so read data carry no tag. The 4:1 select at the channel mouth drives the SRAM address directly, over at most about 205 um of wire.

The modular multiplier takes 3 stages: partial products and compression, compression and final add, and reduction mod p. Its pipeline has no reset and no enable, and callers carry their own valid bits. The accumulator adds the reduced product into the accumulator of the nonzero's matrix in the nonzero's bank with an end-around carry, in one cycle with its feedback. A row is complete when its row-end nonzero has issued and all its products have been added. A short younger row can finish first, so a completed bank is pushed only after every older bank has been pushed. The lane then pushes (y_0, y_1, y_2, y_3) into its row FIFO in the combine unit and clears the bank.

Combine and quotient
====================

The combine unit pops the L row FIFOs in row order (lane 0, 1, up to L - 1, then lane 0 again), so rows are combined in index order. It is sized with the lanes for L/8 rows a cycle, one row every two cycles at L = 4. Six pipelined M31 multipliers form the multiset products and the constant products of e[r] in those two cycles, and two more form gamma^(r mod 32) e[r], which is added to the group sum S_g. At L = 2 the unit has half of each, and L = 3 is built as L = 4. At the end of each group of 32 rows a shared multiplier forms H_g S_g, adds it to the point sum and steps H_(g+1) = H_g gamma^32. At the end of the pass it multiplies by Zinv_k and writes Q_k, in canonical form, into the outbound FIFO.

The table SRAM has one port, and a row's weight is two words, so at L = 4 the row rate uses the whole port. The port is enabled only for these accesses:

- a write of each table word that the decoder takes, one a cycle and only between passes,
- three reads in consecutive cycles when a pass starts, of words 64 and 65 (gamma^32) and word 66 + k/2 (Zinv_k), which are held in registers for the pass,
- two reads in consecutive cycles for each row r, of words 2j and 2j + 1 with j = r mod 32, in the row's two ops.

The enable is low in every other cycle, also between passes and while the combine unit waits for rows. The first row's reads come at least five cycles after the last constant, and the next pass starts only after the result has left, so two reads in consecutive cycles are always successive words of one of these sequences: 2j then 2j + 1, 2j + 1 then the next row's 2j + 2 (word 63 then word 0), 64 then 65, or 65 then 66 + k/2. A reset only removes accesses from the schedule and never joins two of them. The table SRAM's simulation model holds every cycle with the enable asserted to this schedule from the first table beat on, which is four writes of successive words in consecutive cycles. The end of a pass is not seen at the SRAM, so the model takes a pass as open from its read of word 64 until the next write or read of word 64, and the first row's reads must come at least five cycles after the last constant. A pass cut inside its constants or inside a row's two reads may be followed only by a write or a read of word 64, after at least 16 cycles with the enable low. Any other access fails the testbench run.

When a result and a status beat are ready in one cycle, the output arbiter writes the result first.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 14 17 25

   * - Use
     - Macro
     - Count
     - Words x bits
     - Size (um)
     - Content
   * - nonzero lists
     - fakeram_256x64
     - 2L
     - 256 x 64
     - 16.72 x 42
     - one nonzero a word, bits 45:0 as in the streamer interface
   * - witness banks
     - fakeram7_256x32
     - 16
     - 256 x 32
     - 8.36 x 42
     - column c at bank c[3:0], address c[11:4], value in bits 30:0
   * - table
     - fakeram7_128x64
     - 1
     - 128 x 64
     - 16.72 x 21.6
     - table word w at address w

Each streamer fills one of its two SRAMs while the lane drains the other, so a lane buffers up to 512 nonzeros besides its window. A nonzero word is {row end, matrix, coefficient, column} in bits 45:0, and bits 63:46 are 0. The witness banks store bit 31 as 0. The table SRAM's words are those of the table map in the Flathead-CQE interface. Read data are valid in the cycle after the enable and are unknown after a cycle without it, so every read is qualified by a valid bit that follows the enable. No SRAM is cleared by a reset.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Port
     - Period
     - Domain
   * - core clock
     - ``core_clk``
     - 0.952 ns (1.05 GHz), 0.833 ns (1.2 GHz) in ``cqe_fast``
     - every unit but the link side of the fabric port
   * - fabric clock
     - ``fab_clk``
     - 0.909 ns (1.1 GHz)
     - link registers, credit counters, the link sides of both FIFOs

The two clocks are asynchronous. The function holds at any periods at or above the rated ones while the ``core_clk`` period is at most 14 times the ``fab_clk`` period, because the sender's wait of 64 ``fab_clk`` cycles after ``fab_rst_n`` rises must cover the release handshake of at most 8 ``fab_clk`` and 4 ``core_clk`` cycles. The figures in this specification and in the Flathead-CQE interface are for the rated periods.

Only Gray-coded FIFO pointers, the reset synchronizer inputs and the reset handshake of the fabric port cross between them, each through ``cqe_sync``, with the FIFO words that the pointers qualify. The scan chain that passes from ``fab_clk`` to ``core_clk`` flops through its lockup latch is used in shift mode alone, where both clocks run in phase. The ``core_clk`` tree is rooted at its south pin and runs a trunk up the lane band. SRAM clock pins hang on the register tree, not on a separate macro tree, each fed from a tree buffer that brings it within about 10 ps of the registers' mean arrival, because the macros need 50 ps of hold at every corner. The tree buffers are LVT, which cuts the insertion delay at SS from about 340 ps to about 260 ps and the derate on the unshared part of each path with it. The ``fab_clk`` tree covers only the fabric port.

Resets
======

Each clock has its own active-low reset port, asynchronous at the port and synchronized inside by a two-stage ``cqe_sync`` in ``cqe_reset``. Every register uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The synchronized resets are ``core_reset`` (core clock) and ``fab_reset`` (fabric clock). While the core side of the fabric port takes part in the link reset handshake it raises ``link_reset``, and every core unit takes ``reset`` = ``core_reset`` or ``link_reset``, which it may register once before fanning it out. Every clock gate is open while its domain is in reset, so gated registers take their reset values. The entry gates of both FIFOs are the exception. They open only for a write, and writes are blocked while the writing side is in reset, so a reset never overwrites a waiting beat. With ``scan_mode`` = 1 the reset ports drive the synchronized resets directly, so that resets can be controlled in test.

``core_rst_n`` alone resets the decoder, the configuration registers, the streamers, the lanes, the gather and the combine unit, and aborts the running pass. It leaves the link registers, both FIFOs and the credit counters alone, and takes the inbound FIFO's fetch pointer back to its read pointer, so every beat that the decoder held but had not consumed is fetched again. These beats, and those that arrive during the reset on credits already granted, are parsed afterwards. Results and status beats already in the outbound FIFO are sent when credits allow.

``fab_rst_n`` alone resets the link registers and the credit counters (outbound credits to 4) and empties both FIFOs by a handshake. The fabric side's reset is synchronized into the core domain, where it raises ``link_reset``. The core side then stops reading and writing the FIFOs, clears its pointers, lets its pointer synchronizers flush, and acknowledges. Traffic restarts only when both sides have seen the release, so no Gray pointer ever jumps. ``link_reset`` resets the whole core datapath as ``core_rst_n`` does, so the running pass is aborted. Both resets together act as ``fab_rst_n`` alone.

After either reset, the table and witness contents are undefined for the sender, which must write them again, and the decoder resynchronizes on the S flag.

The minimum lengths cover every synchronizer, pipeline, clock gate and handshake that a reset must clear, with margin.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step
     - ``core_rst_n``
     - ``fab_rst_n``
   * - reset synchronizer
     - 2 core cycles
     - 2 fabric cycles
   * - local reset register in each unit
     - 1 core cycle
     - 1 fabric cycle
   * - clock gates open, gated registers take their reset values
     - 2 core cycles
     - 2 fabric cycles
   * - fabric reset synchronized into the core, ``link_reset`` reaches every core unit
     -
     - 3 core cycles
   * - core datapath reset through its gates
     -
     - 2 core cycles
   * - pointer synchronizers flushed with the reset pointers, acknowledge synchronized back
     -
     - 3 core and 3 fabric cycles
   * - total
     - 5 core cycles
     - 8 core and 8 fabric cycles
   * - minimum length
     - 16 core cycles
     - 16 fabric and 16 core cycles

Both clocks must run during either reset. After ``fab_rst_n`` rises, the release passes through the same handshake in the other direction, and the fabric stop's wait before its first inbound beat covers it. The minimum lengths and the waits after a release are stated at the ports in the Flathead-CQE interface.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Mode
     - Name
     - Clocks
     - Settings
   * - functional
     - ``func``
     - ``core_clk`` 0.952 ns, ``fab_clk`` 0.909 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - scan shift
     - ``shift``
     - ``core_clk`` and ``fab_clk`` both 10 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1, scan ports 3 ns of 10 ns

Scan and clock gating
=====================

Scan is full, and every flop but the synchronizer stages is on a chain. There are 16 chains, and their lengths are balanced within 10%. The chains are stitched by location in the layout, and ``scan_in`` and ``scan_out`` are their ends. No chain starts or ends on a synchronizer. ASAP7's scan flop has only an inverted output, so a chain may invert.

About 4,500 of the 21,500 scan flops are on ``fab_clk``, a share that no whole number of single-clock chains matches: three ``fab_clk`` chains against thirteen ``core_clk`` chains give about 1,500 and 1,310 flops (0.87), and four give 0.79. Every chain therefore takes an equal share of the flops. Chains 0 to 2 hold ``fab_clk`` flops, chains 4 to 15 hold ``core_clk`` flops, and chain 3 holds the last ``fab_clk`` flops followed by ``core_clk`` flops. Between the two parts of chain 3 sits one lockup latch (``DLLx1_ASAP7_75t_R``, RVT), clocked by ``fab_clk`` and open while that clock is low. In shift mode both clocks run at 10 ns in phase. The latch passes the bit that the last ``fab_clk`` flop launched at a rising edge during the following low phase, and the first ``core_clk`` flop takes it at the next rising edge, so the latch adds no shift cycle and tolerates up to about 4.6 ns of difference between the two clock trees. In functional mode ``scan_en`` is 0, and the path through the latch is never taken, so it is excluded from timing in that mode.

Clock gates are ICGs behind ``cqe_clock_gate``, with the test enable on ``scan_en``. They gate idle lanes, the window and accumulator banks, FIFO entries, the combine stages and the configuration registers.

Floorplan
=========

The outline is a rectangle 1.25 wide to 1 high at 66% utilization, sized from the macros' LEF sizes and the placed cell area of the first synthesis, and frozen at RTL freeze. The placed cell area is the synthesized area with the scan swap and the taps. The core's height is a multiple of 2.16 um, where rows (0.27 um) and the M4 and M5 tracks (0.048 um) meet, and its width a multiple of 0.432 um, where sites (0.054 um) and M5 tracks meet. The die adds 2.16 um on every side.

.. list-table:: Derived sizes
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Derivation
     - Value
   * - fakeram_256x64
     - 16.72 um x 42 um
     - 702.24 um2
   * - fakeram7_256x32
     - 8.36 um x 42 um
     - 351.12 um2
   * - fakeram7_128x64
     - 16.72 um x 21.6 um
     - 361.15 um2
   * - macro area
     - 8 x 702.24 + 16 x 351.12 + 361.15
     - 11,597 um2
   * - synthesized cell area
     - first synthesis, macros aside
     - 12,381 um2
   * - scan swap
     - 21,485 flops x 0.0729 um2
     - 1,566 um2
   * - placed cell area, taps included
     - measured at the first placement
     - 14,693 um2
   * - core area
     - (14,693 + 11,597) / 0.66
     - 39,830 um2
   * - core width
     - square root of 1.25 x 39,830, to the 0.432 um grid
     - 222.48 um
   * - core height
     - 222.48 / 1.25, to the 2.16 um grid
     - 177.12 um
   * - die
     - core and 2.16 um on every side
     - 226.80 um x 181.44 um

The tiers follow the data flow from south to north. The south band takes its height from the cell area that the fan-in of its registers gives (8,667 um2 against 5,882 um2 for the lanes), and the lane band takes what is left.

.. list-table:: Tiers
   :header-rows: 1
   :widths: 16 54 15 15

   * - Tier
     - Content
     - y (um)
     - Height (um)
   * - south band
     - link pins on the south edge, the fabric port centred on them, the decoder, the combine unit and its table SRAM beside the outbound pins, flush with the core's east edge
     - 2.16 to 56.16
     - 54.00
   * - streamer row
     - the 2L streamer SRAMs, each lane's pair facing its own 8 um channel (left one MY, right one R0), pairs back to back
     - 56.16 to 98.16
     - 42.00
   * - lane band
     - each lane above its streamer channel and the gather crossbar, the return selects at the top of the band
     - 98.16 to 137.28
     - 39.12
   * - witness row
     - flush with the north edge, 16 banks as 8 facing pairs (MY, then R0) around 8 um channels that open south
     - 137.28 to 179.28
     - 42.00

.. list-table:: Margins
   :header-rows: 1
   :widths: 40 40 20

   * - Margin
     - Derivation
     - Value
   * - witness row against the core width
     - 222.48 - (16 x 8.36 + 8 x 8)
     - 24.7 um
   * - widest witness channel that fits
     - (222.48 - 16 x 8.36) / 8
     - 11.1 um
   * - streamer row against the core width
     - 222.48 - (8 x 16.72 + 4 x 8)
     - 56.7 um

The streamer logic (4,800 cells) and the witness logic (1,500 cells) sit in their macro rows, beside the channels and at the row ends. The bank-side request registers sit at the mouths of the witness channels. Macro pins are all on the macro's west edge on M4, and the macros block M1 to M4 only, so M5 to M7 cross them. Macros are placed by script from their sizes and the outline, with halos, and the rows beside them end no nearer than the tap rule allows.

All 426 pins are on the south edge on M5, on tracks clear of the M5 supply straps, and buses run in ascending bit order from west to east. The layout writes the full order with each pin's place.

.. list-table:: Pin order, west to east
   :header-rows: 1
   :widths: 20 50 10 20

   * - Group
     - Ports in order
     - Pins
     - x (um)
   * - test, west end
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - 17
     - 2.2 to 17.1
   * - inbound link
     - ``in_valid``, ``in_data[0]`` to ``in_data[255]``, ``in_credit``
     - 258
     - 19.2 to 110.4
   * - clocks and resets
     - ``fab_rst_n``, ``fab_clk``, ``core_clk``, ``core_rst_n``
     - 4
     - 111.0 to 115.8
   * - outbound link
     - ``out_valid``, ``out_data[0]`` to ``out_data[127]``, ``out_credit``
     - 130
     - 116.4 to 207.6
   * - test, east end
     - ``scan_in[8]`` to ``scan_in[15]``, ``scan_out[8]`` to ``scan_out[15]``, ``scan_mode``
     - 17
     - 209.6 to 224.7

Each link stays inside its half of the edge. Scan chains 0 to 2 and the first part of chain 3 hold the ``fab_clk`` flops and lie in the west, beside the fabric port.

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 rails, M2 and M5 to M7 straps, and an M8 and M9 mesh fed at its top pins. The M5 straps reach each macro's M4 supply stripes. For the IR analysis each 256x32 macro draws 2.0 mW and each 256x64 or 128x64 macro 3.0 mW, 59 mW for the 25 macros. The drop limit is 3% per rail.

Timing budgets
==============

A stage's logic budget is what the period leaves after the clock and flop allowances, less the 5% derate on the data path.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item (ps)
     - ``core_clk``
     - ``fab_clk``
   * - period
     - 952
     - 909
   * - setup uncertainty
     - 30
     - 30
   * - skew
     - 30
     - 30
   * - clock to output and setup of an RVT scan flop (SDFHx1 at SS, 118 + 36)
     - 154
     - 154
   * - derate on the unshared clock tree
     - 15
     - 15
   * - left for the data path
     - 723
     - 680
   * - logic, after the 5% data-path derate (723 / 1.05, 680 / 1.05)
     - 689
     - 648

The multiplier and accumulator stages use LVT flops. Clock-gate enable paths are budgeted apart, because the ICG's enable setup of about 58 ps is checked at the gate's clock, which arrives earlier than the clock of the registers behind it. An enable is therefore driven from a register through little logic.

The link ports are registered at the pins. An input has 909 - 400 - 30 = 479 ps from the port to its first register, and an output has 909 - 450 - 30 = 429 ps from its register to the port. In ``shift`` the scan ports have 3 ns of the 10 ns period.

Gray-coded FIFO pointers, the reset synchronizer inputs and the handshake signals between the clocks are bounded by a maximum delay of 0.909 ns, the shorter period, with no hold check (0.833 ns in ``cqe_fast``). A pointer's bits then settle within one cycle of either clock, so a synchronizer never samples two changes of one pointer at once.

Link flow control
=================

Credit counts
-------------

The sender's inbound count resets to 16, the depth of the inbound FIFO. After the link reset the FIFO is empty, and each credit stands for one free entry, so the FIFO never overflows, even while ``core_rst_n`` holds the decoder and nothing is consumed. The credit loop (port register, FIFO write, pointer synchronization into the core, head register, the decoder's class and action stages, read pointer, pointer synchronization back, credit register and the fabric stop's turnaround) is 12 to 13 fabric cycles at 0.952 ns and 11 to 13 at 0.833 ns when the decoder consumes each beat at once. With 16 beats in flight the link carries 16/13 beats a fabric cycle or more, above the 0.76 that 0.8 nonzeros per lane per cycle need at L = 4 (3.36 G nonzeros/s over four slots at 1.1 GHz).

The block's outbound count resets to 4, the fabric stop's receive buffer. The outbound link carries one result a pass and a status beat for each malformed input, so four credits never limit the throughput. The outbound FIFO has the same depth.

Both counters start at the receiver's depth, and the credit wires only return credits. An initial grant sent as pulses could be lost while the receiver is still leaving reset, and no pulse is needed this way.

Row window
----------

A lane that runs ahead of the others fills its buffers, blocks the staging register of the beat stream, and so stalls the lane that the combine unit is waiting for. The sender's row window bounds how far ahead a lane can run. A beat may carry a nonzero of row r only if every nonzero of the rows below r - R has been sent in an earlier beat.

Let r0 be the lowest row that the combine unit has not yet taken, on lane l0 = r0 mod L. If every nonzero of r0 has been sent, lane l0 completes r0 from its own buffers, because its older rows are already combined and its younger rows wait behind r0 in row order. The block can therefore stop for good only while some nonzero of r0 is unsent. The window then allows no nonzero above row r0 + R, so each other lane has sent nonzeros of at most ceil(R/L) rows above r0. Such a lane can complete those rows into its ACC_BANKS = 5 accumulator banks and its ROW_FIFO_DEPTH = 4 row FIFO entries without any pop by the combine unit, so it takes every slot sent to it, and the beat that carries the rest of r0 is always taken.

ceil(R/L) <= ACC_BANKS + ROW_FIFO_DEPTH = 9 must hold at the smallest L, which is 2, and R = 16 gives 8, one row to spare. At L = 3 each other lane holds at most 6 rows ahead, and at L = 4 at most 4, which its row FIFO alone absorbs.

Throughput
==========

The target is 0.8 nonzeros per lane per core cycle, sustained on uniformly random columns, for rows of at least 8 nonzeros each. The workload run of the testbench measures it on rows of 8. It writes a configuration with m = 4096, q = 1 and one multiset of degree 2 (matrices 0 and 1) and the whole table, and then three times the whole witness of 4,096 elements in one WITNESS packet of 512 beats, a POINT and 4,096 rows of eight nonzeros (four of matrix 0 and four of matrix 1) on columns drawn uniformly from 0 to 4095. ``FIGURE nz_per_lane_cycle`` is the nonzeros of the three passes per lane and per core cycle from the transfer of the first POINT header to the arrival of the last result, so the witness loads of the second and third passes are inside the window. It is 0.8266 in the recorded sign-off of ``cqe`` and 0.8230 in that of ``cqe_fast`` at 0.833 ns (run 021).

The same run then prints ``FIGURE nz_per_lane_cycle_rows12`` for rows shaped like R1CS (t = 3, four nonzeros a matrix, 12 a row): three passes of 4,096 rows with the whole witness loaded before each, counted from the first inbound beat to the arrival of the last result. It is 0.8609 in the same run. A second run with rows of 3 nonzeros prints its own figure.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Bound
     - Rate at L = 4
     - Source
   * - inbound link, one slot a lane in each beat, one header in every 16 beats, popped at the core clock
     - 4 x 1.05 GHz x 15/16 = 3.94 G nonzeros/s, against 3.36 G needed (85% of the link)
     - derived
   * - streamer fill
     - 1 nonzero per lane per cycle
     - derived
   * - reorder window (W = 16, time slots) with five accumulator banks
     - the workload run's measured figure
     - cycle model ``model/lane_rate.py`` and the workload run, as recorded in the run table
   * - combine unit
     - L/8 rows a cycle, enough for mean rows of 6.4 nonzeros or more
     - derived
   * - rows of 3 nonzeros
     - at most 3/8 = 0.375 nonzeros per lane per cycle, set by the combine unit
     - derived, measured by the short-row run

The window and bank bound has no derived figure. Its figure is the one that the cycle model and the workload run measure. At L = 5 the inbound link, with four slots a beat, could not carry 4.2 G nonzeros/s, so L = 5 is excluded.

Sizing
======

The first synthesis counts cells at L = 4, and the count is recorded in the run table. L is then set within 2 to 4 to come nearest the 85,000 instances. If L = 4 is still well off, the planned size is corrected in this specification. The design is neither padded nor cut.

The size target of about 85,000 instances is an estimate and is counted as the placed standard cells without fill and tap cells, so scan flops, clock-tree buffers and repair buffers are included, and the 25 SRAM macros are counted apart. Sign-off reports this figure as its placed cell count. The locked cell limit of the sign-off configuration is a ceiling at twice the planned size, because synthesis settings alone move the count by about half. It is not the size target.

Speed grade
===========

The speed grade ``cqe_fast`` is the same block with ``core_clk`` at 0.833 ns (1.2 GHz) at SS, 0.63 V, 100 C. Every other target is that of ``cqe``: ``fab_clk``, the modes, the uncertainties, the port budgets, RVT and LVT cells only, scan, the IR drop limit, the layers, the function, the interface and L = 4. The outline, the pins and the pin order are those of ``cqe``, so the grade takes the same place at the chip top. Crossings and asynchronous inputs are bounded by 0.833 ns, the shortest period. The grade is built from the same RTL and scripts with ``CQE_GRADE=fast``. The constraints then set ``core_clk`` to 833 ps and the crossing bound to 833 ps, synthesis maps for 833 ps, and the layout runs as the flow variant ``fast``.

.. list-table:: Stage budget at 0.833 ns
   :header-rows: 1
   :widths: 60 20 20

   * - Item (ps)
     - ``cqe``
     - ``cqe_fast``
   * - period
     - 952
     - 833
   * - setup uncertainty, skew, flop clock to output and setup, derate on the unshared clock tree
     - 229
     - 229
   * - left for the data path
     - 723
     - 604
   * - logic, after the 5% data-path derate
     - 689
     - 575

The layout of release 1.0's RTL at 0.833 ns meets setup at SS with 17.5 ps to spare. Its worst stages are the ones that the plan names: the first stage of the combine unit's multipliers (partial products and the first compression, from the multiset product registers) and the first stage of the lanes' multipliers (from the operand registers). Their data paths take 708 ps to 763 ps, more than the budget, because the budget's figures are not all spent. The stages use LVT flops and cells (about half of the path cells), and the clock loses 0 ps to 28 ps on these paths beyond the setup uncertainty, against the 45 ps of skew and derate that the budget allows. The grade's setup margin therefore rests on the clock tree and on the LVT share, which rises from about 20% of the cells at 0.952 ns to about 26%.

No stage is added for the grade, because no setup endpoint of the grade's layout fails. The modular multiplier keeps its three stages, and the combine unit's products, the point sum, the row completion, the accumulator banks, the reorder windows and the gather latency of 4 cycles are those of ``cqe``. The accumulator's add and feedback stay at one cycle. The grade has no RTL parameter, and its RTL is that of ``cqe``. Hold at FF is closed by the layout alone, since the faster cells and the 0.833 ns tree leave less hold margin at the SRAM data pins.

The constraints take the grade from the environment variable ``CQE_GRADE`` and give ``cqe``'s values without it. The sign-off configuration of ``cqe_fast`` sets it in both modes, and its clock check fails on a ``core_clk`` slower than 0.833 ns. The hand-off constraints of the grade carry 833 ps as a number.

At 0.833 ns the inbound link binds the rate. The link carries one beat a ``fab_clk`` cycle with one slot for each lane and one header in every 16 beats, 4 x 1.1 GHz x 15/16 = 4.125 G nonzeros/s. The core pops up to 4 x 1.2 GHz x 15/16 = 4.5 G. On nonzero beats alone the link allows 1.1/1.2 x 15/16 = 0.859 nonzeros per lane per cycle, and the target of 0.8 (3.84 G nonzeros/s) uses 93% of it. Witness beats share the link, eight elements a beat, so a pass with N nonzero beats and n witness elements reaches at most 0.859 x N / (N + n/8). The grade meets 0.8 only with at least 6.74 nonzeros per witness element loaded on the link, against 2.9 for ``cqe``, where the core's pop rate of one beat a cycle binds. The workload run's figure at 0.833 ns and the share of the link that it uses are recorded in the run table.

The grade's utilization is what its cells give in ``cqe``'s outline, and the floorplan check holds it to the same 66% +/- 2 as ``cqe``.

Functional ECO 1
================

Release 1.2 changes the function once, as an ECO on the routed databases of both levels of release 1.1. Status beats of the ECO levels carry a pass number, because the order between a status beat and the result of the running pass is free and the point number alone does not name a pass, since successive folds evaluate the same points. Word 3 of every status beat carries N, P and k, and DISCARD_RESET is sent after every reset, with a count of 0 when nothing was discarded, as the Flathead-CQE interface gives them. Result beats do not change. The levels are ``cqe_eco1``, built from ``cqe``'s routed database as the flow variant ``eco1``, and ``cqe_fast_eco1``, built from ``cqe_fast``'s as the flow variant ``fast_eco1``. Both take the same change.

The released RTL, scripts, constraints and design files stay as they are, so that make rebuilds both released databases. The RTL change and the test change (reference model, testbench and the cases that the patched model writes) are a patch set in ``eco/eco1/`` that make applies to a copy in ``build/eco1/``. The copy is synthesized with the released synthesis script and constraints of each level, and the ECO stage takes its netlist as the function to reach.

Logic
-----

The decoder gains a pass counter and a capture of it beside the status register. Every new register is a plain register of ``core_clk`` without a clock gate, and none has an asynchronous reset.

.. list-table:: New registers
   :header-rows: 1
   :widths: 25 10 65

   * - Register
     - Bits
     - Content
   * - ``pass_count``
     - 16
     - POINT headers taken since the last reset, modulo 2^16. Cleared by the decoder's reset, and incremented in the cycle after a POINT header is taken, by the registered pass start ``pass_start``.
   * - ``pass_seen``
     - 1
     - 1 once a POINT header has been taken since the last reset. Cleared by the decoder's reset.
   * - ``stat_pass``
     - 16
     - ``pass_count`` plus ``pass_start`` when a status is emitted, loaded with the status code, so that a POINT taken in the cycle before counts.
   * - ``stat_seen``
     - 1
     - ``pass_seen`` or ``pass_start``, loaded with the status code.
   * - ``stat_point``
     - 7
     - ``pass_point``, the point number of the last POINT header taken, while ``pass_seen`` is 1, and 0 otherwise, loaded with the status code. The point register has no reset, so the mask keeps k at 0 before the first POINT.

A status is emitted in the cycle in which the beat that causes it is at the decoder's action stage, and no POINT header can be taken between that beat and the emit, because the decoder does not move on while a status waits for the status register. The registers above therefore hold the counts of the causing beat, also when a status is emitted in the cycle after a POINT is taken, since the capture adds the pending pass start. The counter runs one cycle behind the take because the take settles late in the cycle: the first layout of a counter enabled by the take itself missed setup at 0.833 ns by 68 ps, on the increment behind the take. The 41 registers replace nothing. Word 3 of the status data becomes {1, 7'd0, ``stat_pass``, ``stat_seen``, ``stat_point``}, so the outbound arbiter selects 24 more bits between the result and the status, where release 1.1 had a constant 0. The decoder's resynchronization emits DISCARD_RESET at the first header with S whatever the discard count, which changes only the emit condition of that branch.

The change takes 41 scan flops, about 60 cells for the counter, its increment and its clear, about 55 for the capture and the mask (each enabled register takes a select gate on its input and an inverter on its output, as the released status registers do), 24 for the wider select and a few for the emit condition: about 185 standard cells, with hold and repair buffers on top. The ECO stage takes this from the patched netlist and reuses every net of the released database that already computes a needed function, so the emit condition and the POINT take are not duplicated. It measured 296 new cells for ``cqe_eco1`` and 270 for ``cqe_fast_eco1``, 41 flops among them, and 101 and 98 released gates removed (run 015): the new emit condition changes the capture of every status register bit, and where a released capture gate cannot be rewired in place the edit replaces it.

Clocks and chains
-----------------

Every new register is a scan flop (``SDFHx1``, RVT or LVT) on an ungated ``core_clk`` leaf net of the clock tree that already clocks one of the status register's flops (``stat_valid``, ``stat_code``, ``stat_count``, ``stat_header``). A flop on a gated leaf, such as the configuration registers' ``config_clk``, would never load, since its gate does not open with a status, and one on a ``fab_clk`` leaf would be an unsynchronized crossing. The leaf nets and their buffers stay in place, and each takes at most 12 new sinks, so that its slew and skew move little. The new flops form one run in a chain among 4 to 15, between two neighbouring flops of that chain that are both on ungated ``core_clk`` leaves, chosen as the pair nearest to the new flops. On the layouts of the mended RTL the ECO stage chose chain 13 for ``cqe_eco1`` and chain 12 for ``cqe_fast_eco1``, each with four leaves of 12, 12, 12 and 5 new sinks (run 021). The run is ordered by leaf, and by position from the first neighbour on inside each leaf, as the released chains are, because a shift path between two leaves needs a hold buffer far more often than one inside a leaf (a third of the released chains' links between leaves against 0.4% inside one). That chain grows from 1,388 to 1,429 flops, a balance of 0.971 against the 10% target. No new flop may stand next to a ``fab_clk`` flop or the lockup latch, so that no shift path crosses clocks and no scan input of a new flop is a ``fab_clk`` path in ``func``. The ECO stage checks each new flop's clock net, the absence of a gate between it and ``core_clk``, and its two chain neighbours, and stops on any other.

Timing
------

The new paths are one register stage long and have released twins at the same places.

.. list-table:: New paths and their released twins
   :header-rows: 1
   :widths: 35 35 30

   * - New path
     - Released twin
     - Expected
   * - ``pass_count`` increment and clear
     - ``pass_start`` and ``pass_point`` from the POINT take
     - a 16-bit increment behind the take; the twin's slack less about 60 ps at SS
   * - ``pass_count`` to ``stat_pass``, ``pass_point`` to ``stat_point``
     - the emit condition into ``stat_code`` and ``stat_count``
     - the twin's slack, less the load of 24 more enables on the emit net
   * - ``stat_pass`` and the others through the arbiter into the outbound FIFO's entries
     - ``stat_count`` through the arbiter into the entries
     - the twin's slack, with a mux in place of an AND gate
   * - shift paths into and out of the new flops
     - any shift path of a chain
     - hold repaired at FF in ``shift``

The new paths' slack after the ECO is in run 015. In the ECO stage's own extraction the worst new path has +24.3 ps of setup at SS in ``cqe_eco1`` (a capture of ``stat_header`` behind the new emit condition) and +43.8 ps in ``cqe_fast_eco1`` (the capture of the pass count), and the worst new hold path at FF, a shift path between two new flops, +18.4 ps and +21.2 ps. The sign-off figures of both ECO levels are in runs 016 and 017. Repair after the edit is limited to the new cells and the nets that they touch, so a released path changes only through a new load on its net. That load is kept off every released net whose setup slack is below 320 ps, a third of the period, and off every released net that gains three or more new loads: their new loads hang behind a buffer of their own (``BUFx4_ASAP7_75t_R``), placed with the new cells. The second rule and the larger buffer came after the first recorded sign-off of ``cqe_eco1`` found 23 pins over the slew limit behind ten new loads on a released buffer with more than 320 ps of slack (run 016). The first edit without these buffers loaded the decoder's state register and the take logic with the new cone's pins and wires, and a released path from the state register to the lane open flags fell from 182 ps to 21 ps at 0.952 ns. Hold at FF in both modes must stay at or above zero on both levels, and ``cqe_fast`` starts from +6.5 ps.

Frozen layout
-------------

The ECO levels' sign-off holds the layout to its released start, the routed database that make rebuilds for the level, with the check named frozen. It keeps the ports, the pin shapes, the pin order, the die and core outline, the placement of every cell (none moved or removed) and the clock tree (its cells, places and sinks). It also keeps the wires, vias and shapes on the supply layers M8 and M9 and on their via layers V7 and V8, which carry only the supply grid, since signals stop at M7. Every lower layer changes, because the new cells take pin access on M1 and their nets and the clock leaves that gain sinks are routed on M2 to M7. Only what the ECO must change is excepted, each with its reason:

- the cells whose function changes, which the edit replaces or removes,
- the new flops, which are new sinks of the clock tree's leaves,
- the fill and decap cells that are removed to free sites for the new cells.

Goals
-----

The ECO levels' sign-off configurations add goals on the frozen check's figures, derived from the change. ``cells_moved`` is 0, because no released cell may move. ``cells_added`` counts the new logic cells and buffers: the edit's cells (about 300, of which 41 flops, since the new emit condition changes the capture of every status register bit and the word 3 select adds 24 gates), one isolating buffer for each released net with new loads and short slack (at most about 70 of the nets that gain loads), and the repair's few buffers, so at most 450. ``cells_removed`` counts the released gates that the edit replaces, about 100, so at most 150. The frozen check takes fill and decap cells as no change, so the fill that new cells displace (300 to 450 cells) and the fill that plugs the gaps beside them are counted by the ECO stage only. ``nets_rerouted`` counts the nets of the new cells, the nets whose pins change, the clock leaves and scan enables that gain sinks (about 600 together) and the neighbours that the router moves, so at most 1,000. The limits of each released level hold unchanged.

Area recovery level cqe_compact
===============================

Release 1.3 is the level ``cqe_compact``: release 1.2's function, ECO 1 included, in an outline 5.2% smaller than that of ``cqe``, at the same clocks, budgets and targets. It is a full implementation from synthesis to GDS of the released RTL with the patch set in ``eco/eco1/`` applied to a copy, judged by the patched testbench, and it takes nothing from the released layouts but their scripts and the pin order. The RTL and the patch set are those of release 1.2, and no script changes the released levels' builds: the level's settings are in its own design file and its flow settings ``flow/compact.mk``, which include those of ``cqe`` and set only what differs, and every new behaviour of a shared script is selected by a setting that the released levels do not set. The level is built with ``CQE_AREA=compact`` and laid out as the flow variant ``compact``.

The released levels keep the requirements' 66% utilization. This level is denser on purpose. It gives up free area, and with it routing room and room for later ECOs, for die area, and every other target and budget of ``cqe`` holds. Its sign-off limits are those of ``cqe`` with a die of at most 39,100 um2.

Outline
-------

The tiers, macro rows, channels, halos and taps are placed by the released scripts, by query of the outline, so only the outline is new.

.. list-table:: Derived sizes of cqe_compact
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Derivation
     - Value
   * - core width
     - 500 x 0.432 um
     - 216.00 um
   * - core height
     - 80 x 2.16 um
     - 172.80 um
   * - die
     - core and 2.16 um on every side, 220.32 / 177.12 = 1.2439 (0.5% from 1.25)
     - 220.32 um x 177.12 um = 39,023 um2
   * - core area
     - 216.00 x 172.80
     - 37,325 um2
   * - witness row with its halo, free of cells
     - 216.00 x (42 + 1.08)
     - 9,305 um2
   * - witness row ends
     - (216.00 - 197.76) / 2, under the 14 um that a tapped row piece needs
     - 9.12 um
   * - streamer row ends, beside the halos
     - (216.00 - 165.76) / 2 - 2.16
     - 22.96 um, 1,929 um2 on both sides
   * - band rows between the macro rows
     - 172.80 - 2 x 42 - 3 x 1.08
     - 85.56 um
   * - table SRAM with its halo
     - (16.72 + 2.16) x (21.6 + 1.08)
     - 428 um2

Bands
-----

Release 1.1's floorplan script splits the band rows by the two sides' cell areas and counts only the bands' own rows. In the smaller core that split would put the south band at 79% and the lane band alone at 78%, with the streamer row's ends (1,929 um2) left out of the count. With the setting ``CQE_BAND_SPLIT = rows`` the script counts every row that each side can use, the south band less the table with its halo and the lane band with the streamer row's ends, and splits so that both sides stand at the same density. The split then goes to the 2.16 um grid, as in release 1.1, and the script logs both sides' densities after that step.

.. list-table:: Bands of cqe_compact
   :header-rows: 1
   :widths: 22 22 16 20 20

   * - Region
     - y (um)
     - Rows (um)
     - Room for cells (um2)
     - Cells at the floorplan (um2)
   * - south band
     - 2.16 to 59.40
     - 57.24
     - 11,936
     - 8,358
   * - streamer row
     - 60.48 to 102.48
     - 42.00
     - 1,929 at its ends
     - with the lane band
   * - lane band
     - 103.56 to 131.88
     - 28.32
     - 6,117
     - 5,883 with the row's ends
   * - witness row
     - 132.96 to 174.96
     - 42.00
     - none
     - none

The cell areas at the floorplan are those that the script finds behind each side's registers after the scan swap, before taps and repair. The exact split is 56.27 um of south rows with both sides at 71.3%, and the grid step to 57.24 um puts the south band at 70.0% and the lane side (8,046 um2) at 73.1%. The lane band loses 8.64 um of height against ``cqe`` (28.32 um against 36.96 um), and with it about a quarter of its horizontal tracks, while the south band gains 4.32 um. The placer does not keep each unit on its side, so the densities that count are the placed ones. The floorplan check of the level measures the placed density of each region (south band, lane band, each end of the streamer row) from the placed layout and fails above 76% (``CQE_REGION_DENSITY_MAX``), the plan's limit of about 75% with the width of one rounding step. Should a region fail, the south band's content moves, not the outline.

Utilization and cell area
-------------------------

The floorplan check counts the cells at placement, taps included, and the macros over the core. The first trial placement of this level placed 14,745 um2 of cells, against 14,783 um2 for ``cqe``, so the level stands at (14,745 + 11,597) / 37,325 = 70.6%, and at 69.4% with 3% of the cell area recovered. The level's utilization band for the floorplan check is 70% +/- 2, the released levels' tolerance about the level's own target. The region limit above bounds the density where cells stand.

Half of the synthesized cell area is flip-flops, which the register policy keeps as written and the scan swap enlarges by 0.073 um2 each. The rest is combinational logic, mapped for area first and sized for the clock. Cell area is recovered in synthesis and layout only, never in the RTL. Each lever below was built on the same netlist and outline and measured at placement and in the final layout (run 018).

.. list-table:: Recovery levers
   :header-rows: 1
   :widths: 32 38 30

   * - Lever
     - Effect
     - Taken
   * - synthesis at higher effort, with the area goal, or with the estimate's figures for crowded pins and table banks
     - the same netlist, byte for byte
     - no
   * - synthesis with 3% in place of 5% of path derate
     - 14 um2 less, paths built 20 ps closer to the clock
     - no
   * - synthesis that may join equal registers
     - 64 um2 less (0.5%), with registers that the sign-off's register check can no longer match to the RTL
     - no
   * - global placement without its timing-driven buffering
     - 221 um2 less at placement (1.5%), 46 um2 more in the final layout, setup +4.5 ps at SS
     - yes (``GPL_TIMING_DRIVEN = 0``)
   * - the layout tool's own setting that spends slack on area
     - 11 um2 less at placement, 77 um2 more in the final layout, setup -8.2 ps
     - no
   * - power recovery after global route
     - no cell changed
     - no
   * - hold margin of 5 ps in place of 10 ps
     - 20 hold buffers fewer (2 um2), hold at FF 3.9 ps lower
     - no

Synthesis builds the smallest cell of every function that it maps (the kit's XOR2x2 and OA22x2 are the smallest of their kind), and the clock leaves it nothing to give back, so the synthesized area does not move. The placement figure falls by the buffers that timing-driven global placement adds for its own estimate and that the placed layout keeps. The repair after the tree adds back a little more than that saves, because it buffers the paths that the routed timing needs. Hold buffers (about 2,200 cells, 1.2% of the cell area) and most repair buffers are added after placement, and a denser placement does not remove the shift paths' hold buffers. The recovery at placement is therefore 1.5%, not the 3% that was planned, and the level stands at 70.0% at placement (run 018).

The repair before detailed placement holds every net but the clocks to 64 loads (``flow/resize_pre.tcl``). In the denser rows the slew repair hung 68 scan enable pins on one buffer, against the floorplan check's limit of 64, and that net was the only one other than clocks above 64 loads.

Routing at the channel mouths
-----------------------------

Over a bank M1 to M4 are blocked and M6 is the only horizontal layer, and release 1.1 overflows it by one track at bank 7's pin edge. The denser bands must not push more wires over the banks. The return data leaves each witness channel southward, and the bank-side request registers stay at the mouths. The global-route map at the eight mouths is compared with that of ``cqe`` before detailed routing, and both maps' figures are in the record.

Pins
----

The 426 ports keep release 1.1's order from west to east and its layer (M5), spread by the released pin script over the narrower south edge, each link in its own half and every pin on a track clear of the M5 supply straps. The floorplan check holds the order and layers to ``views/cqe/pin_order.csv`` and the places to the level's own abstract in ``views/cqe_compact``.

.. list-table:: Pin spread of cqe_compact, against cqe
   :header-rows: 1
   :widths: 26 10 32 32

   * - Group
     - Pins
     - x in ``cqe_compact`` (um), pitch
     - x in ``cqe`` (um), pitch
   * - test, west end
     - 17
     - 2.2 to 17.1, 0.94
     - 2.2 to 17.1, 0.94
   * - inbound link
     - 258
     - 19.2 to 107.1, 0.34
     - 19.2 to 110.4, 0.36
   * - clocks and resets
     - 4
     - 107.7 to 112.6
     - 111.0 to 115.8
   * - outbound link
     - 130
     - 113.1 to 201.2, 0.68
     - 116.4 to 207.6, 0.71
   * - test, east end
     - 17
     - 203.1 to 218.2, 0.94
     - 209.6 to 224.7, 0.94

Power, clocks and chains
------------------------

The supply grid, the macro power figures and the clock tree are those of ``cqe``: LVT tree buffers, each SRAM's clock brought to the registers' mean arrival, and the ``fab_clk`` tree on the fabric port alone. The static drop limit of 3% is shared with the chip top. At the same power in a smaller core the drop rises from 0.91% to about 0.96% by the plan's scaling, to 0.97% in the recorded run of release 1.3 (run 019), and to 0.98% with the mended RTL (run 021), and the integration notes give the chip top what the level's own figure leaves. The 16 chains are rebuilt by the released scripts, balanced within 10% (1,390 or 1,391 flops each in run 021), with ECO 1's 41 registers among the ``core_clk`` flops, and chain 3 keeps its lockup latch from ``fab_clk`` to ``core_clk``. The clock trees come out longer than in ``cqe``, since the fabric port and the lanes are spread over a lower band: the mean ``fab_clk`` insertion delay is 214.1 ps at SS against 201.2 ps in the layouts of the mended RTL (run 021), and the link budgets count from it.

Against cqe_eco1
----------------

The table compares the level with release 1.2's ``cqe_eco1``, which has the same function, clocks and budgets. Layout figures are the flow's and the project's measuring scripts at commit 73a6a16 (run 018), and sign-off figures are those of the recorded run of release 1.3 (run 019).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``cqe_eco1``
     - ``cqe_compact``
   * - die (um)
     - 226.80 x 181.44 = 41,150.6 um2
     - 220.32 x 177.12 = 39,023.1 um2
   * - core (um)
     - 222.48 x 177.12 = 39,405.7 um2
     - 216.00 x 172.80 = 37,324.8 um2
   * - synthesized cell area (run 018)
     - 12,704 um2 (``cqe``'s netlist, which the ECO edits in the layout)
     - 12,669 um2 (the patched RTL's netlist)
   * - cells at placement, of which scan swap, repair and port buffers, taps and row ends (run 018)
     - 14,783, 1,569, 420, 82 um2 (``cqe``'s placement)
     - 14,524, 1,572, 210, 73 um2
   * - final cells, of which clock tree, hold buffers, repair and port buffers (run 018)
     - 15,200, 235, 175, 416 um2
     - 15,149, 230, 160, 459 um2
   * - utilization at placement (floorplan check)
     - 67.0%
     - 70.0%
   * - placed density: south band, lane band, streamer row ends (run 018)
     - 68.1%, 67.5%, 66.7% and 68.4% (``cqe``)
     - 75.0%, 70.2%, 56.4% and 74.9%
   * - final density, same regions (run 018)
     - 70.3%, 69.2%, 68.1% and 69.0%
     - 78.2%, 73.5%, 59.0% and 76.4%
   * - setup at SS, hold at FF (run 019)
     - +35.3 ps, +9.2 ps
     - +58.7 ps, +7.9 ps
   * - static IR drop, worst rail (run 019)
     - 0.91% (6.4 mV)
     - 0.97% (6.8 mV)
   * - power at TT on the workload (run 019)
     - 175.7 mW
     - 175.9 mW

Verification
============

The reference model ``model/cqe_model.py`` turns inbound beats into outbound beats in M31 and QM31 arithmetic, as this specification and the Flathead-CQE interface describe. It parses packets, keeps configuration, table and witness state, runs passes with the stall rule in order only (it has no timing), writes every status beat, and resynchronizes after ``reset()``. It also evaluates Q_k directly from rows of nonzeros, the witness, the multisets, the constants, gamma and Zinv_k. ``model/test_model.py`` checks the field arithmetic, a pass worked by hand and every status code. ``model/gen_cases.py`` writes the known-answer cases described in the Flathead-CQE interface and checks each against both forms of the sum. Its ``--check`` option fails when a committed case differs from what it writes.
