==================================================
csd_decoder Release 1.3 Runs
==================================================

1. Runs
-------

Release 1.3 was laid out three times from the same inputs, each at 6
threads. The first layout, run ack-1, ran in the working folder on commit
0d90d36's flow and RTL with the bench patch not yet applied, which changes
no input of synthesis or layout. Its sign-off failed one check (section 3),
and commit 85f04c6 added the clock slew stage, which ran on ack-1's repaired
database. Run full-10 cloned commit 85f04c6 into an empty build folder and
ran ``make ack_fill`` and then ``signoff run signoff/csd_decoder_ack.toml
--record``. Its netlist, DEF and filled GDS are byte for byte those of
ack-1 after the clock slew stage.

Run full-9 cloned commit d1df509, which takes in the locked utilization
goal, into an empty build folder and ran ``make signoff NUM_CORES=8`` on
releases 1.0 to 1.2, whose inputs are unchanged. Sign-off's frozen check of
release 1.3 in run full-10 reads release 1.2's final database from run
full-9's folder, since run full-10 built release 1.3 alone.

Run full-9 ran from 06:38 to 09:17 by the machine's clock, at first beside
run ack-1 and later beside run full-10. Releases 1.0 and 1.1 gave ``SIGNOFF
PASS`` with every goal met, utilization 52.066% included, and their figures
in ``runs/signoff.csv`` stayed as recorded. Release 1.2 failed one check:

    FAIL  goals        5 of 7 items passed, 0 s
            fail utilisation_pct/min: 50.837 (at least 51.5)
            fail pending/utilisation_pct: nothing fails under the pending row csd_decoder_lp:goals:utilisation_pct: remove the row

The row named the figure, not sign-off's item, so the miss was not taken
as open, and the target exited 2 after every project script had passed on
all three blocks. Commit 11d2ae9 renames the row to
``csd_decoder_lp:goals:utilisation_pct/min``. With it, sign-off on run
full-9's block (``--only size,placement,macros,goals``) reads the item as
open: ``fail utilisation_pct/min: 50.837 (at least 51.5) [open: ...]``. The
same folder, moved to commit 67de58f, then ran release 1.2's whole sign-off
again with the corrected row, and the release bars of releases 1.0 and 1.1
under the new limits:

    SIGNOFF OPEN csd_decoder_lp (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    --release: SIGNOFF PASS csd_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
    --release: SIGNOFF PASS csd_decoder_eco1: 31 passed; not applicable: rebuilt, levels, faults

2. Outline and Utilization
--------------------------

The floorplan stage of release 1.3 prints the outline that it sizes from
release 1.2's routed cell area (specification, section 14.2):

    Floorplan: synthesized cell area 574189 um2 (0.734 of the planned 781847 um2), macro area 1439617 um2
    Floorplan: die 2432 x 1824 um, core 4265992 um2, planned utilization 52.07%

The flow then snaps the core to the site and row grid, to 2,391.36 x
1,780.38 um. The table gives sign-off's figures of both releases.

=======================  ===============  ===============
Figure                   Release 1.2      Release 1.3
=======================  ===============  ===============
Die                      2,464 x 1,848    2,432 x 1,824
Core (um2)               4,369,752        4,257,530
SRAMs (um2)              1,439,617        1,439,617
Cells (um2)              781,847          781,010
Utilization              50.84%           52.16%
=======================  ===============  ===============

Global routing after placement had no overflow on any layer (Metal2 37.1%,
Metal3 34.7% of the resources), and after the tree none either (38.8%,
36.0%). The flow's own timer read +0.104 ns setup at global route after
repair, and +0.079 ns setup and +0.075 ns hold on the routed block.

3. Clock Slew at the Typical Corner
-----------------------------------

Sign-off of run ack-1 failed its clock check:

    FAIL  clocks       14 of 16 items passed, 524 s
            fail slew/func/typ_1p20V_25C: 150.42 ps (at most 150), u_frontend.nbr_re[4]$_DFFE_PP_/CLK; 7 of 6045 pins over
            fail slew/scan/typ_1p20V_25C: 150.42 ps (at most 150), u_frontend.nbr_re[4]$_DFFE_PP_/CLK; 7 of 6045 pins over

The seven pins are the flip-flops of ``clk_subtree_828``, which
``clk_subtree_buffer_828``, an ``sg13g2_buf_2``, drives below the neighbour
gate's buffer over a cluster of 106 x 106 um. The tree sizes its subtree
buffers by the estimated load at the slow corner, and the flow times only
the slow and fast corners, so nothing before sign-off held the typical
corner's slew. Release 1.2's tree passed with the same rule, and the
smaller outline left this cluster's load just over it.

``flow/ack/clock_slew_list.tcl`` times the repaired block at the typical
corner on its extraction and reads the same 150.4 ps. The stage gives each
driver over 145 ps the next size, routes its nets and the non-default-rule
nets again, writes the final database and GDS, and fills again:

    Clock slew: clk_subtree_buffer_828 from sg13g2_buf_2 to sg13g2_buf_4, 150.4 ps at typical
    Clock slew: 17 nets to route again
    Clock slew: 0 drivers with sinks over 0.145 ns at the typical corner, of 6067 clock pins

No antenna violation was left, and the check passed on the changed block
(section 4).

4. Sign-off
-----------

Run full-10's sign-off ran from 08:56 to 09:31, beside run full-9's last
sign-off and scripts and a CI run:

    SIGNOFF PASS csd_decoder_ack: 31 passed; not applicable: rebuilt, levels, record

Its faults check built release 1.2's RTL with release 1.3's bench and
found it caught:

    PASS  faults       1 of 1 items passed
            caught by bench:run/test=reset_main: BENCH FAIL at 816370.0 ns: window write idle: 3 writes answered normally are not in the memory

``make ack_script_checks`` then passed every script (four-state reset on
the RTL, synthesized and final netlists; clock report; slew and
capacitance margin in both modes at three corners; current density; scan
shift; floorplan and scan targets):

    CLOCK PASS slow: clk insertion 2.810 ns (limit 3.0), skew 0.508 ns (limit 0.6)
    CLOCK PASS fast: clk insertion 1.213 ns (limit 3.0), skew 0.225 ns (limit 0.6)
    MARGIN PASS func slow  slew        167742 pins, worst ... margin 11.5% (at least 5%)
    VDD drop at 1.25 x: worst 16.89 mV (1.41% of 1.2 V) at (2043.36, 1651.86)
    VSS drop at 1.25 x: worst 15.87 mV (1.32% of 1.2 V) at (2160.48, 1648.08)
    CURRENT PASS: every wire and via under 70% of the DC limit at 1.25 x
    SCAN SHIFT PASS: 8 chains, 6002 flip-flops, up to 871 cycles, ...
    FLOORPLAN CHECK PASSED

In the same folder, the release bars (``signoff run
signoff/csd_decoder_ack.toml --release --out build/signoff/release_ack``)
compared the main figures with the rows that the sign-off run had just
recorded, and ``make ack_views`` and ``make ack_views_check`` wrote and read
back the views:

    SIGNOFF PASS csd_decoder_ack: 32 passed; not applicable: rebuilt, levels
    VIEWS PASS at the slow corner
    VIEWS PASS at the typ corner
    VIEWS PASS at the fast corner
    MODEL PASS: every port of 7 groups reads no better than flat at slow, typ, fast

The table gives the main figures against release 1.2 (run power-3, which
run full-9 repeated).

===============================  ==============  ==============
Figure                           Release 1.2     Release 1.3
===============================  ==============  ==============
Setup, ``func``, slow (ns)       +0.103          +0.079
Hold, ``func``, fast (ns)        +0.060          +0.075
Power, overlap window (mW)       132.30          132.53
Clock power (mW)                 9.61            9.89
Insertion, slow (ns)             2.740           2.810
Skew, slow (ns)                  0.536           0.508
Clock pin slew, typical (ps)     140.1           143.7
Placed cells                     50,498          50,358
Wire length (um)                 3,054,966       3,055,109
Drop at 1.25 x, VDD              1.40%           1.41%
Current density at 1.25 x        51.4%           45.2%
===============================  ==============  ==============

The worst setup path moved from the SRAM read of ``u_ldpc.u_message_1`` to
a lane rotation register feeding ``u_ldpc.u_pipeline.g_lane[14]``'s check
update. Release 1.3's drop and current-density maps are in ``runs/ack1/``.

5. Window Writes Across a Main Reset
------------------------------------

The bench's ``reset_main`` run gained two cases (README, Release 1.3). The
tables come from two bench runs in the working folder with the bench patch
of commit 842a817: ``signoff run signoff/csd_decoder_ack.toml --only
lock,design,bench`` on release 1.3's copy (``PASS bench 16 of 16``) and on
release 1.2's RTL with the same bench (``FAIL bench 15 of 16``, only
``reset_main`` failing). In run full-10, sign-off's bench check repeats the
pass and its faults check the failure on release 1.2's RTL. The tables give
their outcomes, counted from the cycle ``c`` in which the main side first
sees the write's request.
N is a normal response, E an error response, W a written word and - the old
word. With the decoder idle, release 1.3:

