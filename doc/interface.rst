======================
Flathead-CQE interface
======================

Flathead-CQE talks to its fabric stop over two credit-based links on the fabric clock. The inbound link carries 256-bit beats that hold configuration, tables, the witness slice and the nonzeros of the constraint matrices. The outbound link carries 128-bit beats, one result for each evaluated point and a status beat for each malformed or unexpected input. This document specifies what is seen at the ports. The arithmetic and the internal design are in the Flathead-CQE specification.

L stands for the sizing parameter ``LANES`` (2 to 4, planned 4).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 14 40

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
   * - ``core_clk``
     - in
     - 1
     -
     - 0.952 ns period (1.05 GHz) in ``func``, 10 ns in ``shift``
   * - ``fab_clk``
     - in
     - 1
     -
     - 0.909 ns period (1.1 GHz) in ``func``, 10 ns in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - active low, synchronized to ``core_clk`` inside
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - active low, synchronized to ``fab_clk`` inside
   * - ``in_valid``
     - in
     - 1
     - ``fab_clk``
     - 479 ps from the port to its first register (400 ps input delay)
   * - ``in_data``
     - in
     - 256
     - ``fab_clk``
     - 479 ps from the port to its first register (400 ps input delay)
   * - ``in_credit``
     - out
     - 1
     - ``fab_clk``
     - 429 ps from its register to the port (450 ps output delay)
   * - ``out_valid``
     - out
     - 1
     - ``fab_clk``
     - 429 ps from its register to the port (450 ps output delay)
   * - ``out_data``
     - out
     - 128
     - ``fab_clk``
     - 429 ps from its register to the port (450 ps output delay)
   * - ``out_credit``
     - in
     - 1
     - ``fab_clk``
     - 479 ps from the port to its first register (400 ps input delay)
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - 3 ns of 10 ns in ``shift``
   * - ``scan_mode``
     - in
     - 1
     - static in ``func``
     - 3 ns of 10 ns in ``shift``
   * - ``scan_in``
     - in
     - 16
     - shift clocks
     - 3 ns of 10 ns in ``shift``
   * - ``scan_out``
     - out
     - 16
     - shift clocks
     - 3 ns of 10 ns in ``shift``

Every link input is registered at the pin on ``fab_clk``, and every link output is driven straight from a register. In functional operation ``scan_en`` and ``scan_mode`` are held at 0. ``scan_en`` is the test enable of every clock gate, and ``scan_mode`` = 1 lets the reset ports drive the internal resets directly, bypassing their synchronizers, so that resets can be controlled in test. The chains are stitched in the layout, so ``scan_out`` reads 0 in RTL simulation.

Links
=====

Transfers
---------

A beat is transferred in every ``fab_clk`` cycle in which the valid signal is 1 at the rising edge, and the data are sampled on that edge. The links have no ready signal. A sender transfers a beat only while it holds a credit, and the receiver then accepts it. The valid signal may be 0 between any two beats, also inside a packet.

Credits
-------

.. list-table::
   :header-rows: 1
   :widths: 18 20 12 25 25

   * - Counter
     - Kept by
     - Reset value
     - Decremented by
     - Incremented by
   * - inbound credits
     - the fabric stop
     - 16
     - each beat sent with ``in_valid``
     - each ``in_credit`` pulse
   * - outbound credits
     - the block
     - 4
     - each beat sent with ``out_valid``
     - each ``out_credit`` pulse

A credit pulse is one ``fab_clk`` cycle with the credit wire at 1, and each such cycle returns exactly one credit. Pulses may come in consecutive cycles. Both counters start at the depth of the receiver's buffer when ``fab_rst_n`` is released (16 beats of inbound FIFO in the block, 4 beats of receive buffer in the fabric stop), and the credit wires only ever return credits. No initial grant is sent on them.

The block returns one inbound credit for every beat that its decoder consumes, whether the beat is used or discarded. A beat that waits at the decoder keeps its credit. A credit returned in the cycle in which a beat is sent is counted, so the block's outbound count never exceeds 4.

When outbound credits are withheld, results and status beats collect in the block's 4-entry outbound FIFO. Once it is full, a status beat or result that cannot be written stops the decoder or the combine unit, and the inbound link then stops as well. The fabric stop must keep returning outbound credits for the inbound link to make progress.

Inbound packets
===============

A packet is a header beat followed by ``length`` payload beats. Only a header has ``in_data[255]`` = 1, so bit 255 of every payload beat is 0. Payload beats follow their header in the beat stream, and the link may be idle between them. Bits of a header that its type does not use must be 0 and are ignored.

