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
enable driven by ``scan_en``. They stop the decoder pipeline, the transform
datapath and the bin scan maxima when idle, and from release 1.2 eleven more
register groups (section 13.3).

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
inputs, so that scan capture never loads an unknown value. The register then
holds in cycle t+1 the XOR of the wrapper inputs in cycle t, with the port A
address zero-extended, as given below. ``A`` is the address width, 9 for the
512x32 macro and 8 for the 256x32 macro.

=============  ===============================================
Output bits    Value in cycle t+1
=============  ===============================================
``[31:A]``     ``a_wdata ^ b_wdata`` of cycle t
``[A-1:0]``    ``a_wdata ^ b_wdata ^ a_addr`` of cycle t
=============  ===============================================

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
passes of 8 reads, 512 reads. With no other decode ahead of the frame's, the
largest iteration count that fits the deadline at 16 lanes is 43 (chapter
"LDPC Code and Decoder", section 8), and the register is clamped to it.

5.1 Register Access Timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ring access crosses to the main side with the same delay. Its request
rises at the second ``ring_clk`` edge after the edge that samples the last
request byte on ``ring_in``. The main side first sees it in the ``clk`` cycle
that begins at the third ``clk`` edge after that, or one cycle later when a
synchronizer resolves late. Two accesses on an idle ring therefore reach the
main side as far apart as their last request bytes, converted to ``clk``
cycles and rounded either way.

The table gives the main-side events of an access, counted from that first
cycle ``c``, when no other access of the posterior port or the decode request
queue is waiting.

================================================  ===========
Event                                             Cycle
================================================  ===========
HALF_CMD start executed, decode request queued    c
Request taken by an idle decoder                  c + 1
Decoder's first read granted                      c + 5
WIN_DATA access taken by posterior port A         c + 1
Its grant with the decoder idle                   c + 3
Its grant while the decoder reads every cycle     c + 33
Word of a WIN_DATA write in the macro             grant + 2
WIN_DATA access acknowledged                      grant + 5
================================================  ===========

Read ``n`` of a decode is then granted in cycle ``c + 5 + n``, later by one
cycle for every slot that a window access or a metric write has taken. The
grant at ``c + 33`` follows the 31 cycles of waiting of the interface
specification, section 8, and holds for a word with no write-back pending. A
window write is acknowledged along the read return path, so reads and writes
are acknowledged in ``c + 8`` with the decoder idle and in ``c + 38`` while it
reads every cycle. A main reset asserted up to the cycle after the grant (in
``c + 4`` or earlier with the decoder idle) loses the write, and its response
carries the error flag. The reset clears the port's enable register
asynchronously, within the 8 ns maximum delay of the reset path and untimed
against ``clk``, so a reset asserted late in that cycle can still leave the
word written, or undefined where the enable falls inside the macro's hold
window. The response carries the error flag in each of these cases.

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
half of the ring period. Every port except ``dec_ready`` is registered at the
boundary. ``dec_ready`` steers the output stream in the cycle in which it is
sampled.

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

Release 1.1 is signed off with the bench and RTL that ``eco/window_check.patch``
makes of these, in a copy that ``make eco1_sources`` writes. Its ``dec_clean``
run also aims window reads of the half in decode 0, 1, 2 and 3 cycles after
the decoder's read of the same word, from the timing of section 5.1, and
checks each against the model. Release 1.0's RTL fails it at 1 cycle
(runs/eco1.rst).

Release 1.3 is signed off with the bench that ``eco/window_write_bench.patch``
makes of release 1.2's, in a copy that ``make ack_sources`` writes. Its
``reset_main`` run also writes window words across a main reset, 48 times
with the decoder idle and 64 times while the other half decodes, with the
reset falling 1 to 44 cycles after the main side first sees the write and
low for 1 to 12 cycles, and reads each word back. A write answered normally
must be in the memory, and the word must be written exactly when the reset
falls after the macro's write edge (section 5.1). Release 1.2's RTL fails it
with 47 writes answered normally and lost (runs/ack1.rst).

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
Core at 52% and 4:3, growth 1.45    4.370 mm2              floorplan
Die                                 2,464 x 1,848 um       floorplan, 20.16 um
                                                           margin
Cell area after routing             0.8355 mm2, 51,410     run full-5
                                    cells
==================================  =====================  ======================

12. Size
--------

