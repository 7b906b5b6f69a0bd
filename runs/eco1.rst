==================================================
Window Check ECO
==================================================

1. Erratum
----------

Release 1.0 returns the word before the decoder's update for a ``WIN_DATA``
read of the half in decode whose posterior port slot falls in the cycle right
after the decoder's read of the same word. The arbiter registers the window
check from the tracker's pending write-back flags, and a decoder read sets
its flag only at the next edge, so the check of that cycle misses it. The
interface specification (section 8) requires the read to wait for the
write-back and to return the updated word. The fix is a metal-only change of
release 1.0's signed-off database through its placed spare cells, released
as 1.1. Release 1.0's RTL, bench and flow scripts stay as they are, and
``make`` still rebuilds its database, which is the change's start.

2. Rule
-------

The interface specification's rule stays as written. Two ways to meet it
were weighed.

=================================  ==========================  ==============================================
Rule                               Logic                       Result
=================================  ==========================  ==============================================
check a window access again when   7-bit compare of the        chosen
the decoder reads its word in the  decoder's and the access's
same cycle                         word, with grant and half
hold a window access in every      one OR gate                 rejected: while the decoder reads every cycle,
cycle after any decoder read                                   every slot follows a decoder read, so the
                                                               access is never eligible and never reserves
                                                               its slot, against the grant at c + 33 that
                                                               the specification (section 5.1) states
=================================  ==========================  ==============================================

In the patched RTL (``eco/window_check.patch``) ``decoder_hit`` is the
decoder's grant with equal words in the decoded half, and ``win_checked``
loads 0 on a hit, so the access is checked again in the next cycle, when the
flag is set. Its worst-case cost is one cycle of an access that then waits
for the write-back anyway.

3. Directed Probes
------------------

The patch adds ``test_window_offsets`` to the ``dec_clean`` run of the bench,
so the bench keeps its twelve runs. It aims window reads of the half in
decode so that their port slot falls 0, 1, 2 and 3 cycles after the decoder's
read of the same word, from the specified crossing and access timing
(specification, section 5.1) and the bench's own clock edges, and checks each
against the clean frame's model values. At offset 0 the access takes the
read's own slot and the read follows, so the old word is expected. From 1 on
the word has a write-back pending, and the updated word is expected.

With the patch's bench hunks alone applied to a copy of release 1.0's RTL,
``signoff run --only design,bench`` failed at offset 1 alone::

    window probe: offset 0, quarter 0x0fc reads 0x567f8153, expected 0x567f8153 (old)
    window probe: offset 1, read 407 of word 0x72 due in cycle 111812, slot 111813
    window probe: offset 1, quarter 0x1c8 reads 0x7f50817f, expected 0x7f6e817f (updated)
    BENCH FAIL at 910371.9 ns: window probe at offset 1, quarter 0x1c8 is 0x7f50817f, expected 0x7f6e817f
    window probe: offset 2, quarter 0x0d0 reads 0x7f817f96, expected 0x7f817f96 (updated)
    window probe: offset 3, quarter 0x1c4 reads 0x5a815e6a, expected 0x5a815e6a (updated)

The value read at offset 1 is the one before the update (0x50 against 0x6e
in byte 1). On the patched RTL all twelve runs pass, with offset 1 reading
``0x7f6e817f``. The aim rests on the synchronizer taking a request edge that
lies at least 1.0 ns from every ``clk`` edge at the next ``clk`` edge, in a
simulation without delays. The specification allows a late resolution
without saying when, so the bench keeps that clearance.

4. Spare Cells
--------------

``eco/window_check.tcl`` works on a copy of release 1.0's ``6_final.odb``.
It finds the registers by their RTL names and the gates between them from
the registers: the inverted decoder grant at the first stage of the
pipeline's read strobe, the half mismatch at the exclusive OR of
``win_held_addr[9]`` and ``decode_half``, and ``win_checked``'s scan pins.
The logic takes 33 spares, and 4 more serve as antenna loads (section 5).

=================  ==========================================================
Part               Spares
=================  ==========================================================
word compare       bits 0 to 4 in a multiplexer and an inverter each, bits 5
                   and 6 in two NAND gates, a NOR gate and an inverter each
AND tree           4 NAND and 3 NOR gates and an inverter, the half mismatch
                   in its first stage
grant              one NOR gate of the tree's output and the inverted grant
scan pins          a multiplexer on ``SCE`` (``scan_en``, or the hit) and a
                   NAND gate and an inverter on ``SCD`` (the chain while
                   ``scan_en`` is high, else 0)
repeaters          3 buffers on nets over 450 um
=================  ==========================================================