.. list-table:: Header
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 255
     - header flag
     - 1 in every header, 0 in every payload beat
   * - 254
     - S
     - start of sequence, read only while the decoder resynchronizes after a reset
   * - 253:250
     - type
     - 1 CONFIG, 2 TABLE, 3 WITNESS, 4 NONZERO, 5 POINT (any other value is malformed)
   * - 249:240
     - length
     - number of payload beats that follow (0 to 1023)
   * - 239:0
     - type fields
     - as given for each type below

.. list-table:: Types
   :header-rows: 1
   :widths: 15 20 65

   * - Type
     - Allowed length
     - Payload
   * - CONFIG
     - 0
     - none
   * - TABLE
     - start + 4 length <= 128
     - four 64-bit table words a beat
   * - WITNESS
     - start + length <= 512
     - eight witness elements a beat
   * - NONZERO
     - 0 to 1023
     - one nonzero slot for each lane a beat
   * - POINT
     - 0
     - none

CONFIG
------

A CONFIG packet sets the shape and constants used by every later pass.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Range
   * - 12:0
     - m, rows of a pass
     - 1 to 4096
   * - 15:13
     - q, multisets
     - 1 to 4
   * - 16+8i+7 : 16+8i
     - multiset i (i < 4)
     - see below, read for i < q only
   * - 48+31i+30 : 48+31i
     - constant c_i (i < 4)
     - any 31-bit value taken mod p, read for i < q only

.. list-table:: Multiset field
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:6
     - degree
     - 1 to 3 for i < q
   * - 1:0, 3:2, 5:4
     - idx0, idx1, idx2
     - matrix numbers 0 to 3. The product of multiset i takes the first ``degree`` of them, and a matrix may repeat.

TABLE
-----

The header's bits 6:0 give the start word. Payload beat j writes words start + 4j to start + 4j + 3, with word w of the beat in bits 64w+63 to 64w. The last word of a beat therefore always has bit 63 at 0.

.. list-table:: Table words
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Content
   * - 2j and 2j+1, j < 32
     - gamma^j
   * - 64 and 65
     - gamma^32
   * - 66 + k/2 (rounded down), k < 124
     - Zinv_k, in bits 30:0 for even k and in bits 62:32 for odd k

A QM31 element (a0, a1, a2, a3) takes two words. The first word holds a0 in bits 30:0 and a1 in bits 62:32, and the second holds a2 and a3 in the same places. Bits 31 and 63 of every table word are ignored. The block uses the words as written and computes no power of gamma itself.

WITNESS
-------

The header's bits 8:0 give the start group g. Payload beat j writes group g + j, which is columns 8(g+j) to 8(g+j)+7. Element i of the beat, column 8(g+j)+i, is in bits 32i+30 to 32i, and bit 32i+31 is ignored. A witness element is an M31 value, and 2^31 - 1 is read as 0.

NONZERO
-------

Each payload beat holds one 64-bit slot for each lane. Slot l, in bits 64l+63 to 64l, goes to lane l.

.. list-table:: Nonzero slot
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - column
     - witness column c
   * - 42:12
     - coefficient
     - M31 value of M_j[r, c], with 2^31 - 1 read as 0
   * - 44:43
     - matrix
     - matrix number j
   * - 45
     - row end
     - 1 on the last nonzero of a row
   * - 46
     - slot valid
     - 0 for an empty slot, whose other bits are ignored
   * - 63:47
     - unused
     - must be 0, ignored

Slots of lanes numbered L or higher must be empty and are ignored.

POINT
-----

The header's bits 6:0 give the point number k (0 to 123). A POINT packet starts the pass for point k.

Passes
======

A pass evaluates Q_k in the field arithmetic of the Flathead-CQE specification, in groups of 32 rows whose weights come from the table:

::

    y_j[r]  = sum over c of M_j[r, c] * z[c]
    e[r]    = sum over i < q of c_i * prod over j in S_i of y_j[r]
    S_g     = sum over rows r = 32g to 32g + 31 of gamma^(r mod 32) * e[r]
    H_0     = 1
    H_(g+1) = H_g * gamma^32
    Q_k     = Zinv_k * sum over g of H_g * S_g

Here gamma^j, gamma^32 and Zinv_k are the table words as written. When the table holds consistent powers, Q_k = Zinv_k * sum over r < m of gamma^r * e[r].

A pass runs from its POINT header until its result beat has been written into the outbound FIFO. Its nonzeros follow the POINT in one or more NONZERO packets. Row r goes to lane r mod L, and each lane receives its rows in row order. Inside a row the nonzeros may come in any matrix order, and a column may repeat. A row without any nonzero is sent as one nonzero with coefficient 0 and the row end bit set. Lane l therefore receives its quota of ceil((m - l) / L) rows, and the pass has all its nonzeros when every lane has received its quota of row ends.

