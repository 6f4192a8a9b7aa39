Cangas-CM interface
===================

The engine has two AXI4-Stream ports on ``clk_core``, a pass-through ring on ``clk_ring``, two asynchronous resets and ten scan chains. Packet formats and the coding arithmetic are in the Cangas-CM engine specification (sections Packets and Arithmetic). This note gives what a neighbour sees at the ports, and the outcome wherever two requests meet on one resource.

Ports
-----

============== ===== ===== ========= ===================================================
Port           Dir   Width Clock     Use
============== ===== ===== ========= ===================================================
clk_core       in    1               engine clock, 800 MHz
clk_ring       in    1               ring clock, 1.0 GHz, asynchronous to clk_core
rst_core_n     in    1     async     engine reset, active low
rst_ring_n     in    1     async     ring reset, active low
s_axis_tdata   in    64    clk_core  input bytes, byte 0 in bits 7:0
s_axis_tkeep   in    8     clk_core  valid bytes of the last beat
s_axis_tlast   in    1     clk_core  last beat of a packet
s_axis_tvalid  in    1     clk_core
s_axis_tready  out   1     clk_core
m_axis_tdata   out   32    clk_core  compressed bytes or status words
m_axis_tkeep   out   4     clk_core  valid bytes
m_axis_tuser   out   1     clk_core  1 on every beat of a status packet
m_axis_tlast   out   1     clk_core  last beat of a packet
m_axis_tvalid  out   1     clk_core
m_axis_tready  in    1     clk_core
ring_in        in    288   clk_ring  return ring from the western neighbour
ring_out       out   288   clk_ring  return ring to the eastern neighbour
scan_en        in    1               shift enable, 0 in functional mode
scan_in        in    10              chains 0 to 7 on clk_core, 8 and 9 on clk_ring
scan_out       out   10
============== ===== ===== ========= ===================================================

Input timing is 560 ps on the streams and 550 ps on the ring, output timing 500 ps on both, from the mean clock arrival at the port registers. Every output is driven by a register, through at most the reset gate.

Input stream
------------

A beat is taken on a ``clk_core`` edge with ``s_axis_tvalid`` and ``s_axis_tready`` both high. ``s_axis_tready`` may change whether or not ``tvalid`` is high. It is low:

- while the core reset is asserted, and until the memories are cleared after it;
- before a header beat, until every block taken so far has sent its status packet and the memories are cleared again;
- in the cycle after a header beat is taken;
- while the byte buffer (16 bytes) cannot take a whole beat.

The engine reads ``s_axis_tkeep`` only on the last beat of a data packet. Beats of a configuration packet after the third, beats of a data packet past the configured length, and every beat of a packet of unknown type are taken at full rate and dropped, except that the first beat wholly past the configured length can wait one cycle.

Output stream
-------------

``m_axis_tvalid``, once high, stays high with stable ``tdata``, ``tkeep``, ``tuser`` and ``tlast`` until the beat is taken, unless the core reset is asserted, which drops it at once. ``m_axis_tready`` may be held low for any time. The engine then stops between bits, since a bit starts only with room for all the bytes that it can release, and resumes with no change to the compressed stream.

After a core reset the next beat sent is the first beat of a new data packet. A packet cut short by the reset is never completed.

From release 1.1, beat 0 of every status packet carries ``block_seq`` in bits 31:16, the count of status packets sent in full since the core reset (Cangas-CM engine specification, section Output packets).

Ring
----

``ring_out`` equals ``ring_in`` two ``clk_ring`` cycles earlier. The engine reads none of the 288 bits and never stalls the ring. Under ring reset both stages clear, and ``ring_out`` is zero for the time given in Resets. Every change of ``ring_out`` follows a ``clk_ring`` edge, reset included.

Resets
------

============ ============ ==================================================================
Reset        Minimum      Seen at the ports
============ ============ ==================================================================
rst_core_n   4 clk_core   ``s_axis_tready`` and ``m_axis_tvalid`` fall as it falls, and stay low for at least two ``clk_core`` edges after it rises and then until the memories are cleared (256 cycles), so the first beat is taken at the 261st ``clk_core`` edge after it rises. The configuration returns to its reset values and ``block_seq`` to 0. The ring is not disturbed.
rst_ring_n   4 clk_ring   ``ring_out`` is zero from the second ``clk_ring`` edge after it falls. From the fourth edge after it rises it carries ``ring_in`` again, starting with the word taken at the third. The streams are not disturbed.
============ ============ ==================================================================

Registers
---------

The configuration registers are written only by configuration packets and read by nothing outside the engine. Their fields and reset values are in the Cangas-CM engine specification (section Input packets). A configuration packet takes effect from the next block. The injection mask is armed by beat 3 and disarmed after it has been XORed into one history word.

Where requests meet
-------------------

============================================ ============================================================================
Case                                         Outcome
============================================ ============================================================================
configuration packet behind a block          Its header waits with ``tready`` low until every block taken before it has sent its status packet. The block codes with the old settings.
two data packets then a configuration        The second header waits for the first block's status, the configuration header for the second's. Each block codes with the settings in force when its header was taken.
core reset during an input beat              The beat is not taken (``tready`` falls with the reset). The block in flight is abandoned and the next beat taken is a header.
core reset during an output beat             The beat is withdrawn (``tvalid`` falls with the reset). The next beat sent starts a new data packet.
core reset during beat 3 of a status packet  The beat is withdrawn (``tvalid`` falls with the reset) and the packet is not counted in ``block_seq``. The reset clears the count, so the first block after it reports 0.
back-pressure on beat 3 of a status packet   The packet counts only when its fourth beat is taken, and ``block_seq`` steps in the next cycle. The next block's header waits for that beat in any case, so its status carries the stepped count.
configuration packet between blocks          It gives no status packet and leaves ``block_seq`` as it is. A packet of unknown type does the same.
output back-pressure and a bit in flight     A bit in flight always completes. The next bit waits until the output buffer has room.
``tlast`` and the configured length          The block ends at whichever comes first. Extra bytes are dropped to ``tlast`` (``overlong``), and an early ``tlast`` ends the block (``short``). Both are in beat 0 of the status. The status packet follows the packet's ``tlast`` beat in either case.
history read of the word being gathered      Lanes already filled in this pass come from the gathering register, the others from the memory (previous pass).
state-map read and a pending update          The read returns the updated entry.
weight read and a pending update             The read returns the updated weight set.
table read and the write-back of its word    The write-back goes first, and the read returns the updated word.
injection and the word that it hits          The mask goes into the next history word written, in whichever block.
ring reset and a word in flight              The word is dropped whole. ``ring_out`` never carries part of a word.
============================================ ============================================================================
