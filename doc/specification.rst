==================================================
csd_decoder Chirp-Shift Downlink Decoder
==================================================

Block Overview
==============

1. Design
---------

The block ``csd_decoder`` decodes the downlink of a low-Earth-orbit IoT
terminal. Complex 12-bit samples arrive from the RF front end at 3.84 MS/s, two
per chip. Each symbol's 1,024 samples are stored raw, then dechirped, zero-padded
and transformed to 1,024 bins. A bin scan forms 8-bit max-log metrics for the
symbol's nine bits and a fractional peak offset, which a Doppler loop uses to
retune the reference oscillator before the next symbol. Metrics of one frame
fill one half of the posterior memory, and a layered min-sum decoder recovers
the 1,024 information bits of the rate-1/2 LDPC codeword. Decoded words leave on
a 32-bit valid/ready stream to the MAC. Configuration and status use a
daisy-chained register ring on its own clock.

The block is built flat, as one level, in IHP SG13G2 with eleven kit SRAMs. The
main clock ``clk`` runs at 122.88 MHz (8.138 ns), 32 times the sample rate, so
one symbol lasts 32,768 cycles at the nominal rate. One frame is 228 symbols.
Its first 2,048 metrics are the coded bits of one codeword, and the last four
metrics of symbol 227 are padding.

2. Units and Data Flow
----------------------

The units are listed below in data-flow order. Each has a chapter of its own
later in this document.

=====================  ===============  ==================================================
Unit                   Module           Function
=====================  ===============  ==================================================
Sample port            csd_frontend     captures ``smp_*`` and writes raw samples to the
                                        filling buffer
Reference oscillator   csd_frontend     quadratic-phase NCO with the symbol's frequency
Dechirp mixer          csd_frontend     chip filter and conjugate reference, fused with
                                        the transform's first pass
Transform              csd_frontend     in-place radix-2 DIF, 1,024 points, one butterfly
                                        per cycle
Bin scan               csd_metrics      max-log metrics, peak value, fractional offset
Doppler loop           csd_metrics      second-order loop, one symbol of delay
Metric writer          csd_metrics      16-entry queue into the posterior memory, half
                                        ownership and decode requests
LDPC decoder           csd_ldpc         layered offset min-sum, 16 lanes, 7 register
                                        stages per value
Output stream          csd_ldpc         32 words of hard decisions, ``dec_last``,
                                        ``dec_err``
Register ring node     csd_ring_node    byte-wide packet ring on ``ring_clk``
Register crossing      csd_reg_bridge   request and acknowledge with sequence bit
Register file          csd_reg_file     configuration, status and posterior window
=====================  ===============  ==================================================

Only narrow links join the units. Samples cross at 26 bits per sample, metrics
at one byte per write, and configuration as register fields. The wide buses
(128-bit posterior words, 96-bit messages and 64-bit butterfly data) stay
inside their own unit and channel of the floorplan.

The lane count ``LANES`` sets the decoder's size. Sixteen lanes fill the
posterior memory's 128-bit word exactly, and it is the built value.

3. Clocks, Resets and Modes
---------------------------

The block has two clocks, which are asynchronous to each other.

==========  ==========  ==========  =============================================
Clock       Port        Period      Use
==========  ==========  ==========  =============================================
clk         clk         8.138 ns    every unit except the ring node
ring_clk    ring_clk    33.333 ns   ring node and its side of the crossing
==========  ==========  ==========  =============================================

Setup uncertainty is 3% of each period (0.245 ns and 1.0 ns) and hold
uncertainty is 50 ps. Each domain has its own reset (``rst_n``, ``ring_rst_n``),
asserted asynchronously and released through a two-stage synchronizer. The
effect of a reset of one domain alone is given in the interface specification.

