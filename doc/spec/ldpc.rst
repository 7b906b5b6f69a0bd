LDPC Code and Decoder
=====================

1. Code
-------

The decoder handles a rate-1/2 quasi-cyclic LDPC code of 2,048 coded bits and
1,024 information bits. Its parity-check matrix is a base matrix of 16 block
rows and 32 block columns, each entry a 64 x 64 circulant or a zero block. The
base matrix holds 128 circulants, 8 in every block row. A circulant with shift
``s`` connects row ``r`` of its block row to column ``(r + s) mod 64`` of its
block column. Coded bit ``c`` lies in block column ``j = c >> 6`` at column
``q = c & 63``. Block columns 0 to 15 carry the information bits and block
columns 16 to 31 the parity bits, so the code is systematic.

The parity part is dual-diagonal. Block column 16 has shift 1 in rows 0 and 15
and shift 0 in row 7. Block column ``16 + k`` (k = 1 to 15) has shift 0 in rows
``k - 1`` and ``k``. Every row holds 6 information circulants, except row 7,
which holds 5. The information columns have weight 6, except column 15, which
has weight 5. Column 16 has weight 3 and the other parity columns weight 2.

Adjacent block rows, and rows 15 and 0, share no information column.
Consecutive layers therefore meet on exactly one block column, a parity column,
which keeps the read schedule free of stalls (section 6). The shifts of the
information circulants were drawn with a fixed seed, each from the values that
close no cycle of length 4 or 6 with the shifts drawn before it. The lifted
graph has girth 8.

The shift of every circulant is given in the two tables below, where a dot
marks a zero block.

===== === === === === === === === === === === === === === === === ===
Row     0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15
===== === === === === === === === === === === === === === === === ===
0      45   .   .   .  23   .   .   .   .   .  26  19  42   .  43   .
1       .  17  15   2   .  24   .   .   4   .   .   .   .   .   .  62
2      21   .   .   .  55   .  16  39   .  28   .  45   .   .   .   .
3       .   .   .   1   .   .   .   .   .   .  13   .   8  29  14   0
4      43   .  35   .  61   .   0   .   .  31   .  44   .   .   .   .
5       .   .   .  16   .   5   .  35   .   .  29   .   .  13  23   .
6      26  10   .   .   .   .  52   .  45   .   .   .  42   .   .  25
7       .   .  28   .   .  21   .   .   .   .  16  46   .   4   .   .
8       .  16   .   .   .   .  29   .  46  47   .   .  38   .  13   .
9       .   .  48  61   8  27   .   4   .   .   .  49   .   .   .   .
10      .  37   .   .   .   .   .   .  49  34  55   .  53  41   .   .
11     42   .  33   .   .   .  58  18   .   .   .   .   .   .  10  14
12      .   5   .   4  31  25   .   .   .  22  31   .   .   .   .   .
13      .   .   .   .   .   .  33  46  54   .   .   1   8   6   .   .
14      9  21  45  50  41   .   .   .   .   .   .   .   .   .  36   .
15      .   .   .   .   .  53   .  24  62  45   .   .   .  53   .  39
===== === === === === === === === === === === === === === === === ===

===== === === === === === === === === === === === === === === === ===
Row    16  17  18  19  20  21  22  23  24  25  26  27  28  29  30  31
===== === === === === === === === === === === === === === === === ===
0       1   0   .   .   .   .   .   .   .   .   .   .   .   .   .   .
1       .   0   0   .   .   .   .   .   .   .   .   .   .   .   .   .
2       .   .   0   0   .   .   .   .   .   .   .   .   .   .   .   .
3       .   .   .   0   0   .   .   .   .   .   .   .   .   .   .   .
4       .   .   .   .   0   0   .   .   .   .   .   .   .   .   .   .
5       .   .   .   .   .   0   0   .   .   .   .   .   .   .   .   .
6       .   .   .   .   .   .   0   0   .   .   .   .   .   .   .   .
7       0   .   .   .   .   .   .   0   0   .   .   .   .   .   .   .
8       .   .   .   .   .   .   .   .   0   0   .   .   .   .   .   .
9       .   .   .   .   .   .   .   .   .   0   0   .   .   .   .   .
10      .   .   .   .   .   .   .   .   .   .   0   0   .   .   .   .
11      .   .   .   .   .   .   .   .   .   .   .   0   0   .   .   .
12      .   .   .   .   .   .   .   .   .   .   .   .   0   0   .   .
13      .   .   .   .   .   .   .   .   .   .   .   .   .   0   0   .
14      .   .   .   .   .   .   .   .   .   .   .   .   .   .   0   0
15      1   .   .   .   .   .   .   .   .   .   .   .   .   .   .   0
===== === === === === === === === === === === === === === === === ===