Configuration, table words and witness elements stay in the block from pass to pass until they are written again or a reset clears them. Before a POINT, the following must have been written since the last reset, or the result is undefined:

- the configuration,
- the table words of gamma^0 to gamma^(min(m, 32) - 1), of gamma^32 when m > 32, and the word of Zinv_k,
- every witness column that a nonzero of the pass names, including nonzeros with coefficient 0.

Sender rules
============

The sender must keep these rules, which the block does not check. Breaking rule 1 or 3 has the outcome given under Malformed and unexpected input. Breaking rule 2, 4 or 5 can stop the block until a reset or overflow its inbound FIFO, and breaking rule 6 makes the result undefined.

1. The first packet after every reset, power-up included, has the S flag set.
2. Row window: a beat may carry a nonzero of row r only if every nonzero of every row below r - 16 was carried by an earlier beat. A lane that is held back by this rule gets an empty slot. The Flathead-CQE specification derives the window of 16 rows.
3. A pass receives exactly m rows, dealt as described under Passes, and the last nonzero of every row has the row end bit set.
4. No CONFIG, TABLE, WITNESS or POINT header is sent while a pass still lacks some of its rows. Such a header waits for the pass to end, which only further nonzeros could bring, so the inbound link stops until a reset.
5. No beat is sent without a credit. No beat is sent while ``fab_rst_n`` is low or during the 64 ``fab_clk`` cycles after it rises.
6. The values that a pass reads have been written since the last reset, as listed under Passes.

Outbound beats
==============

An outbound beat holds four 32-bit words, word i in ``out_data[32i+31:32i]``. Bit 31 of word 0 tells a result (0) from a status beat (1).

.. list-table:: Result beat
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Content
   * - i = 0 to 3
     - component a_i of Q_k in bits 30:0, canonical (below p), bit 31 = 0

.. list-table:: Status beat
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Content
   * - 0
     - bit 31 = 1, code in bits 3:0, bits 30:4 = 0
   * - 1
     - bit 31 = 1, count in bits 30:0, held at 2^31 - 1 if larger
   * - 2
     - bit 31 = 1, bits 254:224 of the header concerned in bits 30:0, or 0 where the code names no header
   * - 3
     - bit 31 = 1, bits 30:0 = 0 in the levels of release 1.1. In the ECO levels ``cqe_eco1`` and ``cqe_fast_eco1``: bit 31 = 1, bits 30:24 = 0, N in bits 23:8, P in bit 7 and k in bits 6:0, as given below

In the ECO levels, word 3 tells which pass a status beat concerns. N is the number of POINT headers taken since the decoder last resynchronized after a reset, modulo 2^16. P is 1 when at least one POINT header has been taken since then, and k is the point number of the last POINT header taken, or 0 while P is 0. N wraps after 65,535 to 0 with P = 1, so N = 0 with P = 1 means a count of a multiple of 2^16. The three fields are those that stood when the decoder took the beat that caused the status, so a status beat that waits for the arbiter or for credits keeps them while later POINT headers are taken. A status sent when a header arrives carries the fields of before that header, also when it is a POINT. A POINT header that is not taken (BAD_HEADER) does not move them. The result beats are the same in all levels.

In the ECO levels DISCARD_RESET marks each resynchronization, and every status beat leaves after the DISCARD_RESET of its own resynchronization. Resets that come before the DISCARD_RESET of an earlier one has been written into the outbound FIFO merge into one resynchronization with one DISCARD_RESET. This happens when a second reset comes before the first header with S, or when the DISCARD_RESET waits in the decoder's status register for outbound credits and a reset clears it (a status that the decoder had not yet sent is lost). DISCARD_RESET does not separate results, so a result written into the outbound FIFO before such a reset can stand between two resynchronizations without a marker of its own.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 6 16 40 20 18

   * - Code
     - Name
     - Sent
     - Count (word 1)
     - Header (word 2)
   * - 1
     - DISCARD_RESET
     - when the first header with S arrives after a reset, if at least one beat was discarded before it. In the ECO levels at every such header, with a count of 0 when no beat was discarded
     - beats discarded since the reset, or since the last of merged resets
     - 0
   * - 2
     - STRAY
     - when a header arrives after one or more payload beats that had no packet
     - those beats
     - 0
   * - 3
     - BAD_HEADER
     - when a malformed header is discarded
     - its length field
     - the malformed header
   * - 4
     - TRUNCATED
     - when a header arrives inside the payload of a TABLE, WITNESS or NONZERO packet
     - payload beats that did not arrive
     - the cut packet's header
   * - 5
     - NO_PASS
     - when a NONZERO header arrives outside a pass, or when a payload beat of a NONZERO packet arrives after the beat that completed the pass's rows (a header in that place gives TRUNCATED)
     - outside a pass the header's length field, otherwise the payload beats still to come
     - the NONZERO header