In ``scan`` mode both clocks shift at 25 MHz with ``test_mode`` and ``scan_en``
high. Every flip-flop is on one of eight chains. Chains 0 to 6 are on ``clk``
and chain 7 is on ``ring_clk``. The reset synchronizers are bypassed in
``test_mode``. Clock gates are the kit's ``sg13g2_slgcp_1`` with the test
enable driven by ``scan_en``. They stop the decoder pipeline and the transform
datapath when idle.

4. Memories
-----------

The eleven SRAMs are two-port kit macros. Port A reads (the posterior memory's
port A also takes masked writes) and port B writes. The table gives their use.

==========  =================================  ======  ============================
Memory      Macro                              Count   Word
==========  =================================  ======  ============================
Spectrum    RM_IHPSG13_2P_512x32_c2_bm_bist    4       I and Q, 16 bits each
Posterior   RM_IHPSG13_2P_256x32_c2_bm_bist    4       16 lanes of 8-bit LLRs
Messages    RM_IHPSG13_2P_512x32_c2_bm_bist    3       16 lanes of 6-bit messages
==========  =================================  ======  ============================

Every macro sits behind ``csd_sram_2p``, which registers the read data directly
at the macro output, ties ``A_DLY`` and ``B_DLY`` high and the BIST ports off.
A read issued in cycle t returns its data in cycle t+2. In ``test_mode`` the
wrapper holds both ``MEN`` pins low and loads its output register from its own
inputs, so that scan capture never loads an unknown value.

A read and a write of one address in the same cycle return undefined data in
these macros. The design never issues one, and the units assert it.

The spectrum memory follows the bank split of "Automated Design of Viterbi
Decoder using Specification Parameters" (section on the state metric unit).
Location ``i`` is held in bank ``parity(i)`` at address ``i[9:1]``. The two
operands of a radix-2 butterfly differ in one index bit, so they lie in
different banks under any fixed bit permutation of the index. The transform
keeps element ``e`` at location ``{e[8:0], e[9]}``. The first pass then reads
a chip's two raw samples (locations 2c and 2c+1) and writes its two outputs
(elements c and c+512) to the same two locations, in place.

5. Cycle Budgets
----------------

The table derives the two throughput limits of the specification.

===============================  =================  ===============================
Item                             Limit              Planned
===============================  =================  ===============================
Transform and scan of a symbol   7,000 cycles       512 (first pass) + 9 x 512
                                                    (stages) + drain + scan
Decode, last metric to last      24,000 cycles      20 x 512 reads + stalls +
word accepted                                       fill + 70 output cycles
===============================  =================  ===============================

A symbol lasts 32,768 cycles at the nominal sample rate and 8,192 at the
fastest (one sample per 8 cycles). The transform of symbol k and its scan end
before the first pass of symbol k+1, so the Doppler estimate of symbol k is
applied to symbol k+1. The measured figures are in the unit chapters and in the
verification section.

The decoder reads one posterior word per cycle. An iteration is 16 layers of 4
passes of 8 reads, 512 reads. The largest iteration count that fits the
deadline at 16 lanes is 43, and the register is clamped to it.

6. Timing Budgets
-----------------

At the slow corner (1.08 V, 125 C) the 512x32 macro takes about 6.6 ns from
clock to data and the 256x32 macro about 5.3 ns. With 0.245 ns of uncertainty
and the 5% derate, the 512x32 read path leaves about 0.55 ns at zero skew, so
its output is registered with no logic in between and the macro clock pins
never arrive after their capture registers.

The macros' inputs need about 1.0 ns of hold (data and mask) and 0.85 ns
(address) at the slow corner, against about 0.33 ns of flip-flop
clock-to-output. An earlier macro clock cannot cover that within the 0.6 ns
skew limit, so the macro clock pins are balanced with the flip-flops and the
hold is repaired with delay cells. About 1,700 delay cells (0.026 mm2) are
budgeted.

The port budgets count from the mean clock arrival at the registers. Inputs
``smp_*`` have 3.3 ns, the decoded stream 4.4 ns each way, and the ring ports
half of the ring period. Every port is registered at the boundary.

