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

On release 1.0's RTL with the new bench, sign-off's bench check failed at
offset 1 alone::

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

=====  ==========================================  ========  ======================  ===========================
Trial  Change                                      Held      Violations by iteration Nets with the rule
=====  ==========================================  ========  ======================  ===========================
A      one signal net far from the trunks          none      12, 12, 12, then 0      all 13 written again, 6
                                                                                     routed again
D      as A                                        13 nets   0 from the first        13 identical
E      10 signal nets 0.54 um beside the trunks    13 nets   33, then 0              13 identical
F      release 1.0's repair stage                  13 nets   77, 9, 10, then 0       13 identical to the routed
                                                                                     block before repair
H      as F                                        1,533     87, 13, then            not written
                                                   nets      DRT-0300
=====  ==========================================  ========  ======================  ===========================

Holding many more nets stopped the router (``[ERROR DRT-0300] Preferred
access point is not found`` with the 1,533 clock nets, a crash with every
net held). The fix holds only the 13 nets with the rule, which passed in
every trial and in this change.

The router also moves plain neighbours when it clears its last violations
beside the new wires. A trial that held the 8 neighbours of the first round
as well left 6 violations that the router could not clear, and its later
iterations then moved 375 other nets, so the stage lists such neighbours
instead of holding them (``window_net_changes.log``).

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

The stage's report on its own extraction, with the sign-off scaling, gave
the worst paths below through the used spares. Every path through the change
ends at ``win_checked``'s scan select.

RESULTS_TIMING

7. Fill
-------

The fill stage lists the fill guard again on the changed block and fills the
changed GDS in full. ``eco/fill_patch.py`` then keeps release 1.0's tiles
wherever the routing and the guard are unchanged, and takes the new tiles
only within 8 um of a changed wire or guard shape, dropping those that would
come closer than the gap to a kept tile. Activ and GatPoly fill must equal
the release's, and the script fails otherwise.

RESULTS_FILL

8. Sign-off
-----------

RESULTS_SIGNOFF

9. Against Release 1.0
----------------------

RESULTS_TABLE

10. Not Checked
---------------

RESULTS_UNCHECKED
