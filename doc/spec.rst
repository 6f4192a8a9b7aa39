Cangas-CM engine specification
==============================

Cangas-CM is one engine of an archive compression card. It codes independent blocks of up to 64 KB, bit by bit, with a context-mixing predictor and a 32-bit binary arithmetic coder. Three hashed context models (orders 2, 3 and 4) and a match model feed a gated linear mixer, whose output is refined by an adaptive probability map (APM). Blocks arrive on a 64-bit AXI4-Stream and leave on a 32-bit AXI4-Stream, each followed by a status packet. Every block starts from a cleared model, so blocks decode independently. A 288-bit return ring of the neighbouring engines passes through the block on its own clock.

The block is closed flat as one level, ``cangas_cm``, in ASAP7 at 800 MHz at the slow corner (SS, 0.63 V, 100 C) under a ten-year aging grade. This document is the reference for the RTL, the Python model in ``model/`` and the testbench. Port timing and ordering rules are in the interface notes (Cangas-CM interface, all sections).

Packets
-------

Input packets
~~~~~~~~~~~~~

Every input packet starts with a header beat. Byte 0 of the header (``tdata[7:0]``) gives the packet type. The other header bits are reserved and ignored.

================ ============ ==============================================
Type             Header byte  Contents after the header
================ ============ ==============================================
configuration    0xC1         up to three configuration beats
data             0xD1         the bytes of one block, byte 0 in ``tdata[7:0]``
other            any other    dropped up to and including ``tlast``
================ ============ ==============================================

``tkeep`` is read only on the last beat of a data packet. Its set bits must be contiguous from bit 0, and they give the number of valid bytes in that beat. A header beat with ``tlast`` set ends its packet. A data packet with no data beat is a block of zero bytes.

Configuration beats are read in order. A field whose beat does not arrive keeps its value, and beats after the third are dropped.

====== ========= ============== =========================================== ===============
Beat   Bits      Field          Meaning                                     Value at reset
====== ========= ============== =========================================== ===============
1      31:0      seed2          order-2 hash seed                           0x3C6EF372
1      63:32     seed3          order-3 hash seed                           0xA54FF53A
2      31:0      seed4          order-4 hash seed                           0x510E527F
2      35:32     mixer_rate     mixer learning rate                         6
2      39:36     sm_limit       largest state-map adaptation shift          7
2      43:40     apm_rate       APM adaptation shift                        7
2      59:44     length_m1      block length minus one (1 to 65,536 bytes)  65535
3      38:0      inject_mask    one-shot error mask for the history memory  0
====== ========= ============== =========================================== ===============

A configuration takes effect from the next block. Beat 3 arms the injection: the mask is XORed into the next 39-bit word written to the history memory, in whichever block that happens, and then disarmed. A mask of zero disarms it.

Block boundaries
~~~~~~~~~~~~~~~~

A block ends at the configured length. Bytes of its packet past that length are dropped up to ``tlast``, and the status flag ``overlong`` is set. A ``tlast`` before the configured length ends the block early, with the flag ``short``. The engine accepts the header beat of a packet only when every block accepted before it has sent its status packet and the model memories are cleared. A configuration packet therefore never changes the settings of a block that was sent before it.

Output packets
~~~~~~~~~~~~~~

Each block gives one data packet and then one status packet. The data packet carries the compressed bytes, four to a beat, the first byte in ``tdata[7:0]``. Its last beat has ``tlast`` set and ``tkeep`` marks its valid bytes from bit 0. The unused bytes of that beat are zero. A data packet always holds at least one byte. ``tuser`` is 0 on every beat of a data packet.

The status packet has four beats with ``tuser`` at 1 and ``tkeep`` at 0xF. ``tlast`` is set on the fourth.