The hit enters through ``win_checked``'s scan multiplexer. The register's
own input lies on the grant path, with 1.26 ns of slack, and a detour of
about 240 um each way to the nearest spare group left it at -0.080 to
+0.145 ns in two trial routes. Through the scan select the hit keeps over
1.2 ns. With ``scan_en`` low the register loads 0 on a hit and its old next
state otherwise, which is the patched RTL's next state. During shift the
select and the chain are those of release 1.0.

The gates come from the six groups nearest the mean of the cells that the
fix reads and from group 36, the nearest to ``win_checked``, which holds the
scan pins' three gates. Each other gate starts at the free spare nearest to
its drivers and is then moved by annealing from a fixed seed on a wire cost
that grows with the square of each net's length, so the choice repeats.

=====  ==============  ==========================================  ============
Group  Centre um       Spares used                                 Left of 8
=====  ==============  ==========================================  ============
12     1,680, 770      2 NAND, NOR, inverter                       4
13     2,020, 770      mux, 2 NAND, 2 NOR, 2 inverters             1
19     2,078, 178      mux, buffer, inverter, inverter as load     4
35     1,850, 565      mux, buffer, 2 NAND, 2 NOR, 2 inverters     0
36     1,847, 1,289    mux, NAND, inverter, buffer and inverter    3
                       as loads
39     2,253, 565      mux, 2 NAND, NOR, inverter, NOR as load     2
40     2,258, 1,031    mux, buffer, inverter                       5
=====  ==============  ==========================================  ============

Of the 387 spare gates and flip-flops, 37 are used and 350 are left, 307 of
them gates. ``win_held_addr[6]`` already drives the fanout limit of 8, so
bit 4 reads it after the inverter among its loads, with the multiplexer's
inputs swapped. The first version read it directly and failed sign-off's
fanout check at 9.

5. Routing
----------

``eco/window_check.tcl`` connects the spares inside an incremental global
route and destroys the wires of the nets whose pins change, and
``eco/window_route.tcl`` runs the detailed router on the result.

The router rewrote the clock trunk nets although none of their pins changed.
It reads a kept wire without its non-default rule, at the layer's default
width of 0.20 um and without its taper marks. Where a 0.40 um trunk jogs
between two Metal5 tracks 0.42 um apart, its copy shows a 0.22 um notch,
which the router reports as a Metal Spacing violation of the trunk alone.
Release 1.0's database shows 12 such markers on six trunk nets in the first
iteration, far from any change::

    violation type: Metal Spacing
            srcs: net:clk_trunk_south_5
            bbox = (1709.1600, 541.4800) - (1709.5600, 541.7000) on Layer Metal5

The first three iterations cannot rip up a net that already has a wire, so
the markers stay, and the fourth routes the six nets again, part of them on
Metal3. At the end the router also writes the other seven nets again without
their taper marks. ``eco/held_wires.tcl`` therefore holds every routed net
with a non-default rule during detailed routing: it saves and removes its
guides, detaches its wire and shows the router its drawn shapes as special
wires, and afterwards puts the wire and the guides back. The table gives the
trials on copies of release 1.0's databases at 4 threads.

=====  ==========================================  ========  =======================  ===========================
Trial  Change                                      Held      Violations by iteration  Nets with the rule
=====  ==========================================  ========  =======================  ===========================
A      one signal net far from the trunks          none      12, 12, 12, then 0       all 13 written again, 6
                                                                                      routed again
D      as A                                        13 nets   0 from the first         13 identical
E      10 signal nets 0.54 um beside the trunks    13 nets   33, then 0               13 identical
F      release 1.0's repair stage                  13 nets   77, 9, 10, then 0        13 identical to the routed
                                                                                      block before repair
H      as F                                        1,533     87, 13, then             not written
                                                   nets      DRT-0300
=====  ==========================================  ========  =======================  ===========================

Holding many more nets stopped the router (``[ERROR DRT-0300] Preferred
access point is not found`` with the 1,533 clock nets, a crash with every
net held). The fix holds only the 13 nets with the rule, which passed in
every trial and in this change.

In run full-8 the change routed 64 nets again: the 33 new nets of its spare
gates, the 18 design nets that it reads (the candidate and window words, the
inverted grant, the half mismatch, ``scan_en``'s buffered net and the chain
net into ``win_checked``), and the 13 tie nets of the spares that it took.
The antenna loads joined three of these nets. Its signal wire grew from
3,072,849 to 3,085,833 um, by 12,984 um, as ``eco/net_changes.py`` reads the
DEF of both releases.

The router also moves plain neighbours when it clears its last violations
beside the new wires. In run full-8 these were ``_19975_``, ``_31950_``,
``net13052``, ``net13902``, ``net6531``, ``spare_19_high``,
``u_ldpc.posterior_read[94]``, ``u_ldpc.u_pipeline.drain_select[3]``,
``u_ldpc.u_sequencer.slot_last`` and ``u_ldpc.u_tracker.pending[88]``. A
trial that held the 8 neighbours of the first round as well left 6 violations
that the router could not clear, and its later iterations then moved 375
other nets, so the stage lists such neighbours instead of holding them
(``window_net_changes.log``).

