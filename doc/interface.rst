=========
Interface
=========

1. Ports
--------

The block ``csd_decoder`` has three functional interfaces, each on its own
edge: the sample stream from the RF front end on the main clock, the decoded
stream to the MAC on the main clock, and the register ring on ``ring_clk``.
Every input except ``dec_ready`` is registered at the boundary, and every
output comes from a flip-flop. ``dec_ready`` steers the output stream in the
cycle in which it is sampled. The ports are listed below. Budgets count from
the mean clock arrival at the port registers, and a reset value holds while
the domain is in reset and until the logic first drives the port.

==================  ===  =====  ==========  ===================  ==============
Port                Dir  Width  Clock       Budget in ``func``   Reset value
==================  ===  =====  ==========  ===================  ==============
``clk``             in   1                  8.138 ns period
``rst_n``           in   1      async       asserted low
``smp_valid``       in   1      clk         input 3.3 ns
``smp_sof``         in   1      clk         input 3.3 ns
``smp_i``           in   12     clk         input 3.3 ns
``smp_q``           in   12     clk         input 3.3 ns
``dec_valid``       out  1      clk         output 4.4 ns        0
``dec_data``        out  32     clk         output 4.4 ns        undefined
``dec_last``        out  1      clk         output 4.4 ns        0
``dec_err``         out  1      clk         output 4.4 ns        0
``dec_ready``       in   1      clk         input 4.4 ns
``ring_clk``        in   1                  33.333 ns period
``ring_rst_n``      in   1      async       asserted low
``ring_in_valid``   in   1      ring_clk    input 16.67 ns
``ring_in_data``    in   8      ring_clk    input 16.67 ns
``ring_out_valid``  out  1      ring_clk    output 16.67 ns      0
``ring_out_data``   out  8      ring_clk    output 16.67 ns      0x00
``test_mode``       in   1      static      held low
``scan_en``         in   1      static      held low
``scan_in``         in   8      static      ignored
``scan_out``        out  8      static      no meaning           0x00
==================  ===  =====  ==========  ===================  ==============

In ``scan`` mode both clocks shift at 40 ns, ``test_mode`` and ``scan_en`` are
high, and every scan port has 12 ns. Scan insertion connects ``scan_in[k]`` and
``scan_out[k]`` to chain ``k``. Chains 0 to 6 are on ``clk`` and chain 7 is on
``ring_clk``.

2. Resets
---------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. A domain therefore leaves reset at the second
rising edge of its clock after the reset pin rises, and the third rising edge
is the first at which its ports take a transfer. For the ring this means that
``ring_in`` is ignored up to and including the second ``ring_clk`` edge after
``ring_rst_n`` rises. In ``test_mode`` the synchronizers are bypassed.

A main reset alone stops the front end and the decoder, drops ``dec_valid``,
abandons the frame in delivery without resuming it, and returns the register
file to the reset values of section 5. The ring node keeps forwarding at its
normal latency and answers accesses with the error flag (section 6.3). The
posterior and spectrum memories keep their contents.

A ring reset alone clears the ring node and abandons a held register access.
Decoding, the sample stream and the decoded stream keep running, and no
register changes except through an access that the main side had committed
before it saw the request fall (section 7).

3. Sample Stream
----------------

A sample is taken in every ``clk`` cycle in which ``smp_valid`` is high. Samples
may arrive at most once every 8 cycles, and nominally once every 32.
``smp_i`` and ``smp_q`` are 12-bit two's complement values. ``smp_sof`` high
with ``smp_valid`` marks sample 0 of a frame. A frame is 228 symbols of 1,024
samples, and symbols are counted from ``smp_sof``. After sample 1,023 of
symbol 227 the front end ignores samples until the next ``smp_sof``.

Samples are taken only while ``CONTROL.fe_enable`` is 1. Clearing it ends the
frame in progress, and the symbol that was filling is dropped. A ``smp_sof``
inside a frame starts a new frame at symbol 0 and drops the symbol that was
filling. A frame that ends before symbol 227 keeps its half of the posterior
memory owned by the front end, undecoded, until the next frame takes it over
or a main reset.

4. Decoded Stream
-----------------

Each decoded frame leaves as 32 words. A word transfers in every ``clk`` cycle
in which ``dec_valid`` and ``dec_ready`` are both high. Once ``dec_valid`` is
high it stays high, with ``dec_data``, ``dec_last`` and ``dec_err`` unchanged,
until the word transfers. ``dec_ready`` may change in any cycle and has no
effect while ``dec_valid`` is low.