1.1 Encoder
~~~~~~~~~~~

The encoder works on 64-bit blocks. ``u_j`` is information block ``j``,
``p_k`` is the parity block in block column ``16 + k``, and ``S(s, x)`` is the
block ``x`` multiplied by a circulant of shift ``s``, whose bit ``r`` is
``x[(r + s) mod 64]``. With ``h_i`` the sum over the information circulants of
row ``i`` of ``S(s, u_j)``, the parity follows by back-substitution:

.. code-block:: text

   p_0     = h_0 + h_1 + ... + h_15
   p_1     = h_0 + S(1, p_0)
   p_(k+1) = h_k + p_k              k = 1 to 14, k != 7
   p_8     = h_7 + p_7 + p_0

The sum of all rows gives ``p_0`` because the two shift-1 entries of block
column 16 cancel and every other parity block appears twice. Row 15 then holds
without being used. The encoder in the model checks every codeword against all
1,024 parity checks.

2. Memory Layout
----------------

The posterior memory holds one 8-bit LLR per coded bit, in two halves, one for
the frame in decode and one for the next frame's metrics. A posterior word is
128 bits wide across the four macros, and lane ``l`` (0 to 15) occupies bits
``[8l+7:8l]``. Macro ``k`` holds lanes ``4k`` to ``4k+3``. Coded bit ``c`` is
stored as shown in the table below.

=================  =====================  ================================
Field              Value                  Note
=================  =====================  ================================
Address bit 7      half                   0 or 1
Address bits 6:2   block column ``j``     ``c >> 6``
Address bits 1:0   word ``w``             ``c & 3``
Lane               ``(c & 63) >> 2``      bits ``[8l+7:8l]`` of the word
=================  =====================  ================================

A posterior value is an 8-bit two's complement LLR in the range [-127, 127].
Positive values favour bit 0, and the hard decision is 1 when the value is
negative.

The message memory holds one 6-bit message per check row and circulant in its
three macros, as one 96-bit word of 16 lanes at bits ``[6l+5:6l]``. The word at
address ``4e + p`` holds the messages of slot ``e`` (section 3) for the check
rows ``4l + p`` of its block row, lane ``l`` for row ``4l + p``. Messages are
6-bit two's complement values in the range [-31, 31], and every decode starts
with all messages at 0.

3. Layered Schedule
-------------------

A layer is one block row. An iteration runs the layers in order 0 to 15, and a
layer runs as 4 passes of 8 word reads. Pass ``p`` (0 to 3) handles the check
rows ``r = 4l + p``, one per lane ``l``. For a circulant of shift ``s`` in block
column ``j``, the pass reads word ``w = (p + s) mod 4`` of block column ``j``.
Check lane ``l`` takes posterior lane ``(l + rot) mod 16``, with
``rot = ((p + s) >> 2) mod 16``, and the write-back applies the inverse
rotation.

The 128 circulants are numbered as slots ``e = 8L + k``, where ``L`` is the
layer and ``k`` counts the layer's circulants by ascending block column. Reads
``32L`` to ``32L + 31`` of an iteration belong to layer ``L``, in 4 groups of 8
consecutive reads, one group per pass. The generated package
``csd_ldpc_code_pkg`` gives, for read ``n`` (0 to 511), its slot
(``read_slot``) and pass (``read_pass``), and for every slot its block column
(``slot_column``) and shift (``slot_shift``). The message address of read
``n`` is ``4 read_slot(n) + read_pass(n)``.

In every layer the passes run in the order 0, 1, 2, 3. Inside a pass the block
column shared with the next layer is read first, then the information columns
in ascending order, and the block column shared with the previous layer last.
Layer 15 counts layer 0 of the next iteration as its next layer.

4. Arithmetic
-------------

Each check row takes its 8 posterior values ``P`` and old messages ``R_old``
and forms the new messages and posteriors below, with ``sat8`` clamping to
[-127, 127] and ``sign(x)`` equal to 1 when ``x`` is negative. The new
posteriors are written back in place of the values read.

