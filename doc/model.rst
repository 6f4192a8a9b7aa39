Cangas-CM reference model
=========================

The reference model in ``model/`` is a plain Python copy of the engine arithmetic, bit-exact with the Cangas-CM engine specification. It takes input beats and gives output beats, so it can be compared with the RTL at the ports and, with its trace, bit by bit. It uses integers only and needs no package outside the Python 3 standard library.

We keep one class per unit, named after the RTL unit that it stands for:

- ``ContextModel`` holds a 256-word table of two slots a word, selects or replaces a slot by its check byte and steps the states of the nibble tree.
- ``StateMap`` holds the 256 entries of 22-bit probability and 10-bit count.
- ``MatchModel`` holds the 64-entry position table, the match length, pointer and predicted byte.
- ``HistoryMemory`` holds 2048 words of 39 bits with the (39,32) Hsiao code, the gathering register and the armed injection mask.
- ``Mixer``, ``Apm``, ``ArithmeticEncoder`` and ``ArithmeticDecoder`` follow their sections of the specification.
- ``Predictor`` ties the units together in the order of the update list, and ``Engine`` handles packets, configuration, block boundaries and the output packing. ``Engine(block_seq=True)`` gives the release 1.1 status, with ``block_seq`` in beat 0 counted from 0 at power-up and at every ``reset()``. Without it beat 0 is as in release 1.0.

The history memory is never cleared, by block start or by reset, as in the engine. Lane ``L`` of a history word is data bits ``8L+7:8L``. Every read of a word from the memory counts in the status when it is corrected or uncorrectable, so a word read twice counts twice.

Running the model
-----------------

==================================================== ===================================================================
Command                                              Result
==================================================== ===================================================================
``python3 model/gen_cases.py``                       writes ``tests/cases/`` for ``MIXER_INPUTS`` of 8 (about 20 s)
``python3 model/gen_cases.py --mixer-inputs 6``      the same for 6 (or 7), with ``--out`` for another folder
``python3 model/gen_cases.py --check``               regenerates in memory and fails on any file that differs
``python3 model/gen_cases.py --block-seq``           writes the release 1.1 cases to ``tests/cases/eco1/`` (``--check`` as above)
``python3 model/cangas_model.py CASE ...``           runs the input file of each case and compares the expected output
``python3 model/cangas_model.py --trace CASE``       prints one line for every coded bit (``--block N`` for one block)
``python3 model/cangas_model.py --block-seq``        with ``--cases-dir tests/cases/eco1``, runs release 1.1 cases
``python3 model/cangas_decoder.py``                  decoder self-test (about 90 s, ``--quick`` about 40 s)
``python3 model/cangas_decoder.py CASE ...``         decodes the expected output of each case back to its input
==================================================== ===================================================================

``MIXER_INPUTS`` is taken from ``tests/cases/index.txt`` unless ``--mixer-inputs`` is given. Every command exits with a non-zero status on a failure.

Decoder and self-test
---------------------

The decoder runs the same ``Predictor`` with the arithmetic decoder. It needs the configuration in force for the block and the number of bytes coded (beat 1 of the status packet). It keeps its own history memory between blocks and replays each injection, so a block whose history holds an uncorrectable word still decodes.

The self-test first checks the tables: the stretch points against their formula, the squash range, the Hsiao columns as the first 32 values of weight 3, and that every single error of a code word corrects and every double error is flagged. It then codes and decodes, for each of 6, 7 and 8 mixer inputs:

- random and text-like blocks of 1 to 1500 bytes, and one text block of 20,000 bytes (two and a half passes of the history);
- four 400-byte blocks with injected single data-bit, single check-bit and two kinds of double errors;
- a double-error mask armed before a 3-byte block, which writes no history word, so the mask lands in the next block;
- blocks at rates of 0, 1 and 15 with random seeds.

Every block must decode to its input with the same probability at every bit, and the decoder must count the same corrected and uncorrectable reads as the status. Every block without an uncorrectable read is decoded again with a plain 8 KB byte array in place of the history memory, and must give the same probability at every bit. Three deliberate faults must be caught: a plain array on a double-error block, a decoder that is not told of the injection, and one flipped compressed byte. A final check codes a block after a reset from a changed configuration and compares it with a block coded after power-up.

Test cases
----------

``gen_cases.py`` builds each case from fixed seeds with its own 64-bit linear congruential generator, so the files do not depend on the Python version. Text-like data is drawn from a 60-word vocabulary, and one sentence in four repeats an earlier one, which gives the match model long matches. Before it writes anything, the generator decodes every block, repeats the plain-array comparison and checks the properties of the cases below. It writes no file when a check fails.

Each case ``NAME`` has ``NAME.in.hex`` and ``NAME.out.hex``, read with ``$readmemh``. Both begin with a ``//`` line naming the generator and end with a marker line. Input packets are sent back to back, and the output lists every beat of every data and status packet in order. A case starts from the state after a core reset.

