Bin Scan, Doppler Loop and Metric Writer
========================================

1. Design
---------

The unit ``csd_metrics`` turns each symbol's spectrum into nine soft metrics
and a frequency correction. It watches the last transform stage as it writes
the spectrum, two bins per cycle, and keeps for every bit of the symbol value
the largest magnitude seen with that bit at 0 and at 1. After
``spectrum_done`` it forms the metrics and the peak value, reads the two bins
beside the peak, and derives the fractional offset of the tone. The Doppler
loop turns the offset into the reference frequency of the next symbol. The
metrics enter a queue that writes them into the posterior half owned by the
frame, and a frame's decode is requested once all of its metrics are written.

The unit is built from the modules below.

======================== ===================================================
Module                   Function
======================== ===================================================
``csd_scan``             bin pipeline, metrics, neighbour reads, divider
``csd_scan_magnitude``   magnitude estimate, two register stages
``csd_scan_maxima``      18 per-bit maxima behind a clock gate
``csd_doppler``          start values, loop filter, ``ref_freq``
``csd_metric_writer``    16-entry metric queue into the posterior memory
``csd_half_owner``       owner of each posterior half, decode requests
======================== ===================================================

2. Bin Scan
-----------

2.1 Magnitude
~~~~~~~~~~~~~

Each bin's magnitude is estimated without multipliers. With ``M`` the larger
and ``m`` the smaller of ``|I|`` and ``|Q|``, the estimate is
``max(M, M - (M >> 3) + (m >> 1))``. The absolute values are ones'
complements, so a negative component reads one LSB low. The result is an
unsigned 16-bit value of at most 44,055. Against the true magnitude its error
lies between -3.0% and +0.8%.

2.2 Bit Maxima
~~~~~~~~~~~~~~

Symbol value ``v`` (0 to 511) lies at bin ``2v``, so only even bins take part.
For every bit ``b`` (0 to 8, 0 is the LSB of ``v``) the scan keeps ``max0_b``,
the largest magnitude over values with bit ``b`` at 0, and ``max1_b`` over
values with bit ``b`` at 1. The first value bin of a symbol replaces the
previous symbol's maxima. Bins may arrive in any order, and both bins of a
cycle are taken.

2.3 Metrics
~~~~~~~~~~~

The metric of bit ``b`` is

``metric_b = clamp((max0_b - max1_b) >>> 3, -127, 127)``

in 8-bit two's complement, positive when the bit is more likely 0. The
arithmetic shift rounds toward minus infinity, so a metric is negative exactly
when ``max1_b > max0_b``. Metric index ``i = 9 s + b`` belongs to symbol
``s`` of the frame and is coded bit ``i`` of the codeword.

The shift of 3 is derived from the noise at the input level that the receiver
holds ahead of the block. At 362 LSB rms per component, which is 12 dB below
full scale, a bin carries 77.5 LSB rms of noise per component, and the shift
places that noise at about 10 metric LSB. The reference models of the chain and of
the LDPC decoder (20 iterations) decoded 20 frames at each of two Es/N0
levels, with the noise near that input level, for every shift from 0 to 5.
The frame errors are given below. Shifts 2 to 4 did equally well, and 3 is the middle of
that range.

=========== === === === === === ===
Es/N0       0   1   2   3   4   5
=========== === === === === === ===
10.5 dB     8   4   2   2   2   12
11 dB       2   0   0   0   0   2
=========== === === === === === ===

A difference of 1,016 saturates a metric. In the model every metric of a
noise-free symbol saturates from an input amplitude of 180 LSB, for all
values.

2.4 Peak Value and Fractional Offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit ``b`` of the peak value ``v*`` is 1 when ``max1_b > max0_b``. This is the
hard decision of the nine metrics, and it equals the value of the largest bin
unless two values tie exactly. The scan then reads bin ``2v* - 1`` (bin 1,023
for ``v* = 0``) and bin ``2v* + 1`` through the front end's neighbour port and
takes their magnitudes ``A-`` and ``A+``. The fractional offset is

``frac = clamp(trunc(128 (A+ - A-) / (A+ + A-)), -127, 127)``

with ``frac = 0`` when ``A+ + A- = 0``. It is a signed 8-bit value in units of
1/128 of a bin of the 1,024-bin grid (14.65 Hz, or 128 LSB of the frequency
word), positive when the tone lies above bin ``2v*``. An 8-step restoring
division forms the quotient, and ``trunc`` rounds toward zero.