====== ========= ===========================================================
Beat   Bits      Field
====== ========= ===========================================================
0      0         ``short``: ``tlast`` came before the configured length
0      1         ``overlong``: bytes past the configured length were dropped
0      15:2      zero
0      31:16     ``block_seq``: status packets sent since the core reset
1      31:0      bytes coded
2      31:0      bytes in the data packet
3      15:0      history words corrected (saturates at 0xFFFF)
3      31:16     history words found uncorrectable (saturates at 0xFFFF)
====== ========= ===========================================================

``block_seq`` is the number, modulo 65,536, of status packets that the engine has sent in full since ``rst_core_n`` was last released. A packet counts once its fourth beat is taken on ``m_axis``. The first block after a core reset therefore reports 0, the next one 1, and 65,535 is followed by 0. A status packet that a core reset withdraws is not counted, because the reset clears the count. The field is new in release 1.1. Release 1.0 sends zero in bits 31:16 of beat 0.

Arithmetic
----------

All quantities are integers. ``>>`` on a signed value is an arithmetic shift (it rounds toward minus infinity). ``clamp(v, lo, hi)`` limits ``v`` to the range. The bit ``y`` is the bit being coded, most significant bit of each byte first.

Model state
~~~~~~~~~~~

============= ==================================================================
State         Meaning
============= ==================================================================
``c0``        partial byte with a leading 1 (1 to 255)
``bitpos``    bits of the current byte already coded (0 to 7)
``c4``        the last four whole bytes, newest in bits 7:0
``pos``       bytes coded so far in the block
``node``      node of the nibble tree (1 to 15)
``W[k]``      the 256-bit table word of model k now held, with its address and slot
``h[k]``      the 32-bit hash of model k for the current byte
``len``       match length (0 to 63), ``ptr`` match pointer (13 bits), ``pb`` predicted byte
``x1, x2``    coder interval, 32 bits each
============= ==================================================================

Tables
~~~~~~

Squash table ``S[0..32]``::

    1, 2, 3, 6, 10, 16, 27, 45, 73, 120, 194, 310, 488, 747, 1101, 1546, 2047,
    2549, 2994, 3348, 3607, 3785, 3901, 3975, 4022, 4050, 4068, 4079, 4085,
    4089, 4092, 4093, 4094

Stretch table ``T[0..64]``, ``T[i] = clamp(round(256 ln(q / (1 - q))), -2047, 2047)`` with ``q = clamp(64 i, 1, 4095) / 4096``::

    -2047, -1061, -879, -771, -693, -632, -581, -537, -498, -463, -432, -403,
    -375, -350, -326, -303, -281, -260, -240, -221, -202, -183, -166, -148,
    -131, -114, -97, -81, -64, -48, -32, -16, 0, 16, 32, 48, 64, 81, 97, 114,
    131, 148, 166, 183, 202, 221, 240, 260, 281, 303, 326, 350, 375, 403, 432,
    463, 498, 537, 581, 632, 693, 771, 879, 1061, 2047

Functions::

    squash(d) = 4095                                   if d > 2047
              = 0                                      if d < -2047
              = (S[i] * (128 - w) + S[i + 1] * w + 64) >> 7
                with i = (d >> 7) + 16, w = d & 127    otherwise

    stretch(p) = T[i] + (((T[i + 1] - T[i]) * f) >> 6)
                 with i = p >> 6, f = p & 63           for p in 0..4095

Bit-history states
~~~~~~~~~~~~~~~~~~

A state is one byte, ``{n1[3:0], n0[3:0]}``, the counts of ones and zeros seen in its context. State 0 is the empty history. The next state after bit ``y`` (cm_state_table) is::

    if y == 1:  n1 = min(n1 + 1, 15);  if n0 > 2: n0 = (n0 >> 1) + 1
    if y == 0:  n0 = min(n0 + 1, 15);  if n1 > 2: n1 = (n1 >> 1) + 1

Context tables
~~~~~~~~~~~~~~

Each of the three tables has 256 words of 256 bits. A word holds two slots, slot 0 in bits 127:0 and slot 1 in bits 255:128. A slot holds a check byte in its bits 7:0 and the states of the 15 nodes of a nibble tree, node ``j`` (1 to 15) in bits ``8 j + 7 : 8 j``.