Results leave in pass order, and status beats leave in the order of the inbound beats that caused them. A status beat sent when a header arrives (DISCARD_RESET, STRAY or TRUNCATED) comes before any status beat of that header itself. A status beat and the result of the running pass may leave in either order, and when both are ready in one cycle the result goes first. This holds also for a status beat caused before the POINT of that pass that still waits for outbound credit.

Malformed and unexpected input
==============================

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Input
     - Action
     - Status
   * - any beat after a reset, up to the first header with S
     - The beat is discarded. The header with S ends the resynchronization and is taken as usual.
     - DISCARD_RESET
   * - a payload beat where a header is expected
     - The beat is discarded, with every following payload beat up to the next header.
     - STRAY
   * - a type outside 1 to 5, a length not allowed for the type, m outside 1 to 4096, q outside 1 to 4, a degree of 0 for some i < q, or k above 123
     - The header and its payload are discarded.
     - BAD_HEADER
   * - a header inside the payload of a TABLE, WITNESS or NONZERO packet
     - The beats already taken stay written, and the new header is taken as usual.
     - TRUNCATED
   * - a header inside a payload that is being discarded
     - The discard ends, and the new header is taken as usual.
     - none
   * - a NONZERO packet outside a pass, including after the pass has received its m rows
     - The header and its payload are discarded.
     - NO_PASS
   * - a valid slot for a lane that already has its quota of rows
     - The slot is dropped, and the other slots of the beat are taken.
     - none
   * - payload beats of a NONZERO packet after the beat that completes the pass's rows
     - The beats are discarded.
     - NO_PASS

Malformed headers of types 1, 2, 3 and 5 that arrive during a pass wait like well-formed ones and are checked when the pass has ended. A header with a type outside 1 to 5 is discarded at once, also during a pass.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a CONFIG, TABLE, WITNESS or POINT header during a pass that has all its rows
     - The header waits, unconsumed, until the result of the pass is in the outbound FIFO, and is then taken. A configuration or table write never changes a running pass.
   * - a WITNESS write while the lanes read the witness banks
     - The write waits as above, so the lanes always read the witness of their own pass.
   * - a POINT header during a pass
     - The header waits as above, so passes never overlap.
   * - any of these headers while the pass still lacks rows
     - The header waits, and the inbound link stops until a reset (sender rule 4).
   * - a NONZERO header during a pass that has all its rows
     - The packet is discarded with NO_PASS.
   * - two writes of one table word or one witness column
     - The writes are applied in stream order, so the later value stays.
   * - a status beat and a result ready in one cycle
     - The result is written first. In general the order between a status beat and the result of the running pass is free.
   * - a nonzero beyond the m-th row end
     - The nonzero is dropped if it is in the beat that completes the rows, and is otherwise discarded with the rest of its packet (NO_PASS).
   * - a credit returned in the cycle in which a beat is sent, on either link
     - Both are counted.
   * - a beat that arrives while ``core_rst_n`` is low
     - The beat is stored in the inbound FIFO on its credit and parsed after the reset, in resynchronization.
   * - a result or status beat in the outbound FIFO when ``core_rst_n`` falls
     - The beat is kept and sent when credits allow. In the ECO levels it comes before the DISCARD_RESET of that reset, and a status beat among them carries N, P and k of before the reset.
   * - a status beat that waits behind a result while the next POINT header is taken (ECO levels)
     - Word 3 keeps N, P and k of the beat that caused the status, so N is one less than that of a status of the new pass.
   * - a status caused by the beat that follows a POINT header, in the next cycle (ECO levels)
     - Word 3 carries the new pass: N counts that POINT, P = 1 and k is its point number.
   * - a malformed POINT header, such as k = 9 with a length of 1 (ECO levels)
     - The header is not taken, so BAD_HEADER carries N, P and k of the last POINT taken. Word 2 carries the malformed header's bits 254:224 (type and length), so its k appears in no word. The host places the refusal by N and by its own stream order.
   * - a pass retried after ``core_rst_n`` alone with an older status beat still in the outbound FIFO (ECO levels)
     - The older beat leaves first with its N of before the reset, then DISCARD_RESET, then the retried pass's status beats with N counted from 0 again.