The size of the block is set by the decoder lanes and by the register stages
that each unit needs at 122.88 MHz. The plan estimated about 31,000 placed
cells at 16 lanes. The design is larger, and the figures of this section
replace that estimate. The RTL at the freeze synthesizes to 38,422 logic cells
(0.5745 mm2, 6,002 flip-flops), and run full-5, which adds 516 spare cells,
holds 51,410 cells (0.8355 mm2) after its repair stage.

12.1 Synthesis by Unit
~~~~~~~~~~~~~~~~~~~~~~

The block is synthesized flat. To measure its units, the flow was run again on
the same RTL and settings with every module kept as a level of hierarchy
(``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``), and each module was
counted with the Liberty areas of the slow corner. The table gives the result
by unit. Cells and area leave out buffers, tie cells and delay cells, and each
clock gate is counted with its unit.

===========================  ======  ========  =====  ==========================================
Unit                          Cells  Area um2  Flops  Size set by
===========================  ======  ========  =====  ==========================================
Sample port, buffer control   1,071    15,989    159  pin registers, buffer states, bank swap
                                                      and neighbour reads
Spectrum wrappers (4)           708    12,309    128  32-bit read register and scan capture
                                                      value per macro
Reference oscillator            387     5,398     48  two 24-bit phase accumulators
Transform data path           1,979    31,778    365  two 32-bit words through six pipeline
                                                      stages
Complex multiplier            4,363    48,082    171  17-bit data times 6 Booth digits, 14 rows
                                                      of 28 bits per part
Sine and cosine table           531     4,831     10  129 entries of 22 bits, mapped to logic
Bin scan maxima               3,321    39,161    288  9 bits x 2 maxima x 16 bits, one
                                                      comparator each
Bin scan, other               2,709    37,286    333  two magnitude paths, bin pipeline and
                                                      offset divider
Doppler loop                    781    11,163     93  frequency (32 bits) and rate (20 bits)
                                                      with their start values
Metric writer, half owner     2,522    34,472    351  16 queue entries of 20 bits
Check lanes (16)             14,379   211,566  2,272  142 flip-flops per lane, 72 of them in the
                                                      row queue of 8 x 9 bits
Rotators (2)                  2,624    24,436      0  4 levels x 128 bits of 2:1 selection each
Pipeline control              1,082    25,035    395  word, rotation and message tags of the
                                                      read stages and row queue, rotation copies
Sequencer, tracker, arbiter   2,198    30,557    287  128 pending flags, read order of the code
                                                      package, held port requests
Posterior ports (2)             368    18,028    368  read and write registers of the 128-bit
                                                      posterior word
Decoder SRAM wrappers (7)     1,219    21,330    224  32-bit read register and scan capture
                                                      value per posterior and message macro
Output stream                   588    10,727    145  decisions of one block column (64 bits),
                                                      output word and skid word
Decoder control                 668    11,912    140  window read data, cycle and stall counters
Register ring node              527     8,907    115  5-byte packet line, 32-bit access
Register crossing               239     6,588     96  32-bit data each way, three synchronizers
Register file                   709    10,039     96  configuration fields, transform counters
Reset synchronizers (2)          12       276      4  two stages each
Sum of units                 42,985   619,870  6,088
Block as built, flat         38,422   574,511  6,002
===========================  ======  ========  =====  ==========================================

The dechirp mixer has no row of its own. Its chip filter is part of the
transform data path, and it uses the transform's multiplier and table.

The sum of the units is 11.9% above the flat build in cells and 7.9% in area,
with 86 more flip-flops, because the flat build merges equal registers and
simplifies logic across module boundaries. The shares of the units hold in the
flat build. With each logic cell given to the registers and SRAM inputs that it
drives, the flat netlist gives the front end 21.5% of its cells, the metrics
20.1%, the decoder 54.8% and the register ring 3.6%, against 21.0%, 21.7%,
53.8% and 3.5% in the table. The 38,426 cells of section 11 also count the two
tie cells and two delay cells of the flat netlist.

The decoder is more than half of the logic, and its check lanes alone are a
third. Flip-flops take 51% of the logic area of the flat build. The
pipelines and queues therefore set the size more than the arithmetic does.

12.2 Physical Additions
~~~~~~~~~~~~~~~~~~~~~~~