Hashes, with ``M = 0x9E3779B1`` and all sums and products modulo 2^32::

    order masks:  mask2 = 0x0000FFFF, mask3 = 0x00FFFFFF, mask4 = 0xFFFFFFFF
    byte hash:    h[k] = ((((c4 & mask_k) & 0xFFFFFF00) ^ seed_k) + b) * M
                  where b = c4 & 0xFF is the newest byte
    nibble hash:  g[k] = h[k] ^ (((c0 & 15) + 1) * M)      at bitpos 4

The hash ``a`` in use (``h[k]`` for the first nibble of a byte, ``g[k]`` for the second) gives the word address ``a[31:24]`` and the check byte ``a[23:16]``. Slot selection on the word read at that address:

1. If slot 0's check byte equals the check, slot 0 is used, else if slot 1's does, slot 1 is used.
2. Otherwise the slot with the smaller priority is replaced, slot 0 on a tie. The priority of a slot is ``n0 + n1`` of its node-1 state. The replaced slot gets the check byte and 15 states of 0.

The selected slot stays in flops (``W[k]``) while its nibble is coded. The whole word, with the updated slot, is written back to the same address before the next word is read. The other slot of the word is taken from the memory's read data, which the wrapper holds because the macro sees no clock edge between the read and the write-back.

Probability inputs
~~~~~~~~~~~~~~~~~~

Each state map has 256 entries of 32 bits, ``{p22[21:0], n[9:0]}``, addressed by the state. For the state ``s`` of the current node in model k::

    E[k]   = SM[k][s]
    p[k]   = E[k] >> 20                       (12 bits)
    st[k]  = stretch(p[k])
    cf[k]  = (p[k] - 2048) >> 1

Match inputs, with ``e`` the expected bit (bit ``7 - bitpos`` of ``pb``)::

    st_m = len > 0 ? (e ? 64 * min(len, 31) : -64 * min(len, 31)) : 0
    cf_m = len > 0 ? (e ? 512 : -512) : 0

Mixer
~~~~~

The mixer inputs ``x[0..N-1]`` depend on ``MIXER_INPUTS`` (N):

=== ==================================================
N   Inputs in lane order
=== ==================================================
8   st2, cf2, st3, cf3, st4, cf4, st_m, cf_m
7   st2, st3, cf3, st4, cf4, st_m, cf_m
6   st2, st3, st4, cf4, st_m, cf_m
=== ==================================================

The weight memory holds 256 sets of eight signed 16-bit weights, lane ``i`` in bits ``16 i + 15 : 16 i``. Lanes N to 7 are never read or changed. The set and the output are::

    bucket = 0 if len == 0, 1 if len < 8, 2 if len < 16, else 3
    set    = {bucket[1:0], c4[7:2]}
    dot    = sum over i < N of w[i] * x[i]
    mix    = clamp(dot >> 12, -2047, 2047)
    p_mix  = squash(mix)

Probability map
~~~~~~~~~~~~~~~

The APM has 32 contexts of 32 points. Point ``j`` of a context lies at ``mix = 128 j - 2048``. Even points sit in the even bank and odd points in the odd bank, each bank word holding two 16-bit points (bank word ``8 ctx + (j >> 2)``, half ``(j >> 1) & 1``, the lower point in bits 15:0)::

    ctx    = {bitpos[2:0], c4[7:6]}
    v      = clamp(mix, -2048, 1919) + 2048
    lo     = v >> 7,  wt = v & 127
    p_apm  = (P[ctx][lo] * (128 - wt) + P[ctx][lo + 1] * wt) >> 11
    near   = lo + (wt >> 6)
    p      = clamp((p_mix + 3 * p_apm) >> 2, 1, 4095)

``p`` is the probability that ``y`` is 1, in units of 1/4096.

Coder
~~~~~