======== ========== ============================================================================
File     Width      Fields
======== ========== ============================================================================
in.hex   76 bits    ``[75:73]`` 0, ``[72]`` tlast, ``[71:64]`` tkeep, ``[63:0]`` tdata, end marker ``E000000000000000000``
out.hex  40 bits    ``[39:38]`` 0, ``[37]`` tuser, ``[36]`` tlast, ``[35:32]`` tkeep, ``[31:0]`` tdata, end marker ``C000000000``
======== ========== ============================================================================

Header and configuration beats carry tkeep 0xFF, as do all but the last beat of a data packet. In the last beat of a data packet the bytes outside tkeep are written as zero. The specification makes them zero, and the testbench compares only the bytes that tkeep marks.

``index.txt`` has one line a case: name, input beats, output beats, bytes coded, ``MIXER_INPUTS`` and purpose. The figures below are for 8 mixer inputs.

============== ====== ======== ========= ========== =========== ==============================================
Case           Blocks Bytes in Bytes out Beats in   Beats out   Purpose
============== ====== ======== ========= ========== =========== ==============================================
workload       1      4096     1336      513        338         sustained run for ``byte_cycles``
config         2      901      511       136        136         seeds, rates, overlong then short packet
config_behind  3      316      208       49         66          configuration behind two queued blocks
lengths        13     177      179       50         103         tiny and odd blocks, packet boundary cases
errors         3      600      345       90         99          injected single and double history errors
wrap           1      8400     172       1054       47          match distances of 8189 to 8192 bytes
after_reset    1      50       47        8          16          block sent after each reset
backpressure   1      1024     474       129        123         the first 1 KB of the workload
saturate       1      900      77        117        24          extreme rates on skewed data
frozen         1      256      147       36         41          mixer rate of zero, weights held
history_fault  2      900      459       118        123         every history read uncorrectable
============== ====== ======== ========= ========== =========== ==============================================

The cases code 17,620 bytes in all, which is about 1.25 million ``clk_core`` cycles at 80 cycles a byte.

workload
  One data packet of 4096 bytes of text at the reset configuration. The configured length stays at 65,536, so the status carries ``short``.

config
  A two-beat configuration (seeds 0x01234567, 0x89ABCDEF and 0xF00DCAFE, rates 3, 5 and 6, length 600) and a 700-byte packet, which is cut at 600 with ``overlong``. Then a four-beat configuration with rates 11, 10 and 4, length 65,536 and a zero mask, whose fourth beat (0xD1 in byte 0) must be dropped, and a 301-byte packet, which ends ``short``.

config_behind
  A configuration of length 8, two 8-byte blocks, and a configuration with new seeds, rates 9, 4 and 5 and length 300, followed by a 300-byte block. The first two blocks must code with the old settings.

lengths
  Blocks of 1, 2, 3, 5, 7, 8, 9, 13 and 64 bytes at the reset configuration (the 5-byte block has 0x5A5A in the reserved header bits), a header-only data packet (zero bytes, one flush byte out), an unknown packet (0xA7) whose later beats start with 0xC1 and 0xD1, and a header-only configuration packet. Then a configuration of length 24 and packets of 17 (``short``), 24 (exact) and 43 bytes (``overlong``, with 0xD1 at the start of a dropped beat).

errors
  Three configurations of length 200, each followed by a 200-byte block. The masks are data bit 13, check bit 3 (mask bit 35) and data bits 6 and 21. Each mask lands in history word 0 (bytes 0 to 3). The block opens with ``SSSSSSSS``, chosen because the match-table index of the contexts (0x00, ``S``) and (``S``, ``S``) is the same at the reset seed. The run is matched from byte 2 on, and its pointer reads word 0 from the memory exactly once, at position 4 for byte 3, leaving no position entry in word 0 behind it. The statuses therefore show one corrected read, one corrected read, and one uncorrectable read, which ends the match. The rest of each block is text with repeats.

wrap
  A configuration of length 8400 and one 8400-byte block at the reset seeds. Positions below are 0-based. Bytes 0 to 95 are text. Four markers sit at 96 (``ABCD``), 120 (``HIJK``), 144 (``LMNO``) and 168 (``PQRS``), separated by runs of ``;``. Runs of ``-``, ``~``, ``_``, ``=``, space and ``+``, most of them 300 to 900 bytes long, fill bytes 196 to 8279, and ``*`` fills 8280 to 8287. The markers recur at 8288 (``ABCD``), 8311, 8334 and 8357, again in runs of ``;``, which makes their distances 8192, 8191, 8190 and 8189. The first reads at those distances are at positions 8292, 8312, 8336 and 8358, from pointers 100, 121, 146 and 169. Each of them, and each following read of its match, addresses the word being gathered or the next one at a lane not yet filled in this pass, so it must come from the memory and not from the gathering register. The generator checks that all four distances are read and that the ``ABCD`` markers are in place.

after_reset
  A 50-byte block at the reset configuration, for the runs that follow each reset.

backpressure
  The first 1024 bytes of the workload. The stream is the same whatever the back-pressure.