The table gives what the physical stages of run full-5 add to the synthesized
logic. ``make size_table`` counted it by instance name and cell on the
databases of every stage from synthesis to the repair stage, with the area of
the layout cells. Each cell is counted at the first stage whose database holds
it, and at its final size.

=======================  ============  =======  =========  ========================================
Addition                 Stage           Cells   Area um2  Set by
=======================  ============  =======  =========  ========================================
Logic from synthesis     synthesis      38,422    574,541  section 12.1
Scan flip-flops          floorplan           0     87,120  6,002 flip-flops, 14.52 um2 each above
                                                           the plain flip-flop
Resizing                 placement to        0        377  116 synthesized cells upsized for setup
                         global route                      and slew
Tie cells                floorplan,      3,287     23,856  tied pins, mostly ``RESET_B`` of
                         placement                         flip-flops without a reset, up to 8 per
                                                           tie cell
Port buffers             placement         100        755  one per signal port bit
Fanout and slew buffers  placement to    4,737     35,406  fanout limit of 8 (4,556 cells), mostly
                         repair                            ``sg13g2_buf_1``, and 4 nets inside
                                                           the 5% slew and capacitance margin
Long-wire buffers        placement to    1,932     36,899  wires over 500 um, 820 at placement and
                         global route                      1,097 after the tree
Hold delay cells         clock tree        780     12,737  hold with a margin of 0.15 ns, 744 after
                         to repair                         the tree
Clock buffers            clock tree      1,390     55,053  672 leaf drivers of up to 8 sinks and 680
                                                           tree buffers, mostly ``sg13g2_buf_16``,
                                                           and 38 trunk, tap and SRAM buffers
Clock balance cells      clock tree        119      1,535  near taps delayed to the far tap
Clock gate copies        clock tree         19        586  each gate copied to the taps and SRAM
                                                           branches it feeds
Antenna diodes           global route      108        588  antenna repair at global route (76),
                         to repair                         in detailed routing (31) and in the
                                                           repair stage (1)
Spare cells              placement         516      6,085  43 groups of 9 cells and 3 ties, 1% of
                                                           the logic cells
Placed and routed                       51,410    835,538
Fill cells               routing       161,530  1,861,005  free row space, outside the utilization
=======================  ============  =======  =========  ========================================

The physical stages add 12,988 cells and 0.2610 mm2, which is 45% of the
synthesized logic area. Scan, the clock tree and the buffers for fanout and
long wires make up 83% of that. The layout area of the logic exceeds the
Liberty area of section 12.1 by 30 um2, which the layout cell of
``sg13g2_a22oi_1`` adds. The floorplan of section 11 takes a growth of 1.45,
which is run full-3's measured growth of 1.44 plus the spare cells, and the
routed block of run full-5 fills 52.1% of its core with the SRAMs. Hold repair
needed 780 delay cells (0.0127 mm2), fewer than the 1,700 budgeted in section
6.

12.3 Lane Count
~~~~~~~~~~~~~~~

The decoder is built at 16 lanes only in this version. ``csd_ldpc`` stops
elaboration for any other value of ``LANES``, the pipeline and the rotators
are written for 16 lanes, and the code package gives the read order for 16
lanes only. An 8-lane build was therefore not synthesized, and the figures
below are estimates from the table of section 12.1.

An 8-lane build would halve the check lanes, about 7,200 cells and 1,136
flip-flops. Its rotators would turn 64 bits in three levels instead of 128
bits in four, about three eighths of their present size. The front end, the
metrics, the register ring and the SRAM wrappers would keep their size, and so
would the posterior ports, because the macros and the 128-bit word stay. The
pipeline control, the sequencer and the tracker would change in content
rather than in size. The logic would shrink by about a fifth (8,800 cells in
the table). At the growth of run full-5 an 8-lane block would then have about
40,000 placed cells, still more than the plan's estimate.

At 8 lanes an iteration is 1,024 half-word reads instead of 512 word reads. A
20-iteration decode then takes 20,645 to 21,925 cycles before read stalls,
against 10,405 to 11,045 at 16 lanes and the limit of 24,000 cycles, and
``MAX_ITER`` is clamped to 21 instead of 43 (chapter "LDPC Code and Decoder",
section 8). The stalls of an 8-lane read order were not computed, so its
margin of about 2,000 cycles is not confirmed.

13. Power
---------