.. code-block:: text

   t       = sat8(P - R_old)
   mag     = min(|t|, 31)
   min1    = smallest mag of the row
   min2    = second smallest mag of the row
   idx     = position of min1, the first one in read order on a tie
   sgn     = XOR of sign(t) over the row
   m1      = max(min1 - 1, 0)
   m2      = max(min2 - 1, 0)
   value   = m2 at idx, m1 elsewhere
   R_new   = -value if sgn XOR sign(t) else +value
   P_new   = sat8(t + R_new)

The offset is 1. A tie for the minimum gives ``min1 = min2``, so the choice of
``idx`` never changes a result. The 8 reads of a pass touch different posterior
values, and so do the 4 passes of a layer, so neither the pass order nor the
read order inside a pass changes any value. Only the layer order does. A
stored value of -128 is processed by the same rules, and every write-back lies
in [-127, 127].

5. Decoder Pipeline
-------------------

The decoder reads one posterior word per cycle through port A of the
posterior memory, rotates it into the 16 check lanes and writes the updated
word back through port B. Every value passes 7 register stages outside its
lane's row queue. They are listed below for the value at position ``k`` of a
pass whose 8 reads are granted in cycles 0 to 7, with the cycle at whose end
each register loads.

=====  ======================  =======================================  ========
Stage  Register                Logic in front of it                     Loads at
=====  ======================  =======================================  ========
1      port A request          grant and address select                 k
2      posterior macro         none                                     k + 1
3      wrapper read register   none                                     k + 2
4      port read register      none (placed at the bridge for           k + 3
                               posterior 3)
5      extrinsic value         forward rotation, old message            k + 4
                               subtracted, saturation
6      update                  +-m1 or +-m2 selected, addition,         k + 13
                               saturation
7      port B request          reverse rotation                         k + 14
=====  ======================  =======================================  ========

The macro writes the word at the end of cycle ``k + 15``. Between stages 5 and
6 the value waits in its lane's row queue, which it enters at the end of
cycle ``k + 5`` and leaves 8 cycles later, while the rest of its row arrives
and the row's minima are formed. A read thus returns to the memory as a write
15 cycles after its grant, 7 stages plus 8 cycles in the queue, which is
``D = 14`` in the terms of section 6.

The queue holds 8 entries per lane and shifts one entry towards its head in
every drain cycle, so stage 6 always starts from entry 0, which is one of the
queue's own 8 entries and no added register. A value that arrives while a row
drains is written as many entries above its position as shifts remain, and so
stands at its position when its own row starts to drain. A one-hot marker of
the row's minimum index is loaded when the row ends and shifts with the
entries, so its lowest bit tells stage 6 whether to take ``m2``.

5.1 Row Minimum
~~~~~~~~~~~~~~~

The row statistics are formed beside the queue, in the cycle in which a value
enters it. A lane reduces each ``t`` to ``max(min(|t|, 31) - 1, 0)``, its
magnitude with the offset already applied, and keeps the two smallest of
these, the position of the smallest, the sign product and the parity. The
mapping never reverses an order, so the two smallest values are ``m1`` and
``m2`` of section 4. It only adds ties between magnitudes 0 and 1, and such a
tie at the minimum gives ``m1 = m2 = 0``, where the index changes nothing.
When the last value of a pass arrives (cycle 12 for a pass without gaps), the
statistics are held for the drain, which updates one queue entry per cycle in
cycles 13 to 20 while the next pass's values arrive.

5.2 Update Arithmetic
~~~~~~~~~~~~~~~~~~~~~

Stage 6 forms the message as ``+-m1`` or ``+-m2`` and negates it as the
complement plus a carry into its addition to ``t``, so one adder forms the new
posterior before the saturation. Stage 5 subtracts the old message the same
way. The table gives each stage's logic after a synthesis of one lane with the
flow's area-oriented mapping at the slow corner, timed without wires, so these
are estimates that leave room for the wires across the decoder channel.

==========================================  =====  ==========
Path                                        Cells  Delay (ns)
==========================================  =====  ==========
stage 6, from the queue head                17     2.5
stage 5, after the 4 levels of the rotator  17     2.1
row minimum, into the held values           19     2.5
==========================================  =====  ==========

5.3 Stop
~~~~~~~~