For a rectangular window the ratio equals the offset exactly. The chip filter
of the front end tapers the window by an amount that depends on ``v``, and the
front end model gives a detector slope between 0.75 and 1.25 (mean 0.96) over
all 512 values for offsets up to 0.8 bin. Every value reads ``frac = 0`` at
zero offset.

2.5 Timing
~~~~~~~~~~

The scan runs for a fixed number of cycles after ``spectrum_done``, given
below for ``spectrum_done`` in cycle ``t`` and a queue that is not full.

================ ==========================================================
Cycle            Step
================ ==========================================================
t + 4            last bin in the maxima, front-end frame claim (section 5)
t + 5 to t + 13  metrics of bits 0 to 8, one queue push per cycle
t + 14, t + 15   ``nbr_rd_en`` for bins ``2v* - 1`` and ``2v* + 1``
t + 17, t + 18   ``nbr_rd_valid`` (front-end latency 3)
t + 21 to t + 28 division
t + 29           ``last_value`` and ``last_frac`` updated
t + 30, t + 31   rate step and frequency step of the loop
t + 32           ``scan_done``
================ ==========================================================

A push that finds the queue full holds the scan until an entry leaves, and
every later step moves by the wait. The front end takes 5,703 cycles from the
acceptance of a symbol's last sample to ``spectrum_done``, so the scan ends
5,735 cycles after that sample, inside the budget of 7,000.

The scan expects no bin and no ``pass_start`` between ``spectrum_done`` and
``scan_done``, and the front end starts no pass before ``scan_done``.
Assertions in the unit check that no bin arrives from cycle t + 4 to
``scan_done`` and that no symbol-0 load falls on a loop step.

3. Doppler Loop
---------------

3.1 Formats
~~~~~~~~~~~

The loop works in the units of ``ref_freq``, the NCO phase step per chip in
cycles times 2^24 (0.1144 Hz per LSB, 16,384 LSB per bin). The formats are
listed below.

================ ====== ================================================ ==============
Quantity         Bits   Unit                                             Range
================ ====== ================================================ ==============
``ref_freq``     24     frequency word, signed                           ±960 kHz
``START_FREQ``   24     frequency word, signed                           ±960 kHz
``START_RATE``   16     2^-8 LSB per symbol, signed (1.676 Hz/s)         ±54.9 kHz/s
frequency ``F``  32     2^-8 LSB, signed, wrapping                       ±960 kHz
rate ``R``       20     2^-8 LSB per symbol, signed, saturating          ±878 kHz/s
``frac``         8      1/128 bin (128 LSB), signed                      ±127
================ ====== ================================================ ==============

A rate of 600 Hz/s is ``START_RATE = 358``. The frequency wraps like the NCO
phase, since a step of 2^24 is a whole cycle per chip.

3.2 Loop Filter
~~~~~~~~~~~~~~~

After each symbol's scan the loop applies, with ``e = frac``,

``R <- sat20(R + e * 2^5)``

``F <- F + R + e * 2^11``

where the frequency step uses the rate just updated. With CONTROL.loop_enable
at 0 the rate is left alone and ``F <- F + R``, so the frequency follows the
start value and the start rate. loop_enable is sampled once per symbol, at the
rate step. The front end reads ``F[31:8]`` as ``ref_freq``.

In bins per symbol the gains are ``Kp = 2^-4`` and ``Ki = 2^-10``. The
estimate from symbol ``k`` is applied to the dechirp of symbol ``k + 1``,
because the front end samples ``ref_freq`` at the next ``pass_start`` and
starts no pass before ``scan_done``. With that delay the characteristic
polynomial is ``z^2 - (2 - Kp - Ki) z + (1 - Kp)``, with real roots at 0.974
and 0.963. For a detector slope of 1 the one-sided noise bandwidth is 76 Hz,
or 0.020 of the symbol rate of 3,750 Hz. The integrator tracks a frequency
ramp with no steady error, and START_RATE removes most of it in advance.

3.3 Start Values
~~~~~~~~~~~~~~~~