==============  ======  ======  ======
Fall            Low 6   Low 7   Low 8
==============  ======  ======  ======
c+1 to c+4      E -     E -     E -
c+5 to c+8      E W     E W     E W
c+9             N W     E W     E W
c+10 to c+16    N W     N W     N W
==============  ======  ======  ======

With the decoder idle, release 1.2, where the three N - trials are lost
writes:

==============  ======  ======  ======
Fall            Low 6   Low 7   Low 8
==============  ======  ======  ======
c+1             E -     E -     E -
c+2             N -     E -     E -
c+3             E -     E -     N -
c+4             E -     N -     E -
c+5             N W     N W     E W
c+6 to c+16     N W     N W     N W
==============  ======  ======  ======

While the other half decodes, release 1.3 answers every fall from c+1 to
c+34 (54 trials) with E -, c+35 to c+42 with E W, c+43 (low for 7 cycles)
with N W and c+44 (low for 2) with E W. Release 1.2 writes no word for a
fall up to c+34 and answers 44 of those 54 trials with N, 10 of them after
the response header had left the block, and falls from c+35 on with N W.
The run grew from 72,036 to 209,845 ``clk`` cycles on release 1.3 (201,211
on release 1.2).

The simulation has no timing, and its synchronizers never resolve late, so
``c`` is exact in every trial and the bench's allowance of one cycle at the
two near-edge phases was never used. A reset close to the macro's write edge
is not simulated (specification, section 5.1).

6. Not Run
----------

- A whole ``make signoff`` of all four levels from one folder was not run.
  Sign-off of releases 1.0 to 1.2 ran in run full-9 (release 1.2 open on
  its utilization) and of release 1.3 in run full-10, whose frozen check
  read release 1.2's database from run full-9's folder.
- ``make release`` as one target was not run. The release bars ran on
  release 1.3 in run full-10 and on releases 1.0 and 1.1 in run full-9's
  folder, each by its own ``signoff run --release``.
- The views of releases 1.0 to 1.2 were not written again.
- The layout picture is the flow's picture after the repair stage, before
  the clock slew stage resized one buffer.
- The clock slew stage resizes drivers after the repair. A tree whose
  subtree buffers are sized for the typical corner's slew from the start
  was not tried.