Antenna diodes would add cells. A route that breaks the antenna rule on a
changed net is therefore done again, and the net takes the inputs of free
spares beside the gate where it broke, until their gate area brings the
ratio 25% under the limit. The first route broke it on three nets::

    eco_window_hit_buffer spare_36_mux2_0 A0 2.98 times
    eco_window_match_0_buffer spare_39_nand2_0 A 1.57 times
    u_ldpc.u_arbiter.win_held_addr\[2\] spare_19_mux2_0 S 1.17 times

and the second route passed with 4 spare loads on them.

6. Timing Through the Change
----------------------------

The stage's report on its own extraction, with the sign-off scaling and
both corners, gave the worst paths below through the used spares. Every path
through the compare ends at ``win_checked``'s scan select, and the two gates
of the scan input carry only the scan chain's path.

=====================================  ==========  ==========  ==========================
Spares on the path                     Setup ns    Hold ns     Endpoint
=====================================  ==========  ==========  ==========================
grant NOR, its buffer, the select's    +1.249      +1.025      ``win_checked/SCE``
multiplexer and the tree's last stage
bits 0 and 1 (groups 19 and 40)        +1.249      +1.445      ``win_checked/SCE``
bits 2 to 6 and the rest of the tree   +1.453      +1.051      ``win_checked/SCE``
                                       to +3.418   to +1.525
scan input (group 36)                  +6.401      +0.367      ``win_checked/SCD``
=====================================  ==========  ==========  ==========================

The block's worst setup path is release 1.0's, from ``win_blocked`` to
``fetch_done``, and reads +0.220 ns in sign-off against +0.275 ns in release
1.0. None of its cells changed. The new wires beside three of its nets add
coupling (``_73467_/Y`` from 114.3 to 119.8 fF, ``rebuffer14520/X`` from
72.0 to 78.8 fF and ``_76599_/Y`` from 123.7 to 128.6 fF at the slow
corner), which delays its data by 0.062 ns and takes 0.055 ns from its
slack.

7. Fill
-------

The fill stage lists the fill guard again on the changed block and fills the
changed GDS in full. ``eco/fill_patch.py`` then keeps release 1.0's tiles
wherever the routing and the guard are unchanged, and takes the new tiles
only within 8 um of a changed wire or guard shape, dropping those that would
come closer than the gap to a kept tile. Activ and GatPoly fill must equal
the release's, and the script fails otherwise.

In run full-8 the guard listed 3,293 nets against release 1.0's 3,240::

    fill_guard.tcl: 2906 paths to 426 endpoints under 1.0 ns, worst 0.220 ns, 1895 nets on them, 1396 more clock nets

The changed routing and the 211 guard shapes that differ give a refill area
of 178,252 um2 (3.9% of the die). The table gives the tiles that the patch
kept from release 1.0, dropped and took from the new fill.

==========  ========  =======  ======
Layer       Kept      Dropped  New
==========  ========  =======  ======
Metal1      174,246   7,176    6,774
Metal2      173,987   8,443    7,893
Metal3      172,938   8,082    7,445
Metal4      180,884   8,867    8,562
Metal5      173,322   8,585    7,997
TopMetal1   8,874     451      425
TopMetal2   8,633     508      498
==========  ========  =======  ======

Sign-off's DRC with the density rules passed, with Metal2 lowest at 37.46%
against 37.51% in release 1.0. ``make fill_coupling`` on the change's GDS,
with the tiles grounded, reads the worst setup path at the slow corner at
+0.186 ns against +0.220 ns without fill, and worst hold at the fast corner
at +0.092 ns against +0.056 ns.

8. Sign-off
-----------

Run full-8 cloned commit 2c16463 into an empty build folder and built
release 1.0 with ``make fill NUM_CORES=8`` in 39 minutes. Its filled GDS and
netlist equal run full-7's byte for byte. The checkout then moved to commit
26fff8f, which changes no input of release 1.0's stages, so their stamps
held, and ``make signoff NUM_CORES=8`` built the change, synthesized the
patched RTL for sign-off's equivalence, signed off both levels side by side
and ran the project's scripts on both. The two verdicts were::

    SIGNOFF PASS csd_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS csd_decoder_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