Resets
======

Each reset port is active low and asynchronous, and is synchronized inside. Either reset ends the running pass without a result. Afterwards the configuration, the table and the witness are undefined and must be written again before the next POINT, and the decoder resynchronizes, discarding every beat until a header with S. A status that the decoder had not yet sent, such as the count of a run of stray beats, is lost, and so is a result that had not reached the outbound FIFO.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Part
     - ``core_rst_n`` alone
     - ``fab_rst_n`` alone
     - both
   * - link registers and credit counters
     - kept, and the outbound count goes on counting
     - reset, outbound credits to 4
     - reset, outbound credits to 4
   * - inbound FIFO
     - kept, and every beat that the decoder has not consumed is parsed after the reset
     - emptied
     - emptied
   * - outbound FIFO
     - kept, and its beats are sent when credits allow
     - emptied
     - emptied
   * - decoder, configuration, streamers, lanes, gather, combine
     - reset, and the pass is aborted
     - reset, and the pass is aborted
     - reset, and the pass is aborted
   * - table and witness contents
     - undefined
     - undefined
     - undefined
   * - ``in_credit`` during the reset
     - 0 from 4 ``core_clk`` cycles plus 10 ``fab_clk`` cycles after the fall, since nothing is consumed
     - 0 from 4 ``fab_clk`` cycles after the fall
     - 0 from 4 ``fab_clk`` cycles after the fall of ``fab_rst_n``
   * - ``out_valid`` during the reset
     - beats already in the outbound FIFO are sent when credits allow
     - 0 from 4 ``fab_clk`` cycles after the fall
     - 0 from 4 ``fab_clk`` cycles after the fall of ``fab_rst_n``
   * - beats accepted during the reset
     - yes, on credits that the sender holds
     - none, since ``in_valid`` and ``out_credit`` are ignored
     - none

Both clocks must run during either reset. The minimum reset lengths and waits are these:

- ``core_rst_n`` low for at least 16 ``core_clk`` cycles.
- ``fab_rst_n`` low for at least 16 ``fab_clk`` cycles and at least 16 ``core_clk`` cycles. Together with ``core_rst_n`` the same lengths hold.
- After ``fab_rst_n`` rises, the fabric stop sends no inbound beat for 64 ``fab_clk`` cycles. The block asserts ``out_valid`` no earlier than 8 ``fab_clk`` cycles after the release.
- After ``core_rst_n`` alone rises there is no wait. A beat sent in the first cycle after the release is taken into the inbound FIFO and parsed in resynchronization.

Known-answer cases
==================

The reference model writes known-answer cases in pairs. ``NAME_in.hex`` holds one inbound beat a line as 64 hex digits (``in_data[255:0]``), and ``NAME_out.hex`` holds one expected outbound beat a line as 32 hex digits (``out_data[127:0]``). The first line of each file is a comment that names the command that wrote it and the value of L, and both files can be read with ``$readmemh``. A case starts right after a reset of both domains and keeps every sender rule. Results must match the expected file in order, and so must status beats. Because the order between a status beat and a result is free, the two kinds are compared as two separate sequences.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Case
     - Content
   * - sequence
     - Three passes, with new configuration, table and witness writes between them. The first has m = 1 and one matrix. The second has m = 33 with R1CS rows (t = 3, q = 2, constants 1 and p - 1), a carrier row, a repeated nonzero, and the table of the first pass. The third has m = 300, t = 4, q = 4, degrees up to 3 with repeated matrices, a constant of 2^31 - 1, a table of arbitrary words, columns up to 4095 and k = 123.
   * - full_slice
     - The whole 4096-element witness in one packet, m = 4096 and k = 122.
   * - window
     - m = 120 with rows of 20 nonzeros on even lanes and of 1 on odd lanes, so that the row window holds the short-row lanes back.
   * - malformed
     - Every status code but DISCARD_RESET. It has stray beats, every kind of malformed header, cut TABLE and WITNESS writes, and NONZERO packets outside a pass. One pass has its packets cut and interleaved with stray beats and an unknown header, and payload beats after its last row. Ignored bits are set in headers, table words, witness elements and slots, and a last pass reads the words that the cut writes left.

The ECO levels' cases are written by the patched model and kept with the patch. They hold the same inbound beats. Their expected status beats carry N, P and k in word 3, and each case's status sequence begins with a DISCARD_RESET beat with a count of 0, since each case starts after a reset.

Each case has fewer than 2,000 inbound beats. The cases depend on L. They are written for the value in the RTL package and must be written again when it changes.