START_FREQ and START_RATE are captured in the cycle of ``frame_sof``. They are
loaded into ``F`` (as START_FREQ times 2^8) and ``R`` only when symbol 0 of
that frame starts its first pass, that is, on ``pass_start`` with
``pass_symbol = 0``. ``ref_freq`` is the captured START_FREQ while
``pass_symbol`` is 0 and ``F[31:8]`` otherwise.

When frames follow each other closely, ``frame_sof`` of frame F+1 can arrive
while symbol 227 of frame F is in its first pass. Symbol 227 then keeps the
loop frequency of frame F, and its scan still updates ``F`` and ``R``. The load
at symbol 0 of frame F+1 replaces that update, so frame F+1 starts from its
own captured values. A register write to START_FREQ or START_RATE after
``frame_sof`` affects the next frame only.

3.4 Pull-in and Tracking
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``run_chain`` in the reference model (modulator,
front end, scan and loop) over frames of 228 random symbols. "Pull-in" counts
the symbols until the frequency error first falls below the stated bound.
The noise-free frames use an amplitude of 1,500 LSB and start values
1.5 kHz above and below the channel (RATE is START_RATE). The noisy frames use an
amplitude of 50 LSB, noise set for the stated Es/N0, the four sign
combinations of a ±49 kHz offset and a ±600 Hz/s ramp, start values 1.5 kHz
above or below the channel, and START_RATE = 0, so the loop learns the ramp.

========================================= ====== ===== ============= ============
Case                                      Frames Slips Pull-in       Error after
                                                       (symbols)     symbol 100
========================================= ====== ===== ============= ============
No noise, +49 kHz, +600 Hz/s, RATE 358    2      0     23 (< 200 Hz) 154 Hz max
No noise, -49 kHz, -600 Hz/s, RATE -358   2      0     23 (< 200 Hz) 152 Hz max
No noise, ±49 kHz, ±600 Hz/s, RATE 0      2      0     23 (< 200 Hz) 153 Hz max
Es/N0 12 dB                               40     0     28 (< 300 Hz) 119 Hz rms
Es/N0 11 dB                               40     0     32 (< 300 Hz) 148 Hz rms
Es/N0 10.5 dB                             40     0     36 (< 300 Hz) 168 Hz rms
Es/N0 10 dB                               40     0     40 (< 300 Hz) 196 Hz rms
Es/N0 9.5 dB                              40     0     44 (< 300 Hz) 243 Hz rms
Es/N0 9 dB                                40     1     50 (< 300 Hz) 305 Hz rms
Es/N0 8.5 dB                              40     2     70 (< 300 Hz) 385 Hz rms
Es/N0 8 dB                                40     3     79 (< 300 Hz) 456 Hz rms
========================================= ====== ===== ============= ============

Pull-in figures of the noisy cases are medians over the frames without a
slip, and the rms error excludes slipped frames. The largest pull-in from
12 dB to 10.5 dB was 44, 55 and 57 symbols. A noise-free pull-in from 1.5 kHz
overshoots by about 230 Hz, which the integrator removes slowly, and the error
stays below 50 Hz from about symbol 160. A residual of 230 Hz is 0.12 bin and
costs less than 0.1 dB of peak magnitude. A slip, where the loop settles a
whole value away, appeared only from 9 dB down, below the level at which the
frames of section 2.3 decode.

3.5 Limits
~~~~~~~~~~

The offset estimate covers one bin (1,875 Hz) on either side of the peak, so
the loop pulls in only from start values within about 1.5 kHz of the channel.
A wrong peak value gives an offset estimate from noise, and at low Es/N0 a
run of them can walk the loop a whole value away, after which every symbol
reads one value off until the next frame's load.

4. Metric Writer
----------------

Each metric is pushed into a first-in first-out queue of 16 entries, tagged
with the half that its frame owns. Indices from 2,048 up (bits 5 to 8 of
symbol 227) are not pushed. Metrics of a frame without a half are not pushed
either. The posterior address follows from the index as given below.