The coder starts a block with ``x1 = 0`` and ``x2 = 0xFFFFFFFF``::

    xmid = x1 + ((x2 - x1) >> 12) * p
    y == 1:  x2 = xmid
    y == 0:  x1 = xmid + 1
    while x1[31:24] == x2[31:24]:
        emit x2[31:24];  x1 = x1 << 8;  x2 = (x2 << 8) | 0xFF

A bit can emit up to four bytes. After the last bit of a block the coder emits ``x1[31:24]`` (the flush byte). A decoder starts with ``x`` from the first four bytes and reads 0xFF past the end of the data packet.

Updates after each bit
~~~~~~~~~~~~~~~~~~~~~~

In this order, with the values read for the bit:

1. State maps, for each model, with ``n = E[9:0]``, ``p22 = E[31:10]``::

       shift = min(1 + floor(log2(n + 1)), sm_limit)
       p22   = p22 + (((y ? 4194303 : 0) - p22) >> shift)
       n     = min(n + 1, 1023)

2. The state of the current node in each ``W[k]`` takes its next state.
3. Mixer, for each lane ``i < N``::

       err  = ((y << 12) - p_mix) * mixer_rate
       w[i] = clamp(w[i] + ((x[i] * err) >> 18), -32768, 32767)

4. APM: ``P[ctx][near] += ((y ? 65535 : 0) - P[ctx][near]) >> apm_rate``.
5. Match: if ``len > 0`` and ``e != y``, ``len = 0``.
6. ``c0 = 2 c0 + y``, ``node = 2 node + y``, ``bitpos += 1``.
7. At ``bitpos == 4``: write back each ``W[k]``, compute ``g[k]``, read and select the new slots, ``node = 1``.
8. At ``bitpos == 8``: the byte boundary below, then ``c0 = 1``, ``bitpos = 0``, ``node = 1``.

Byte boundary
~~~~~~~~~~~~~

With ``b = c0 & 0xFF`` the byte just coded at position ``q = pos``:

1. ``c4 = (c4 << 8) | b``, ``pos = q + 1``.
2. History: ``b`` goes into lane ``q & 3`` of the gathering register. At lane 3 the four lanes, encoded to 39 bits (and XORed with an armed injection mask), are written to history word ``(q >> 2) & 2047``.
3. Each ``W[k]`` is written back, ``h[k]`` computed from the new ``c4``, and the new slots read and selected.
4. Match: if ``len > 0``, ``len = min(len + 1, 63)`` and ``ptr = ptr + 1``. Otherwise, if entry ``i = h[4][15:10]`` of the 64-entry position table is valid, ``ptr`` takes its value and ``len = 1``. Then entry ``i`` takes ``pos & 8191`` and is valid, whichever branch was taken.
5. If ``len > 0``, ``pb`` is read at ``r = ptr & 8191``. Lane ``r & 3`` of the gathering register serves it when ``r >> 2`` is the word being gathered (``pos >> 2`` modulo 2048) and ``(r & 3) < (pos & 3)``. Otherwise word ``r >> 2`` is read from the history memory and decoded. Each such read of a corrected word counts once in the status, and each read of an uncorrectable one counts once and sets ``len = 0``.

The byte boundary after the last byte of a block is carried out in full. Its history write takes an armed injection mask, and its predicted-word read counts in the status. All positions are modulo 8192. The gathering register alone holds the bytes of a word not yet written, and only the lanes already filled in this pass of the history are taken from it. A lane not yet filled is read from the memory, which holds the byte of the previous pass (8,192 bytes earlier).

The history memory is not cleared between blocks. The position table is cleared, so that a block reads only bytes that it wrote itself.

SEC-DED code
~~~~~~~~~~~~

The history word is ``{check[6:0], data[31:0]}``, with the byte of lane ``L`` in data bits ``8 L + 7 : 8 L``. Data bit ``i`` has column ``C[i]``, the ``i``-th 7-bit value of weight 3 in increasing order::

    0x07 0x0B 0x0D 0x0E 0x13 0x15 0x16 0x19 0x1A 0x1C 0x23 0x25 0x26 0x29 0x2A 0x2C
    0x31 0x32 0x34 0x38 0x43 0x45 0x46 0x49 0x4A 0x4C 0x51 0x52 0x54 0x58 0x61 0x62