Bit ``k`` of word ``m`` is information bit ``32m + k``. ``dec_last`` is high
with word 31 only. ``dec_err`` has the same value on all 32 words of a frame,
and it is 1 when the decode ended at its iteration limit without a valid
codeword. The frame's half of the posterior memory is free, and DECODE_RESULT
and DECODE_CYCLES show the decode, from the second cycle after word 31
transfers.

5. Registers
------------

The registers are 32 bits wide and sit in the main domain. Bits not listed read
as 0 and are ignored on writes. The register map is given below. RO registers
answer a write with the error flag, and WO registers answer a read with it.

======  ==================  ======  ============  =================================================
Addr    Name                Access  Reset         Fields
======  ==================  ======  ============  =================================================
0x00    ID                  RO      0xC5D0_0010   0xC5D0_0000 plus ``LANES``
0x01    CONTROL             RW      0x0000_0002   [0] fe_enable, [1] loop_enable
0x02    START_FREQ          RW      0x0000_0000   [23:0] signed start frequency word
0x03    START_RATE          RW      0x0000_0000   [15:0] signed start rate word
0x04    MAX_ITER            RW      0x0000_0014   [5:0] iteration limit
0x05    STATUS              RO/W1C  0x0000_0000   see below
0x06    WIN_ADDR            RW      0x0000_0000   [9:0] posterior quarter-word address
0x07    WIN_DATA            RW                    [31:0] posterior quarter-word at WIN_ADDR
0x08    HALF_CMD            WO                    see below
0x09    LOOP_FREQ           RO      0x0000_0000   [23:0] current loop frequency word
0x0A    LAST_SYMBOL         RO      0x0000_0000   [8:0] value, [23:16] fractional offset
0x0B    DECODE_RESULT       RO      0x0000_0000   [5:0] iterations, [8] error, [9] half,
                                                  [31:16] stall cycles
0x0C    DECODE_CYCLES       RO      0x0000_0000   [15:0] decode start to last word accepted
0x0D    TRANSFORM_CYCLES    RO      0x0000_0000   [15:0] last sample to end of bin scan
======  ==================  ======  ============  =================================================

The frequency word is the NCO phase step per chip, in cycles times 2^24, so one
LSB is 0.1144 Hz. The unit of START_RATE and the format of the fractional
offset are given in the metrics chapter. MAX_ITER is stored as written and
clamped by the decoder.

STATUS holds the bits below. Writing 1 to a sticky bit clears it, and every
other bit of a STATUS write is ignored. A STATUS write never answers with the
error flag.

=====  ==================  ===========================================
Bit    Name                Meaning
=====  ==================  ===========================================
0      overrun             sticky, a front-end frame was dropped (W1C)
1      claim_refused       sticky, a HALF_CMD claim was refused (W1C)
2      ldpc_busy           the decoder is decoding or delivering
3      fe_in_frame         the front end is inside a frame
5:4    half_owned          bit 4 + h: half h is owned by the front end or ring
7:6    ring_owns_half      bit 6 + h: half h is owned by the ring
8      fe_overflow         sticky, a symbol found no free buffer (W1C)
=====  ==================  ===========================================

WIN_ADDR selects a quarter of a 128-bit posterior word. Bit 9 is the half, bits
8:4 the block column, bits 3:2 the word and bits 1:0 the quarter ``q``. Byte
``k`` of WIN_DATA (bits ``8k+7:8k``) is lane ``4q + k``. Every WIN_DATA access
that completes without the error flag adds 1 to WIN_ADDR, which wraps from
0x3FF to 0x000. A WIN_DATA read is always allowed. A WIN_DATA write stores all
four bytes and is refused while the addressed half is not owned by the ring.

HALF_CMD takes one command per write. Exactly one of bits 1 to 3 must be set,
or the write is refused without a command. The commands are given below.

=====  =========  ===========================================================
Bit    Command    Accepted when
=====  =========  ===========================================================
0      half       selects the half for the command
1      claim      the half is free; it becomes ring-owned
2      start      the half is ring-owned; its decode is requested
3      release    the half is ring-owned and not being decoded; it becomes free
=====  =========  ===========================================================

DECODE_CYCLES and the stall cycles of DECODE_RESULT saturate at 0xFFFF.

TRANSFORM_CYCLES counts ``clk`` cycles from the front end's acceptance of the
last sample of a symbol (two cycles after that sample is on ``smp_*``) to the
end of the next bin scan to finish. At the allowed sample rate (at most one
sample per 8 cycles) that is the same symbol's scan. It saturates at 0xFFFF
and holds the latest count.

6. Register Ring
----------------

6.1 Packets
~~~~~~~~~~~

The ring carries packets of 6 bytes, one byte in each ``ring_clk`` cycle in
which ``ring_in_valid`` is high. Bytes of one packet may have idle cycles
between them, but packets never interleave. The packet bytes are given below.