The block's power is judged in the workload's overlap window, where a full
decode overlaps the next frame's transforms, at the typical corner and with the
activity that sign-off reads from the workload run. Release 1.1 takes 157.3 mW
there. Release 1.2 is an all-layer revision that recovers power with release
1.1's function, ports, pins, pin order, outline and supply taps. Its goal is
135 mW, 14% under release 1.1.

13.1 Breakdown of Release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below sums sign-off's per-instance power of release 1.1 (run full-8)
by cell group. It is written by ``scripts/power_breakdown.py``, which reads
the instance table and the final netlist. Clock tree cells are the buffers
and delay cells named ``clk*`` and the clock gates' copies.

==========================  =========  =======  =====
Group                       Instances  mW       Share
==========================  =========  =======  =====
SRAMs                       11         71.31    45%
Flip-flops and latches      6,045      38.65    25%
Clock tree buffers          1,364      29.27    19%
Combinational logic         36,242     8.79     6%
Data buffers                6,885      7.85     5%
Delay cells                 852        1.29     1%
Clock gates                 22         0.11     0%
Total                                  157.27
==========================  =========  =======  =====

By unit, the LDPC pipeline takes 37.5 mW (19.9 mW in its 2,667 flip-flops
and 11.0 mW in its share of the tree), the trunk 10.4 mW, each message memory
9.5 mW, each posterior memory 7.8 to 8.5 mW, the transform 8.4 mW and the
spectrum memories 5.7, 5.6, 2.65 and 2.47 mW. The sg13g2_buf_16 cells of the
tree alone take 23.1 mW. The tree builder chose them as the sink buffer of
every subtree, because it picks the buffer that can drive a wire across the
whole core.

Of the 6,045 flip-flops, 5,106 are enable registers, built as a multiplexer
around a flip-flop that is clocked in every cycle. Three clock gates served
release 1.1: the front end (605 flip-flops, open in 76% of the window's
cycles), the decoder pipeline (2,976, open 98.5%) and the bin scan maxima
(288, open 2.5%).

13.2 Measures
~~~~~~~~~~~~~

The measures of release 1.2 are listed below with the saving expected at the
clock tree stage, their cost and how each is measured. A flip-flop that a
gate holds saves its own clock energy, about 2.6 uW at 122.88 MHz for a
scan flip-flop at the typical corner, and its share of the resized tree,
about 1.4 uW. The 684 flip-flops of the new gates, closed in nearly every cycle,
therefore save about 2.7 mW. The 838 long-wire buffers that the longer
buffer distance removed in the trial on release 1.1's netlist take about 1 mW
at the data buffers' mean of 1.14 uW, so the three measures give about 25 mW
and an expected 132 mW.

==================  ===========  ==========================================  ==========================================
Measure             Saving mW    Cost                                        Measurement
==================  ===========  ==========================================  ==========================================
Tree sized to load  about 21     insertion up to 0.2 ns longer, within the   tree cells and area after the tree, clock
                                 3.0 ns limit; no test cost                  report on global route parasitics, power
                                                                             estimate on the workload's activity
Clock gates         about 2.7    11 gates and their tree branches; the       workload enable activity (section 13.3),
                                 enable must be set up to the rising edge    sign-off's gated clock checks, scan shift
                                 at the gate's own clock pin; each gate      through every chain, bench and mutants
                                 opened by ``scan_en``
Wire buffers        about 1      long wires buffered every 1,000 um, not     buffer count after placement, slack at
                                 shorter; slew and load margin stay 5%       global route and sign-off
SRAM enables        none         no change (section 13.4)                    the bench's access counts per macro
==================  ===========  ==========================================  ==========================================