In the cycle in which stage 6 holds an iteration's last write-back, its
lanes' sign and parity flags are combined with the iteration's earlier flags,
and the decision to stop is registered in one flop. The lanes, the sequencer,
the tracker and the pipeline control register their own copies of that flop in
the next cycle, and the decoder stops at the end of the cycle after. The next
iteration is read meanwhile, and its write-backs in these two cycles are
suppressed, so the posterior memory holds the result of the last iteration.

5.4 Pending Write-Backs
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer forms each read's word one cycle before the read becomes the
candidate for port A. The tracker looks up that word's pending flag then, with
the set and clear of the same cycle applied, and registers it with the
candidate. While the candidate waits, its flag is cleared by the write-back of
its word. The grant thus starts from a register, and an assertion compares the
registered flag with the flag array in every cycle with a candidate.

5.5 Control Copies
~~~~~~~~~~~~~~~~~~

A control register is copied wherever it would otherwise steer more than about
32 loads. Each lane keeps its own value strobe, row position and copy of the
stop decision, and three copies of its drain flag, each steering about 27 of
the queue's shift selects. Every two lanes share a copy of the rotation amount
(in both rotators) and of the first-iteration flag, and the tracker holds one
copy of the stop decision for every 32 pending flags. Equal copies carry the
keep attribute, each as a flop of its own in a generate block, because
synthesis otherwise merges equal flops and narrows a register whose bits all
take one value. All copies were found in a Yosys synthesis of the decoder after
``opt_merge`` and in the netlist of the block's synthesis flow.

6. Read Stalls
--------------

The read-to-write-back latency ``D`` is the number of cycles from the read of a
posterior word to the write-back of its updated values, for a pass that reads
its 8 words without a gap. A read of a word must not be issued while a
write-back of that word is pending, because a read and a write of one address
in the same cycle return undefined data. The decoder stalls its reads instead.
The write-back of the value read at position ``k`` (0 to 7) of a pass is issued
``D - 7 + k`` cycles after the last read of the pass, and a read of that word
may be issued from the next cycle on.

The decoder pipeline has ``D = 14`` in these terms (section 5). With a read
order built to stall often, the model gives 75 stall cycles per iteration at
``D = 14``, and the decoder's stall counter gave the same count in
simulation. The stall count of the schedule over 20 iterations is given below
for a range of ``D``. It was computed with the stall model of
``model/ldpc.py``, which applies the rule above.

=========  ==============================  ==============================
``D``      Stall cycles in 20 iterations   Stall cycles per iteration
=========  ==============================  ==============================
13         0                               0
14         0                               0
15         0                               0
17         0                               0
37         0                               0
38         40                              2
39         319                             about 16
=========  ==============================  ==============================

A shared parity column has shift 0 in both of its rows (shift 1 in both for
block column 16 between layers 15 and 0), so a given pass reads the same word
of it in both layers, first in the earlier layer and last in the later one,
39 cycles apart. The closest two reads of any word are 38 cycles apart (block
column 3, which layers 1 and 3 share), so the schedule has no stall for ``D``
up to 37.

7. Early Termination and Iteration Limit
----------------------------------------

During an iteration, the parity of every check row is the XOR of the hard
decisions of its 8 posterior values as read. An iteration holds when every
row's parity is even and no write-back of the iteration changed a hard
decision. Decoding stops after the first iteration that holds, with
``dec_err`` = 0. Otherwise it stops after ``max_iter`` iterations, with
``dec_err`` = 1 unless that last iteration holds.

The parity test alone is not enough. A write-back can flip a hard decision
after the last check of that bit has been read in the iteration, and the word
left in the posterior memory is then no codeword although every parity was
even as read. Over 11,749 random frames at 2.0 dB (channel LLR scaled by 8)
the model found 24 frames in which an iteration passed the parity test but not
the sign test, and each of them held 2 or 3 iterations later. None was found
in 3,588 frames with the scale of 4 between 1.0 and 2.25 dB. The test frame
``etcheck`` (section 10) is one such frame.

The register ``MAX_ITER`` is sampled when the decode starts and clamped to
[1, 43] at 16 lanes (to [1, 21] at 8 lanes). The iteration count is compared
with ``max_iter`` by greater-or-equal.

8. Decode Cycle Budget
----------------------