======  ==================================================================
Byte    Content
======  ==================================================================
0       header: [7] response, [6] write, [5] error, [4] reserved 0,
        [3:0] hop count
1       register address
2 to 5  data, most significant byte first
======  ==================================================================

The error bit is set only in responses. Read requests carry 4 data bytes that
are ignored and echoed. A response has hop count 0, the request's write bit and
address, and as data the read value, or the request's own data bytes for a
write and for every response with the error flag.

6.2 Forwarding
~~~~~~~~~~~~~~

A request with a hop count above 0 is forwarded with the hop count decreased by
1, and a response is forwarded unchanged. Forwarding has a fixed latency of 7
cycles. A byte on ``ring_in`` in cycle ``n`` is on ``ring_out`` in cycle
``n + 7``, and idle cycles inside a packet are kept. ``ring_out_valid`` is low in every cycle
that carries no byte.

6.3 Accesses
~~~~~~~~~~~~

A request with hop count 0 is for this node. The node takes it from its header
on and does not forward it. After the last byte the access crosses to the main
domain, and the node later sends one response. For a register other than
WIN_DATA, on an idle ring, the response header is on ``ring_out`` 8 or 9 cycles
after the last request byte was on ``ring_in``, depending on how the two clocks
and the synchronizers line up. A WIN_DATA access takes longer by the time the
posterior port needs. With the decoder idle that is 8 ``clk`` cycles for a read
and a write (specification, section 5.1). During a decode a read takes up to
about 55 ``clk`` cycles: up to 15 cycles blocked on a pending write-back, up to
31 cycles of waiting, the slot itself, and 5 cycles from the grant to the
acknowledge (sections 7 and 8). A write during a decode goes to the other half,
which has no pending write-back, so it takes up to 38 cycles. A refused write
is answered in the cycle after the main side sees it.

A response is sent as six back-to-back bytes between forwarded packets. It
starts only when no packet is partly received and ``ring_in`` has carried no
byte that the node forwards for six cycles, in cycles ``k - 5`` to ``k``. Its
header is then on ``ring_out`` in cycle ``k + 2``, and a byte arriving in cycle
``k + 1`` leaves right after the response. A request that is refused while an
access is held counts as forwarded, because its bytes leave in their own
slots. A ring that never has such a gap holds the response back.

The node holds one access at a time. Let the last byte of its response be on
``ring_out`` in cycle ``m``. A request for the node whose header arrives after
the header of the held request and before cycle ``m - 1`` is not stored. It
leaves in its own byte slots, 7 cycles later like a forwarded packet, as an
error response (header 0xA0 for a read, 0xE0 for a write) with its address and
data unchanged. A header in cycle ``m - 1`` or later is taken as a new access.

The access is answered with the error flag at once, with no crossing, when the
main domain is not seen out of reset at the request's last byte. On an idle
ring the header of that response is on ``ring_out`` 4 cycles after the last
request byte was on ``ring_in``. An access whose header arrives after
``rst_n`` has risen, while the node holds no other access, is executed. The
causes of an error response are listed below. An access with an error
response changed nothing, except in the last case.

==============================================  ==========================
Cause                                           Effect
==============================================  ==========================
address 0x0E to 0xFF                            none
write to an RO register, read of HALF_CMD       none
HALF_CMD write without exactly one command      no command
HALF_CMD command refused by the metrics unit    none
WIN_DATA write to a half the ring does not own  no write, WIN_ADDR kept
request while an access is held                 none
main domain in reset at the last byte           none
main reset while the access is held             see section 7
==============================================  ==========================

7. Register Crossing
--------------------

The node passes an access to the main domain by a request and acknowledge
handshake, with two-stage synchronizers in each direction. The request
registers (write bit, address, data) are loaded before the request rises and
hold until the next access. They have no reset, so the main side can never
sample them while a reset changes them. The reply registers (error flag, read
data) are likewise free of reset. Each request carries a sequence bit, which
toggles at every request and is echoed with the acknowledge. The node accepts
only an acknowledge whose sequence bit matches its own request, and it raises a
request only while the synchronized acknowledge is low.

The main side executes an access only while the synchronized request is high.
Every side effect (a register write, a W1C clear, a half command, the posterior
port taking a window access, a WIN_ADDR step) happens in such a cycle, the
commit, and the acknowledge rises in the cycle of the commit or after it. A
WIN_DATA access that posterior port A takes is acknowledged 5 cycles after its
grant. A WIN_DATA write that the port has taken is written whatever the ring
does, 2 cycles after its grant; the table below gives the outcome of a main
reset before then. Its acknowledge comes only once the macro holds the word, so
a write with a normal response is always in the memory. A window access that
was abandoned still waits for its return before the main side takes the next
access. The main side reports itself alive four ``clk`` cycles after its reset
ends, and from then on it executes only requests that rose after it had seen
the request low. A request that is already high at that point was raised before
or during the reset. It is answered with the error flag and never executed.