================== ===================================
Field              Value for index ``i``
================== ===================================
``mw_addr[7]``     half of the frame
``mw_addr[6:2]``   block column ``j = i[10:6]``
``mw_addr[1:0]``   word ``w = i[1:0]``
``mw_lane``        ``i[5:2]``
``mw_data``        metric (8-bit two's complement)
================== ===================================

The head entry drives ``mw_valid`` and the write fields from registers, and it
leaves the queue in every cycle in which ``mw_valid`` and ``mw_ready`` are
both high. A push that finds all 16 entries occupied waits (section 2.5).

The queue cannot fill at the legal sample rates. A symbol pushes at most 9
metrics, and symbols end at least 8,192 cycles apart. The decoder leaves at
least one write slot per layer of about 36 cycles while ``mw_valid`` is high,
and a window access of the register ring takes at most one further slot per
layer, so 9 metrics leave within 18 layers (648 cycles). The queue therefore
holds at most 9 entries when the next symbol's metrics arrive, and the depth
of 16 also absorbs a second symbol if the decoder stalls writes for a whole
symbol.

5. Half Ownership and Decode Requests
-------------------------------------

5.1 States
~~~~~~~~~~

Each posterior half has one of the owner states below. ``half_owned`` and
``ring_owns_half`` are decoded from them.

=========== ================================================ ============== ==================
State       Meaning                                          ``half_owned`` ``ring_owns_half``
=========== ================================================ ============== ==================
FREE        no owner                                         0              0
FILLING     a front-end frame is writing metrics             1              0
CLOSING     symbol 227 queued, metrics still in the queue    1              0
RING        claimed by the ring, window writes allowed       1              1
DECODE      decode requested, running or being delivered     1              0
=========== ================================================ ============== ==================

A ring-owned half leaves RING when its decode is started, so window writes to
it are refused from then on. Every event is judged on the state at the start
of its cycle.

5.2 Front-End Frames
~~~~~~~~~~~~~~~~~~~~

A front-end frame claims a half at its first metric, in the cycle ``t + 4``
after ``spectrum_done`` of its symbol 0 (section 2.5). It takes the lowest
FREE half, which becomes FILLING, and all metrics of the frame go to that
half. If no half is FREE the frame is dropped whole. None of its metrics is
written, no decode is requested for it, and the sticky ``overrun`` bit is set.
Its symbols are still transformed and scanned, and update the loop,
LAST_SYMBOL and TRANSFORM_CYCLES.

If symbol 0 of a new frame arrives while the previous frame still holds a half
in FILLING, the new frame takes over that half. The previous frame has lost
its remaining symbols and is never decoded, and any of its metrics still
queued are written before the new frame's, which overwrite them. A frame that
ends before symbol 227 keeps its half FILLING, undecoded, until the next frame
takes it over or a main reset.

After the metrics of symbol 227 are queued the half becomes CLOSING. In the
first cycle in which the queue holds no entry tagged with that half, the half
becomes DECODE and its decode request is queued.

5.3 Ring Commands
~~~~~~~~~~~~~~~~~

A command (``cmd_valid``) must carry exactly one of ``cmd_claim``,
``cmd_start`` and ``cmd_release``. ``cmd_ok`` is high in the next cycle when
the command was accepted and low when it was refused. The outcomes are listed
below.

=========== ======================= ==========================================
Command     Accepted when the half  Effect
=========== ======================= ==========================================
claim       is FREE                 RING
start       is RING                 DECODE, decode request queued
release     is RING                 FREE
=========== ======================= ==========================================

A refused command has no effect. A refused command with ``cmd_claim`` set also
sets the sticky ``claim_refused`` bit. A command with no action bit or more
than one is refused.

5.4 Decode Requests
~~~~~~~~~~~~~~~~~~~

Decode requests are served in order of arrival. Each half has at most one
request outstanding, so two entries hold every case. ``dec_req_valid`` and
``dec_req_half`` show the oldest request and stay until ``dec_req_ready`` is
high in the same cycle. ``dec_done`` with ``dec_done_half`` returns a half in
DECODE to FREE.

5.5 Conflicts
~~~~~~~~~~~~~

Requests that meet on one half or on the request queue are resolved as listed
below.

=============================================== =====================================================
Situation                                       Outcome
=============================================== =====================================================
ring claim of a half that is not FREE           refused, ``claim_refused`` set
front-end claim and ring claim of one half      front end takes it, ring refused, ``claim_refused`` set
in one cycle
front-end request and ring start in one cycle   both queued, front end first
no FREE half at a frame's symbol 0              frame dropped, ``overrun`` set
ring start or release of a half in DECODE       refused
``dec_done`` and a claim of that half in one    claim refused (the half is FREE from the next cycle)
cycle
``overrun_clear`` in the cycle of a new drop    ``overrun`` stays set
``claim_refused_clear`` with a new refusal      ``claim_refused`` stays set
=============================================== =====================================================

Because a frame keeps its half until ``dec_done``, a frame that has not been
delivered when frame F+2 begins leaves no FREE half, and frame F+2 is dropped
while frame F is kept.

6. Ports
--------

The ports of ``csd_metrics`` are listed below. All are synchronous to ``clk``,
and ``rst_n`` is the synchronized main reset.

================================ === ===== ===================================================
Port                             Dir Width Function
================================ === ===== ===================================================
``clk``, ``rst_n``               in  1     main clock and reset
``scan_en``                      in  1     test enable of the maxima clock gate
``frame_sof``                    in  1     sample 0 of a frame accepted, captures start values
``pass_start``                   in  1     first pass of ``pass_symbol`` begins
``pass_symbol``                  in  8     symbol index in the frame
``ref_freq``                     out 24    frequency word for the pass, combinational
``bin_valid``                    in  1     two last-stage bins in this cycle
``bin_index_a``, ``bin_index_b`` in  10    bin numbers
``bin_re_a``, ``bin_im_a``       in  16    I and Q of bin a
``bin_re_b``, ``bin_im_b``       in  16    I and Q of bin b
``spectrum_done``                in  1     all bins of ``spectrum_symbol`` written
``spectrum_symbol``              in  8     symbol index of the spectrum
``nbr_rd_en``                    out 1     neighbour read
``nbr_rd_bin``                   out 10    bin to read
``nbr_rd_valid``                 in  1     neighbour data valid
``nbr_re``, ``nbr_im``           in  16    neighbour I and Q
``scan_done``                    out 1     pulse, spectrum buffer may be released
``cfg_start_freq``               in  24    START_FREQ
``cfg_start_rate``               in  16    START_RATE
``cfg_loop_enable``              in  1     CONTROL.loop_enable
``cmd_valid``                    in  1     HALF_CMD written
``cmd_half``                     in  1     half of the command
``cmd_claim``                    in  1     claim action
``cmd_start``                    in  1     start action
``cmd_release``                  in  1     release action
``cmd_ok``                       out 1     command accepted, one cycle after ``cmd_valid``
``overrun_clear``                in  1     clears ``overrun``
``claim_refused_clear``          in  1     clears ``claim_refused``
``mw_valid``                     out 1     metric write pending
``mw_addr``                      out 8     posterior word address with half bit
``mw_lane``                      out 4     lane of the byte
``mw_data``                      out 8     metric
``mw_ready``                     in  1     write taken in this cycle
``dec_req_valid``                out 1     decode request
``dec_req_half``                 out 1     half to decode
``dec_req_ready``                in  1     request taken
``dec_done``                     in  1     frame delivered or abandoned
``dec_done_half``                in  1     half of ``dec_done``
``overrun``                      out 1     sticky, STATUS[0]
``claim_refused``                out 1     sticky, STATUS[1]
``half_owned``                   out 2     STATUS[5:4]
``ring_owns_half``               out 2     STATUS[7:6], window writes allowed
``loop_freq``                    out 24    ``F[31:8]``, LOOP_FREQ
``last_value``                   out 9     peak value of the last scan
``last_frac``                    out 8     fractional offset of the last scan
================================ === ===== ===================================================

A main reset returns every half to FREE, empties the queue and the request
entries, clears both sticky bits, the start values, ``F`` and ``R``, and stops
a scan in progress, whose ``scan_done`` then never comes.

7. Reference Model
------------------

``model/metrics.py`` is bit-exact with the unit. Its functions are listed
below.

======================== =========================================================
Function                 Result
======================== =========================================================
``magnitude``            estimate of section 2.1
``scan``                 maxima, metrics, peak value and ``frac`` of one spectrum
``DopplerLoop``          ``load`` and ``update`` of section 3, ``word`` = ``F[31:8]``
``rate_word``            START_RATE for a rate in Hz/s
``noise_bandwidth``      one-sided loop noise bandwidth in Hz
``symbol_writes``        queue order of a symbol's writes (address, lane, data)
``frame_posterior``      posterior contents left by a frame
``run_chain``            samples and per-symbol records through modulator,
                         front end, scan and loop
======================== =========================================================