Check bit ``j`` is the XOR of the data bits whose column has bit ``j`` set. On a read the syndrome is the recomputed check XOR the stored check. A syndrome of 0 is clean. A syndrome of weight 1 is a corrected check-bit error. A syndrome equal to ``C[i]`` flips data bit ``i`` and is corrected. Any other syndrome is uncorrectable. Injection mask bit ``i`` flips data bit ``i`` for ``i < 32`` and check bit ``i - 32`` above.

Block start
~~~~~~~~~~~

The memories are cleared after every block and after a core reset:

============================ ==========================================
Memory                       Cleared value
============================ ==========================================
context tables               all words 0
state maps                   every entry 0x80000000 (p22 = 2^21, n = 0)
mixer weights                every weight 1024
APM                          ``P[ctx][j] = 16 * squash(128 j - 2048)``
position table               all entries invalid
============================ ==========================================

A block starts with ``c0 = 1``, ``bitpos = 0``, ``node = 1``, ``c4 = 0``, ``pos = 0``, ``len = 0``, ``ptr = 0`` and the coder interval full. The first slots are selected as in step 3 of the byte boundary with ``c4 = 0``. The status counts start at zero.

Schedule and throughput
-----------------------

Cycle 0 is the cycle in which the coder takes bit ``y`` with probability ``p``. The next probability reaches the coder 9 cycles later, or 13 at a nibble boundary, against the limits of 9 and 14.

===== =====================================================================================
Cycle Work
===== =====================================================================================
1     partial byte updated, next node selected, state-map reads issued, mixer error and state-map updates computed, match compare
2     state-map reads, weight-set read
3     stretch and confidence terms registered, weight update finished and bypassed when the sets match, APM write-back
4     eight multiplies into carry-save form, state-map write-back
5     adder tree, shift and clamp
6     squash, APM address
7     APM read of both banks, weight write-back
8     interpolation and final average
9     coder range split with the new ``p``
===== =====================================================================================

At a nibble boundary four cycles go ahead of cycle 1: write-back of the old word, hash and address, table read, check compare and slot selection. At a byte boundary the match model uses the same four cycles for the position table, the history write and the predicted-word read. A byte takes ``8 x 9 + 2 x 4 = 80`` cycles.

Two bypasses keep the loop exact. A state-map entry read in cycle 2 can be the one whose update is written in cycle 4, and a weight set read in cycle 2 can be the one whose update is written in cycle 7. In both cases the read data is replaced by the update.

The sequencer starts a bit only when its byte is in the input buffer and the output buffer has room for every byte that the bits in flight can release. Frames run back to back, so a bit starts while the bytes of the bit before it are still on their way. The room is therefore that of two bits and the flush byte (nine bytes). Back-pressure therefore stops the engine between bits, never inside one.

The bench figure ``byte_cycles`` is the number of ``clk_core`` cycles from the first data beat accepted to the last beat of the data packet sent, divided by the block length, for a 4 KB block with ``m_axis_tready`` held high. Its limit is 82.

Clocks, resets and modes
------------------------

``clk_core`` (800 MHz) runs the engine and both streams. ``clk_ring`` (1.0 GHz) runs only the ring. The two are asynchronous, and no signal crosses between them.

============ ============ =========================================================== =====================
Reset        Clock        Effect                                                      Minimum length
============ ============ =========================================================== =====================
rst_core_n   clk_core     aborts the block in flight, restores the reset values of    4 ``clk_core`` cycles
                          the configuration, clears the memories (tready stays low
                          until they are cleared), and the output starts a new packet
rst_ring_n   clk_ring     clears both ring stages, ``ring_out`` is zero               4 ``clk_ring`` cycles
============ ============ =========================================================== =====================