7. Floorplan
------------

The outline is a 4:3 rectangle at 52% utilization, cells and macros over the
core. The macros take 1.4396 mm2 (seven 512x32 at 0.15065 mm2 and four 256x32
at 0.09627 mm2). The core is derived from the measured cell area after scan,
tree, hold and repair:

    core area = (macro area + cell area) / 0.52,  width = sqrt(4/3 x core area)

With 0.65 to 0.75 mm2 of cells the core is 4.02 to 4.21 mm2, about 2,315 to
2,370 um wide and 1,736 to 1,777 um high. The M low row needs 2,257 um (three
685.49 um macros, two 20 um gaps, a 60 um west gap and a 100 um bridge) plus
halos, so a narrower core is raised as a fault, not absorbed.

The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so nothing
crosses a macro row from south to north except through the gaps. The rows are
given below, from south to north.

==========  =========================================  ===========  ==============
Row         Contents                                   Orientation  Pins face
==========  =========================================  ===========  ==============
S           posterior 0, 1, 2                          MX           up, into C_S
C_S         decoder lanes, rotators, control, output   channel
M low       messages 0, 1, 2                           R0           down, into C_S
M up        spectrum 0, spectrum 1, open to the east   MX           up, into C_N
C_N         front end, metrics, ring node, registers   channel
N           spectrum 2, spectrum 3, posterior 3        R0           down, into C_N
==========  =========================================  ===========  ==============

Spectrum 0 and 2 form buffer 0 and face each other across C_N, as do spectrum 1
and 3 for buffer 1. A west gap of at least 60 um carries the sample link and
the clock to C_N. East of messages 2 and of spectrum 1 the M rows leave a
bridge of at least 100 um, through which posterior 3's port buses reach C_S.
Those buses (about 118 nets) get a register stage at the bridge, counted in the
decoder's 7 stages. Gaps between macros are 20 um and aligned in the two M rows
for the clock and supply. Soft blockages keep cells out of the gap mouths.

The clock pin and ``rst_n`` sit at the southwest corner. The sample pins are on
the southern third of the west edge, the decoded stream on the east edge, and
the ring and scan pins on the north edge east of posterior 3.

8. Clock Tree
-------------

``clk`` enters at the southwest corner. A trunk of large buffers on Metal5 and
Metal4, at double width and spacing, runs east along C_S and north through the
west gap to C_N, with taps about every 300 um. The tree builder forms the
subtree under each tap, with at most 8 sinks per driver for the kit's fanout
limit. At least 3,000 flip-flops need three levels under the trunk.

A serial trunk delays its far taps by up to 0.9 ns more than its near ones,
which alone exceeds the 0.6 ns skew limit. Each tap is therefore given a target
arrival equal to the far tap's, with delay buffers at the near taps, and the
gated branches are balanced with the free ones. The planned insertion delay at
the slow corner is about 2.2 ns (pin 0.15, trunk 0.9, three levels 0.6, cluster
0.2, clock gate 0.3), against the 3.0 ns limit. ``ring_clk`` enters on the north
edge and has a small tree of its own.

9. Power Grid
-------------

The grid uses Metal1 rails, TopMetal1 vertical stripes and TopMetal2 horizontal
stripes over the whole core. Over each SRAM, Metal5 horizontal stripes join the
macro's Metal4 supply pins to TopMetal1. Signals use Metal1 to Metal5 only.
Each rail has five supply taps on TopMetal2, which are its only pins: three on
the south edge near x = W/6, W/2 and 5W/6, and two on the west edge near the
height of C_N.

The peak load is a full decode overlapping the next frame's transforms. At 1.25
times that power the static drop must stay within 2% per rail. Static drop
scales with current, so the limit at the workload's own power is 1.6% (19.2 mV
at 1.2 V). The block is flat, so the whole budget belongs to this level. The
sign-off power window is the overlap printed by the workload run. Every supply
wire and via must carry under 70% of the technology's DC current limit at 1.25
times the peak.