The outcome of a reset while the node holds an access is given below for every
phase of the handshake.

+---------------------------------------------------+----------------------------------+
| Event                                             | Outcome                          |
+===================================================+==================================+
| ring reset, request not yet seen by the main side | not executed, no response        |
+---------------------------------------------------+----------------------------------+
| ring reset after the main side took the request   | abandoned, or committed in the   |
|                                                   | few ``clk`` cycles before the    |
|                                                   | main side sees the request fall  |
|                                                   | (no response either way)         |
+---------------------------------------------------+----------------------------------+
| main reset before the main side took the request  | not executed, error response     |
+---------------------------------------------------+----------------------------------+
| main reset after the port took a WIN_DATA write,  | not executed, error response;    |
| before it wrote the word                          | a reset asserted late in the     |
|                                                   | cycle before the write's clock   |
|                                                   | edge can leave the word written  |
|                                                   | or undefined (specification,     |
|                                                   | section 5.1)                     |
+---------------------------------------------------+----------------------------------+
| main reset after the acknowledge was seen         | executed, normal response        |
+---------------------------------------------------+----------------------------------+
| main reset between commit and acknowledge seen    | executed before the reset, error |
| (for a WIN_DATA write, between the word written   | response                         |
| and the acknowledge seen)                         |                                  |
+---------------------------------------------------+----------------------------------+
| main reset that ends before the request rises     | executed after the reset, normal |
|                                                   | response                         |
+---------------------------------------------------+----------------------------------+

The node gives a held access up with the error flag only after the main side
has read as not alive in four consecutive ``ring_clk`` cycles. A shorter gap may
be a reset that ended before the request rose, which the main side then
executes normally. When ``rst_n`` stays low long enough, the error response
header is on ``ring_out`` 7 ``ring_clk`` cycles after ``rst_n`` falls (8 when a
synchronizer resolves late). After a shorter main reset the error response
comes from the main side once it is alive again.

An access may follow a ring reset with its header in the third ``ring_clk``
cycle after ``ring_rst_n`` rises. It is executed normally, and no acknowledge
of the abandoned access can answer it.

The sequence check and the wait for a low acknowledge are guards. In normal
operation the request stays low for at least 8 ``ring_clk`` cycles between two
accesses, which is longer than the acknowledge needs to fall, so neither guard
ever refuses an acknowledge.

8. Conflicts
------------

The outcome wherever two requests can meet on one address or resource is given
below. Rules of other units are stated here as they apply at the ports, and
their chapters give the detail.

=============================================  ===================================================
Meeting                                        Outcome
=============================================  ===================================================
Posterior port A, several users in one cycle   Fixed priority: decoder read, output reader, ring
                                               window, metric writer.
Posterior port A, a window access or metric    After 31 cycles of waiting it takes the next slot,
write waiting                                  so each gets the port once per 32 reads.
Posterior read of a word with a write-back     The read waits until the write-back is written.
pending                                        This holds for decoder and window reads.
Window write to a half being decoded           Refused with the error flag. A ring-owned half
                                               leaves the ring's ownership at its start command
                                               and is free again once its last word is delivered.
Window read of a half being decoded            Returns the value at the time of the read.
Window write followed by a window read         Window accesses are served in order, so the read
                                               returns the written value.
Spectrum buffers                               A symbol fills the lowest free buffer. A full
                                               buffer is transformed when the engine is idle and
                                               freed at the end of its bin scan. A symbol that
                                               finds no free buffer is dropped whole and sets
                                               fe_overflow.
MAX_ITER written during a decode               Sampled at decode start, so the running decode
                                               keeps its limit and the next one uses the new
                                               value.
START_FREQ or START_RATE written               Captured at ``smp_sof`` and loaded at the first
                                               pass of that frame's symbol 0. A write after
                                               ``smp_sof`` applies to the next frame.
CONTROL.loop_enable changed                    Applies from the next symbol's loop update.
Ring claim of an owned half                    Refused with the error flag, and claim_refused is
                                               set.
Front-end frame with no free half              The whole frame is dropped and overrun is set.
Frame F not delivered when F+2 needs its half  F+2 is dropped whole, F is kept, and overrun is
                                               set.
Decode requests                                Served in order of arrival, at most one per half.
                                               A front-end request and a ring start in the same
                                               cycle are served front end first.
Second ring request while one is held          Refused in place with the error flag
                                               (section 6.3).
W1C clear and a new event in one cycle         The bit stays set (overrun, claim_refused and
                                               fe_overflow alike).
=============================================  ===================================================