A decode must end, with its last output word accepted, within 24,000 cycles of
the frame's last metric while ``dec_ready`` is high. An iteration is 512 reads
at 16 lanes and 1,024 half-word reads at 8 lanes. A metric write or a window
access that waits takes at most one slot in every 32 reads from the decoder,
so the two together add at most 2 cycles per 32 reads. Pipeline fill, the last
write-backs, the stop and the 64 reads of the output take 165 cycles at 16
lanes. The table gives the resulting budget.

=====  ==========  ===========  ========  ===========  ===================
Lanes  Iterations  Reads        Stalls    Port slots   Total (about)
=====  ==========  ===========  ========  ===========  ===================
16     20          10,240       0         0 to 640     10,405 to 11,045
16     43          22,016       0         0 to 1,376   22,181 to 23,557
8      20          20,480       n/a       0 to 1,280   20,645 to 21,925
8      21          21,504       n/a       0 to 1,344   21,669 to 23,013
=====  ==========  ===========  ========  ===========  ===================

The 8-lane read order is not defined by the package, and its stalls were not
computed. At 16 lanes, with ``dec_ready`` high and no other port traffic, a
decode measured 10,405 cycles at 20 iterations and 22,181 cycles at 43, from
the request taken to the last word accepted, which are the lower ends of the
first two rows. The testbench workload reports its own ``decode_cycles``.

A decode requested ahead of the frame's is served first, and the frame waits
for the whole of it. At 16 lanes an iteration takes at most 544 cycles with
its port slots, so the two decodes end within 2 x (544 n + 165) cycles at a
limit of ``n`` iterations. The deadline then holds up to MAX_ITER 21 (23,178
cycles), and from MAX_ITER 22 (24,266 cycles) the budget exceeds it.

9. Output
---------

After the last iteration the hard decisions of the 1,024 information bits
leave as 32 words. Bit ``k`` of word ``m`` is information bit ``32m + k``, so
word ``m`` holds block column ``m >> 1``, posterior word ``k & 3`` and lane
``8 (m & 1) + (k >> 2)``. ``dec_last`` is asserted with word 31, and
``dec_err`` carries the same value with every word of the frame.

10. Test Frames
---------------

The test frames in ``tests/cases`` are generated by ``tools/ldpc_cases.py``
from fixed seeds, and their expected results come from the model. Each frame
has three files:

* ``frame_<name>_llr.hex``: 2,048 lines of 2 hex digits, the 8-bit two's
  complement LLR of coded bit 0 to 2,047
* ``frame_<name>_out.hex``: 32 lines of 8 hex digits, the expected words
* ``frame_<name>_meta.hex``: the iterations run, ``dec_err`` and the value
  written to ``MAX_ITER``, one hex line each

The noisy frames are BPSK codewords of random information bits through AWGN.
Their LLRs are the channel LLR scaled by 4 (by 8 for ``etcheck``), rounded and
saturated to [-127, 127]. The frames are listed below.

==========  ==========================================  ========  ==========  =======
Name        Content                                     MAX_ITER  Iterations  dec_err
==========  ==========================================  ========  ==========  =======
clean       correct signs, magnitudes 48 to 127         20        1           0
noisy       AWGN at 2.0 dB                              20        8           0
maxzero     the ``noisy`` frame                         0         1           1
hard        AWGN at 1.5 dB                              20        20          1
nonconv     uniform random values                       63        43          1
workload    AWGN at 1.5 dB, holds in iteration 20       20        20          0
etcheck     AWGN at 2.0 dB, every parity even as read   20        8           0
            in iteration 6
==========  ==========================================  ========  ==========  =======

11. Generators and Model
------------------------

``tools/ldpc_code.py`` builds the base matrix and the read order, checks the
girth and the encoder, prints the stall counts, and writes
``model/ldpc_table.py`` and ``rtl/csd_ldpc_code_pkg.sv``. With ``--rst`` it
also prints the shift tables of section 1. ``model/ldpc.py`` holds the encoder,
the decoder, the iteration clamp and the stall model, and the decoder follows
sections 3, 4, 6 and 7 bit for bit.

The package was compiled with Verilator (lint, and a simulation that printed
every function value, compared with the model) and synthesized with Yosys
through ``read_slang``. The girth check was seen to report 4 on a base matrix
with a forced 4-cycle, and the stall model was seen to report stalls for a
schedule whose pass order was rotated in every second layer. The comparison of
the decoder RTL with the model is outside these generators.