10. Verification
----------------

A Python reference model (``model/``) is bit-exact with the RTL for every unit:
the modulator and channel used for test input, the sample store, oscillator,
chip filter and transform (``frontend.py``), the bin scan, Doppler loop and
metric writer (``metrics.py``), and the LDPC encoder and layered decoder
(``ldpc.py``). The generators in ``tools/`` write the testbench's cases into
``tests/cases`` from fixed seeds.

The self-checking testbench (``tb/``) drives only the block's ports. Its runs
are listed below. Together they take about 12 s of simulation.

==========================  =======================================================
Run                         Content
==========================  =======================================================
fe_basic                    symbols through the front end, peak value and loop
                            frequency read by register against the model
fe_pos49                    +49 kHz channel, start value 1.5 kHz off (R2)
fe_neg49_step               -49 kHz channel and a frequency step between two
                            symbols (R2, R3)
dec_clean                   clean frame loaded through the ring window, gaps
                            between ring bytes, window reads of the half in
                            decode that meet a pending write-back, and a
                            symbol's metric burst late in a one-iteration decode
                            (at most one slot in 32 reads)
dec_noisy                   noisy frame, random ``dec_ready``
dec_hard                    frame that fails at 20 iterations, long stalls of
                            ``dec_ready``
dec_nonconv                 random frame at MAX_ITER 63 (clamped to 43) with a
                            MAX_ITER write during the decode (R8)
reset_main                  main reset during a window write in a decode, access
                            in the first cycle after it (R1)
reset_ring                  ring reset at several handshake phases, access in the
                            first cycle after it (R1)
ownership                   half claims, refused writes and starts, front-end
                            frame against a ring-owned half (second review case 4)
workload                    20-iteration decode overlapping the front end's
                            transforms, prints the cycle figures and the overlap
                            window for power (R9)
full_frame                  228 symbols through the front end and the decoder,
                            posterior compared with the model (R5)
==========================  =======================================================

The project's own scripts check the netlists and the layout where the
sign-off command does not. They are listed below, and ``make signoff`` runs
them after the sign-off run.

==========================  =======================================================
Script                      Check
==========================  =======================================================
four_state                  four-state simulation of the RTL, the synthesized and
                            the final netlist from reset, with no control output
                            unknown after reset
scan_shift                  shift through all eight chains of the final netlist in
                            the order stitched at placement, one capture, and shift
                            out with no unknown value (R7)
clock_report                insertion delay and skew of ``clk`` over every sink,
                            SRAM clock pins included, at the slow and fast corners
                            (R10)
current_density             supply current density at 1.25 times the workload
                            against 70% of the DC limit, with drop and density
                            maps (R9)
check_floorplan             outline, utilization, macro rows, pins and scan chain
                            ends against the floorplan of section 7
==========================  =======================================================

11. RTL Freeze
--------------

The RTL is frozen at commit 8b77cf2. Later changes to ``rtl/`` need a reason
from a sign-off or flow report, a review finding or a failing test, given in
their commit. The table gives the size at the freeze.

==================================  =====================  ======================
Quantity                            Value                  Source
==================================  =====================  ======================
Cells after synthesis               38,426 (6,005 flops)   synthesis, without the
                                                           buffers ABC inserts
Cell area after synthesis           0.5746 mm2             synthesis
Macro area                          1.4396 mm2             eleven SRAMs
Core at 52% and 4:3, growth 1.38    4.281 mm2              floorplan
Die                                 2,440 x 1,830 um       floorplan, 20.16 um
                                                           margin
Cell area after routing             0.8278 mm2, 50,739     run full-3
                                    cells
==================================  =====================  ======================

.. include:: spec/frontend.rst

.. include:: spec/metrics.rst

.. include:: spec/ldpc.rst