The core reset enters through a synchronizer whose flops clear asynchronously, so the engine enters reset at once and leaves it on the second ``clk_core`` edge after release. ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the synchronized reset, so they fall as the reset is asserted and no transfer is taken by a stream port while the engine is in reset. The stream neighbours are reset with the engine.

The ring reset is synchronized on both edges by two plain flops. The neighbours on the ring keep running through it, so ``ring_out`` must change only on ``clk_ring`` edges: a reset asserted asynchronously would tear a word as the neighbour captures it. The edges at which ``ring_out`` becomes zero and carries ``ring_in`` again are in the interface notes (Cangas-CM interface, section Resets). The minimum length covers the two synchronizer stages and both ring stages.

A reset of one domain alone leaves the other running. The first beat accepted after a core reset is taken as a header.

There are two modes. In ``func``, ``scan_en`` is 0. In ``shift`` both clocks run at 10 ns and ``scan_en`` is free. Ten scan chains run from ``scan_in[i]`` to ``scan_out[i]``, eight on ``clk_core`` and two on ``clk_ring``. The chains invert (SDFH). The SRAM chip and write enables are forced low while ``scan_en`` is high, so shifting never writes a memory.

Floorplan and clocking
----------------------

The die is a 2:1 rectangle, long side east-west. The plan sized it for 52% starting utilization (cell area of the netlist read at floorplan, scan flops included, plus macro area, over the core area), which gives a core of about 283 x 141 um, and turned the 166.6 um history memory R90 along the north edge. The first detailed route found no access point on the turned memory's pins, and a memory is not turned in a real process either. The history therefore stands upright, and its length sets the core height: the core is 2:1 at about 334 x 167 um, and the starting utilization falls to about 37%.

The bound follows from the macro sizes and the cell area at floorplan (run 7's floorplan report):

==================================================== ==============================
cells at floorplan, scan flops included              5,821.4 um2
macros                                               14,926.1 um2
history memory upright (R0 or MY)                    20.33 x 166.60 um
smallest core height on the 0.27 um row grid         618 rows, 166.86 um
smallest 2:1 core                                    333.72 x 166.86 um, 55,686 um2
greatest starting utilization in that core           37.3%
cells and macros that 52% would need there           28,956 um2
die, with 4.32 and 2.16 um margins round the core    342.36 x 171.18 um, 58,605 um2
==================================================== ==============================

Every upright orientation of the history memory is 166.6 um tall, and only the turned ones, which have no pin access, are shorter. No floorplan of a 2:1 core that holds the memory upright can therefore exceed 37.3%, whatever the placement of the other macros, and 52% would need 8,209 um2 more standard cells than the netlist has, 2.4 times their area. The die is 58,605 um2 against the specification's 42,500 um2, for the same cause.

The three 256x256 tables, the weight memory and the five 256x32 memories form a south row flush with the south edge, with 16 to 18 um channels facing their pins. The history memory stands east of the row, flush with the south edge, with its pins facing west to the match logic. The control and datapath logic fills the band above the south row, with the stream logic under its pins in the north-west. The ring enters on the west edge and leaves on the east edge within the height of the south row, and its 288 wires cross on M6 over the macros. M8 and M9 carry only power.

``clk_core`` has its root at its north pin near the middle. The tree is balanced over the flip-flops, gated branches included, to 80 ps of skew and 350 ps of insertion delay. The SRAM clock pins hang on the register tree early of the flop mean by a stated offset, within 20 ps: 80 ps at the slow corner and 50 ps at the fast corner. The offset is the delay of the tree levels that the macros skip, so it shrinks with the cell delays from one corner to the other, and it is stated for each corner. ``clk_ring`` has its root at its north pin with a trunk on M7 to the middle of the south row and M6 to the two ring columns. Every clock net from a root to the inputs of the last buffer level is routed on M6 and M7. Clock pins see at most 60 ps of transition, data pins 120 ps.