saturate
  A configuration with mixer rate 15, state-map limit 1 and APM rate 1, and a 900-byte block: 500 bytes of 0x00 with one 0xFF in about forty, 100 bytes of 0x55, and 300 bytes of 0xAA with one 0x5A in about nine. The fast maps drive the probabilities to the ends of their range, and the surprises give the mixer its largest updates.

frozen
  A configuration with mixer rate 0 and length 256, and a 256-byte block of text. No weight may move, and only there is the product of input and error an exact multiple of 2^18, where the floor of the update shift has its edge.

history_fault
  A faulty history macro: every word read from it has data bits 0 and 1 flipped (syndrome 0x0C, weight 2), in the model (``HistoryMemory(read_fault=0x3)``) and in the bench's model of the macro, which does so only in the test ``history_fault``. A configuration of length 600, a 600-byte block and a 300-byte block of text. Each match ends at its first read from the memory and the next byte starts another from the position table, so the statuses count 519 and 242 uncorrectable reads (the count runs through every value up to 519, so bits 0 to 9 all switch) and no corrected one. The injection mask reaches at most a few reads a block and leaves the upper bits of the count unused.

Release 1.1 cases
-----------------

``--block-seq`` writes the cases of functional ECO 1 to ``tests/cases/eco1/``, in the same format and with their own ``index.txt``. Every case above is there, and only the status beat 0 of its second and later blocks differs from ``tests/cases/``. Each case counts ``block_seq`` from 0, because each starts from a core reset. A bench that plays two cases without a core reset between them must therefore add the number of status packets already sent. Before writing, the generator checks that ``block_seq`` counts the status packets of each case from 0 and that bits 15:2 of beat 0 are zero. It also checks on a model engine that the count goes from 65,535 to 0 and that a reset clears it, since no bench run can reach 65,536 blocks.

Three cases exist only there. ``single_errors`` injects one single-bit error into each of the 39 bits of history word 0 and then eight double errors, in 8-byte blocks, and the bench's errors run plays it. ``length_bits`` sets each bit of ``length_m1`` alone and then a length of 1, each before a 2-byte packet, and the lengths run plays it. ``sequence`` is the count's own case:

============== ====== ======== ========= ========== =========== ==============================================
Case           Blocks Bytes in Bytes out Beats in   Beats out   Purpose
============== ====== ======== ========= ========== =========== ==============================================
sequence       300    144      425       436        1500        ``block_seq`` from 0 to 299 in one case
============== ====== ======== ========= ========== =========== ==============================================

sequence
  300 data packets at the reset seeds, 180 of them with no data beat, 96 with one random byte and 24 with two. Packets between the blocks do not count: a configuration of length 1 before block 40, an unknown packet (0xA7) with 0xD1 in its second beat before block 90, a header-only configuration before block 130, a configuration of length 65,536 before block 200, and an unknown packet (0x00) followed by a configuration of length 2 before block 256, so the count carries into its upper byte with two such packets in between. An unknown packet (0xD0) with 0xC1 and 0xD1 in its later beats comes before block 280. The blocks include short, exact and overlong ones. Every block waits for the memories to be cleared, so the case takes about 103,000 ``clk_core`` cycles, about 340 a block.

Trace
-----

``--trace`` prints one line for every coded bit, with the values read for the bit and the coder interval after it. Values are decimal unless noted.

========= =================================================================
Field     Value
========= =================================================================
blk       block number in the case
byte      byte index in the block
bit       ``bitpos`` (0 is the most significant bit)
y         the bit
tab       table address and slot of the order-2, 3 and 4 models (hex/slot)
s         states of the current node, order 2, 3 and 4 (hex)
sm        state-map entries read (hex)
x         mixer inputs in lane order
set       weight set
w         weights read, lanes 0 to ``MIXER_INPUTS`` - 1
dot       dot product
mix       mixer output after shift and clamp
pmix      squashed mixer output
actx      APM context
lo, wt    APM point and interpolation weight
papm      APM output
p         final probability given to the coder
x1, x2    coder interval after the bit and its shifts (hex)
out       bytes emitted so far in the block
len, ptr  match length and pointer in force for the bit
e         expected bit of the match model
========= =================================================================

Readings of the specification
-----------------------------

Where the specification leaves a choice open, the model takes the following reading. None of these changes the arithmetic that it states.

- A corrected or uncorrectable history word counts once for every read from the memory. The errors case reads each corrupted word once, so its expected status holds under either count.
- Lane ``L`` of a history word is data bits ``8L+7:8L``. This is visible at the ports only for a mask of three or more bits that miscorrects, which no case uses.
- A core reset restores the zero mask and so disarms a pending injection.
- The bytes of a packet are counted from tkeep on its last beat, including a beat past the configured length, to decide ``overlong``. A tkeep that is not contiguous from bit 0 is rejected by the model.
- The match-table index ``h[4][15:10]`` depends only on the two newest bytes and the low half of ``seed4``, because the low 16 bits of a product modulo 2^32 depend only on the low 16 bits of its factors. The model keeps it as written. The data of the errors and wrap cases was searched for at the reset seeds, so it must be regenerated if the index changes.