The trunk on Metal5 and its taps stay as in section 8. Below each tap, each
group of sinks (free flip-flops, each clock gate's flip-flops, SRAMs) has a
subtree of ``sg13g2_buf_2``, ``sg13g2_buf_4`` or ``sg13g2_buf_8`` sized for its
load and wire. ``sg13g2_buf_16`` is used only for a load above 0.60 pF. Each
clock gate is copied at every tap that has its sinks, and a copy drives up to
0.0375 pF itself and a larger load through a buffer beside it. The skew of the
tree is judged on global route parasitics, since the placement estimate reads
release 1.1's tree at 0.656 ns where the routed block reads 0.332 ns.

13.3 Clock Gates
~~~~~~~~~~~~~~~~

Every new gate is a ``csd_clock_gate`` on ``clk`` whose enable is the load
enable of its register group, so that every register loads in exactly the
cycles that it did before. No gate is placed behind another gate. ``scan_en``
opens every gate, so shift reaches every flip-flop, and in capture the gates
follow their enables. The groups below were found with
``scripts/enable_activity.py``, which simulates the workload and counts each
enable register group's loads in the overlap window. The load rate is the
fraction of ``clk`` cycles in which the group loads.

================================  ===============================  ==========  =========
Gate                              Register group                   Flip-flops  Open rate
================================  ===============================  ==========  =========
u_metrics.u_writer.u_entry_gate   metric writer queue entries      320         0.0016
u_ldpc.u_output.u_column_gate     output column bits               64          0.0061
u_metrics.u_doppler.u_loop_gate   Doppler loop frequency and rate  53          0.0002
u_ldpc.u_arbiter.u_window_gate    arbiter window hold              43          0.0000
u_ldpc.u_status_gate              decode status                    40          0.0000
u_metrics.u_doppler.u_start_gate  Doppler start values             40          0.0000
u_frontend.u_neighbour_gate       neighbour bins of the bin scan   32          0.0002
u_ldpc.u_return_gate              posterior window read data       32          0.0000
u_regs.u_freq_gate                configured start frequency       24          0.0000
u_ldpc.u_arbiter.u_metric_gate    arbiter metric hold              20          0.0009
u_regs.u_rate_gate                configured start rate            16          0.0000
u_ldpc.u_pipeline_gate            decoder pipeline (release 1.0)   2,976       0.9852
u_frontend.u_clock_gate           front end (release 1.0)          605         0.7611
u_metrics.u_scan.u_maxima.u_gate  bin scan maxima (release 1.0)    288         0.0246
================================  ===============================  ==========  =========

Groups that were left ungated are the register crossing's capture registers,
whose enable comes from the other clock, the output groups whose enable
depends on ``dec_ready``, and every register on ``ring_clk``. Eight further
gates, one for each entry of the decoder pipeline's value queue, were written
and then taken out, because they would have sat behind the pipeline's own
gate.

13.4 SRAM Accesses
~~~~~~~~~~~~~~~~~~

The table gives each macro's accesses in the overlap window from the same
simulation. A repeated read returns the word of the read before it at the
same address, and an unchanged write stores the word that is already held.

=======================  ======  ======  ==============  ================
Macro                    Reads   Writes  Repeated reads  Unchanged writes
=======================  ======  ======  ==============  ================
u_frontend.u_spectrum_0  5,106   5,249   0               1
u_frontend.u_spectrum_1  1,727   2,232   0               0
u_frontend.u_spectrum_2  5,106   5,249   0               2
u_frontend.u_spectrum_3  1,727   2,231   0               0
u_ldpc.u_message_0       9,728   10,240  0               58
u_ldpc.u_message_1       9,728   10,240  0               44
u_ldpc.u_message_2       9,728   10,240  0               50
u_ldpc.u_posterior_0     10,304  10,249  0               176
u_ldpc.u_posterior_1     10,304  10,240  0               178
u_ldpc.u_posterior_2     10,304  10,240  0               148
u_ldpc.u_posterior_3     10,304  10,240  0               170
=======================  ======  ======  ==============  ================

No macro reads the word that it read in the cycle before, and at most 1.7% of
a macro's writes (posterior 1) store an unchanged word. Removing those writes
would need a read of the old word first, which costs more than the write that
it saves. The macros' enables are therefore not changed in release 1.2. The
simulation counts accesses only. Whether the word of each read is consumed
was judged from the read schedules of the unit chapters, which issue a read
only for a word that the next stage takes, and was not traced cycle by cycle.

13.5 Results of Release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of run power-3 (runs/power2.rst) reads 132.30 mW for
release 1.2 in the overlap window, 25.03 mW (15.9%) under release 1.1's
157.33 mW of the same run, against the goal of 135 mW. The table sums
sign-off's per-instance power by group with ``scripts/power_breakdown.py``
(``make power_breakdown``); the tables by unit are in ``runs/power2/``.

==========================  ============  ============  ========
Group (mW)                  Release 1.1   Release 1.2   Change
==========================  ============  ============  ========
SRAMs                       71.31         71.31         0.00
Flip-flops and latches      38.67         35.15         -3.52
Clock tree buffers          29.28         8.95          -20.33
Combinational logic         8.82          8.80          -0.02
Data buffers                7.86          6.28          -1.58
Delay cells                 1.29          1.66          +0.37
Clock gates                 0.11          0.15          +0.04
Total                       157.33        132.30        -25.03
==========================  ============  ============  ========

Against the plan of section 13.2: the tree saved 20.3 mW (about 21
planned), the gates 3.5 mW in the flip-flops (about 2.7 planned), and the
longer buffer distance 1.6 mW in the data buffers (about 1 planned), with
1,057 long-wire buffers against release 1.0's 1,932 (section 12.2). The
delay cells took 0.37 mW more: 1,064 hold delay cells against 780, with
more clock skew (the cause was not isolated). The clock tree has 982 buffers of
10,763 um2, mostly ``sg13g2_buf_2``, against 1,390 of 55,053 um2, mostly
``sg13g2_buf_16``; with balance cells and gate copies, 1,179 cells of
13,831 um2 against 1,528 of 57,174 um2 (``make size_table``). Its insertion
at the slow corner is 2.740 ns with 0.536 ns of skew (release 1.1: 2.305
and 0.340 ns), within the limits of 3.0 and 0.6 ns.

14. Release 1.3
---------------

Release 1.3 is an all-layer revision of release 1.2 with two changes: a
window write is acknowledged only once the memory holds it, and the outline
is sized again for 52% utilization. Release 1.2's power measures, clock
structure and flow settings are kept.

14.1 Window Write Acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter's grant of a window write, and not only of a read, goes down the
4-stage read return path, and the register file waits for its return before
it raises ``reg_done``. The word is written at the clock edge that ends the
cycle after the grant and acknowledged 3 cycles later (section 5.1), so a
main reset can no longer clear a write that the ring saw acknowledged.
WIN_ADDR still steps when posterior port A takes the write, since the port
writes it whatever the ring does. Every other access (a register write, a W1C clear, a
half command, a WIN_ADDR step, a window read) takes effect at the clock edge
that raises its acknowledge or earlier, and only the posterior and spectrum
memories keep anything through a main reset, so no other acknowledge can
come before its effect. The change is ``eco/window_write.patch`` on release
1.2's sources, and it removes 500 um2 of synthesized cells.

14.2 Outline
~~~~~~~~~~~~

Release 1.2 kept release 1.1's outline with 53,691 um2 less cell area, so its
cells and SRAMs take 50.8% of the core. Release 1.3 sizes the core from
release 1.2's routed cell area of 781,847 um2, which stands for its own since
the netlists differ by a few gates:

    core area = (1,439,617 + 781,847) / 0.52 = 4,272,046 um2

The die is 4k x 3k with the 20.16 um margin, and k = 608.17 is rounded to
608. The die is then 2,432 x 1,824 um and the core 4,265,992 um2, for a
planned utilization of 52.07%. The flow snaps the core to the site and row
grid, 2,391.36 x 1,780.38 um (4,257,530 um2), which the M low row's 2,257 um
and halos fit. Rows, gaps, pins and taps are placed by the same scripts
from the smaller outline, so the rows keep their x positions and the two
channels share 24 um less height.

14.3 Results of Release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of run full-10 (runs/ack1.rst) reads 781,010 um2 of cells, so the
cells and SRAMs take 52.16% of the core, within the target's 51.5 to 52.5%.
Power is 132.53 mW against release 1.2's 132.30 mW, and 0.28 mW of the
difference is in sign-off's clock group. Its cause was not isolated.
Setup at the slow corner is +0.079 ns and hold at the fast corner +0.075 ns.
The tree's insertion at the slow corner is 2.810 ns with 0.508 ns of skew.

The tree sizes its subtree buffers by their load at the slow corner, and
the flow times only the slow and fast corners, while sign-off holds every
clock pin to 150 ps at the typical corner. After the repair stage, release
1.3 therefore times the block at the typical corner and gives the driver of
every clock net whose sinks exceed 145 ps the next buffer size
(``flow/ack/clock_slew.tcl``). In run full-10 that was one ``sg13g2_buf_2``
over seven flip-flops at 150.4 ps, and the worst clock pin then read
143.7 ps.

.. include:: spec/frontend.rst

.. include:: spec/metrics.rst

.. include:: spec/ldpc.rst