On the change, the frozen check held ports, pins, pin order, outline,
placement, base layers, the clock tree and TopVia1 to TopMetal2 against
release 1.0's database, equivalence passed against the patched RTL as
synthesized, and gate-level simulation passed every run, the directed probes
included, on that netlist and on the change's final netlist. Its goals were
met: 0 cells added, moved or removed, and 74 nets routed again against a
bound of 74. The project's scripts passed on release 1.0's block, and on
release 1.1's but for the floorplan check::

    CLOCK PASS slow: clk insertion 2.305 ns (limit 3.0), skew 0.340 ns (limit 0.6)
    MARGIN PASS func slow  slew        169790 pins, worst spare_13_nor2_1/B 2.1575 of 2.5074, margin 14.0% (at least 5%)
    VDD drop at 1.25 x: worst 20.31 mV (1.69% of 1.2 V) at (2019.36, 1372.14)
    SCAN SHIFT PASS: 8 chains, 6002 flip-flops, up to 871 cycles, capture loaded 2953 off the shift path, 352 SRAM read register bits exact, 871 unload cycles, seed 1, 88 s
    FAIL scan/chain_4           309 flops on clk, 0 on another clock, ends at nothing after u_ldpc.u_arbiter.win_held_addr\[9\]$_DFFE_PP_
    FLOORPLAN CHECK FAILED

The scan shift simulation shifted every chain of release 1.1 through, so the
chain was whole, and the failure was the check's own.

Commit 40ec7fc lets the floorplan check's chain tracer pass the change's
NAND gate with ``scan_en``, at which it had stopped on chain 4 of release
1.1 (309 of 839 flops), and the same checkout ran ``make signoff`` again at
that commit. It exited 0 with ``SIGNOFF PASS`` at both levels, the same
recorded figures in ``runs/signoff.csv``, and every script passing on both
blocks, the floorplan check of release 1.1 included::

    PASS scan/chain_4           839 flops on clk, 0 on another clock, ends at scan_out[4] after u_metrics.u_writer.entry\[292\]$_DFFE_PN0P_
    FLOORPLAN CHECK PASSED

The release bars ran after the first ``make signoff``. ``make release NUM_CORES=8``, run after the first
``make signoff``, applied the release bars to both levels::

    SIGNOFF PASS csd_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS csd_decoder_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make views`` wrote both releases' views, and ``make views_check`` read
them back at every corner. Release 1.1's read-back gave::

    MODEL PASS: every port of 7 groups reads no better than flat at slow, typ, fast

with the table of the integration notes (section 2.3).

9. Against Release 1.0
----------------------

The table compares release 1.1's block with release 1.0's, both from run
full-8's sign-off and scripts. Slack is in ns.

==============================  ==============  =================
Figure                          Release 1.0     Release 1.1
==============================  ==============  =================
Setup, ``func``, slow           +0.275          +0.220
Setup, ``func``, typ            +1.690          +1.685
Setup, ``func``, fast           +2.363          +2.361
Setup, ``scan``, slow           +1.882          +1.858
Setup, ``scan``, typ            +4.393          +4.379
Setup, ``scan``, fast           +5.821          +5.813
Hold, ``func``, slow            +0.308          +0.310
Hold, ``func``, typ             +0.178          +0.177
Hold, ``func``, fast            +0.057          +0.056
Hold, ``scan``, slow            +0.388          +0.387
Hold, ``scan``, typ             +0.178          +0.177
Hold, ``scan``, fast            +0.072          +0.071
Nets routed again               none            74
Spare gates and flip-flops      387 free        37 used, 350 free
Signal wire                     3,072,849 um    3,085,833 um
Vias                            352,307         352,555
Lowest metal density            37.51%          37.46% (Metal2)
IR drop at the workload         1.354%          1.354%
IR drop at 1.25 x, ``VDD``      1.69%           1.69%
Power at the workload           157.27 mW       157.33 mW
Clock skew, slow                0.332 ns        0.340 ns
==============================  ==============  =================

10. Not Checked
---------------

- Ten nets that the change does not connect were routed again by the router
  beside the new wires, among them the clock leaf net
  ``clknet_leaf_35_u_ldpc.pipeline_clk_south_5`` in the trial runs and the
  tie net ``spare_19_high`` in run full-8. Holding them was tried once and
  failed (section 5). No other attempt was made.
- Four spare gates serve only as gate area against the antenna rule, with
  their outputs open. The rule's count is met, which the sign-off antenna
  check confirms, but no extra diffusion protects those nets.
- While the trunks are held, the router keeps new wires only to the layer's
  spacing from them, not to their rule's. The wires of this change were not
  measured against the trunks.
- The directed probes rest on the synchronizer taking a request edge at
  least 1.0 ns from a ``clk`` edge at the next edge, which the simulation
  models without delays (section 3).
- The router's held-wire path reads patch shapes from the wire's internal
  encoding, and the fault that stopped it with 1,533 held nets is not
  understood.
- The fill's coupling is bounded with grounded tiles only, as in release 1.0.
- The spare mix held one multiplexer a group, so the compare spread over six
  groups. An exclusive-OR cell in each group would have kept it to about
  three. The mix of release 1.0 is left as it is, since its placement is the
  change's base.
