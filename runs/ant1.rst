==================================================
csd_decoder Release 1.4 Runs
==================================================

1. Runs
-------

Run ant-1 cloned nothing: it ran in the working folder, whose build folder
was empty at the start of its session. ``make signoff_inputs`` rebuilt
releases 1.0 to 1.3 from commit 6364715's inputs, and ``make antenna_eco``
then applied the antenna ECO at commit 605c15f's inputs to the final
databases of releases 1.0, 1.1 and 1.2, at 8, 8 and 6 threads, and the
strict antenna check ran on every GDS. The ECO of releases 1.0 and 1.2 ran
twice with the same inputs but for a comment of the diode script, and the
second run's blocks are the ones checked and signed off. Its sign-off runs
stopped before a verdict when its session closed.

Run ant-2 ran in the working folder at commit cdb2179 on run ant-1's build
folder, in which make found every stage's inputs unchanged by content and
redid none. It signed off the three levels with ``--record`` at ``-j 5``,
two at a time, put ``csd_decoder_ant`` and ``csd_decoder_eco1_ant`` to the
release bars (``--release``, the commands that ``make release`` runs from
commit bdfebf6 on), ran the project's scripts on each block (``make
ant_script_checks`` and the like) and wrote and read back each level's
views (``make ant_views``, ``make ant_views_check`` and the like), and
ran the strict check again on the GDS of releases 1.0 to 1.3 and of the
three levels (``make antenna_check`` with each GDS). The layout picture
is ``csd_decoder_ant``'s final database drawn by ``flow/route_report.tcl``
in run ant-2.

.. image:: ant1/layout.png

2. Cause
--------

The strict antenna check (``make antenna_check_base``) on release 1.0's
filled GDS reads three SRAM address inputs over the limit, each as the two
gates that the input drives inside the SRAM:

    over 220: gate at 431.470 846.470 um, ratio 261 on Metal3
    over 220: gate at 461.050 1206.760 um, ratio 249 on Metal3
    over 220: gate at 1150.270 120.200 um, ratio 246 on Metal3
    ANTENNA FAIL: 6 gates over 220, 4 from the limit to 220, 0 other items

The strict deck counts a layer's metal until that layer joins a driver or
diode, so the pin's piece of each of these nets joins none on Metal1 to
Metal3, and its ratio is that piece over the SRAM's two gates. The SRAM's
own wire inside its abstract is part of the piece: the 512 x 32 abstract
gives ``A_ADDR[5]`` an ``ANTENNAMAXAREACAR`` of 67 on Metal2. The flow's ``check_antennas`` and sign-off's antenna
check read the abstract, which hides that wire and those gates, and both
pass. The kit's own deck counts a net as protected once any metal joins a
driver, so it passes them too. Release 1.3's GDS passes the strict check
with 6 gates from the limit to 220 and none over.

3. Fix
------

``eco/antenna_diodes.tcl`` lists every SRAM input whose net a logic cell or
the clock tree drives (850 of them, with 2,566 inputs on tie cells left
alone), places an ``sg13g2_antennanp`` in the first row outside the SRAM's
halo in front of each, legalizes only the diodes with every released cell
locked, and removes the wires of the protected nets and of the clock nets
with a non-default rule. ``flow/eco_route.tcl``, the released repair
stage's router session, routes them again, repairs antennas and places the
fill cells. The stage fails if a diode ends more than 60 um from its pin.

=====================================  ==========  ==========  ==========
ECO figure                             From 1.0    From 1.1    From 1.2
=====================================  ==========  ==========  ==========
Diodes beside SRAM inputs              850         850         850
Farthest diode from its pin            44.3 um     44.3 um     28.0 um
Nets routed again                      763         763         757
Diodes added by antenna repair         2           2           1
Flow setup slack before, after (ns)    +0.275,     +0.220,     +0.103,
                                       +0.267      +0.227      +0.068
Flow hold slack before, after (ns)     +0.057,     +0.056,     +0.060,
                                       +0.053      +0.053      +0.059
=====================================  ==========  ==========  ==========

The "before" figures are the released blocks' (release 1.1's from its
sign-off), read on extracted parasitics with sign-off's scaling.

4. Results
----------

The strict check passes on all three changed layouts, with the same
results in runs ant-1 and ant-2 on the same GDS files:

    csd_decoder_ant:       ANTENNA PASS: 0 gates over 220, 2 from the limit to 220, 0 other items
    csd_decoder_eco1_ant:  ANTENNA PASS: 0 gates over 220, 2 from the limit to 220, 0 other items
    csd_decoder_lp_ant:    ANTENNA PASS: 0 gates over 220, 0 from the limit to 220, 0 other items

On releases 1.1 and 1.2 it fails as it does on release 1.0, release 1.1 with
the same three inputs and release 1.2 with two (266 and 264 on Metal3), in
both runs, and release 1.3's GDS passes with 6 gates from the limit to 220
and none over.
These misses stand in ``signoff/pending``, since those layouts stay as
released; release 1.4's levels are their repair.

Sign-off of run ant-2:

    SIGNOFF PASS csd_decoder_ant: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csd_decoder_eco1_ant: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN csd_decoder_lp_ant (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    --release: SIGNOFF PASS csd_decoder_ant: 31 passed; not applicable: rebuilt, levels, faults
    --release: SIGNOFF PASS csd_decoder_eco1_ant: 31 passed; not applicable: rebuilt, levels, faults

=====================================  ==========  ==========  ==========
Sign-off figure (run ant-2)            ant         eco1_ant    lp_ant
=====================================  ==========  ==========  ==========
Setup slack, slow corner (ns)          +0.267      +0.227      +0.068
Hold slack (ns)                        +0.053      +0.053      +0.055
DRC deck, density included             0           0           0
Nets routed again (at most 800)        784         786         785
Cells added, removed, moved, resized   0           0           0
Utilization                            52.17%      52.17%      50.94%
Cell area (um2)                        840,176     840,176     786,479
Mutants caught, all and control        29 of 30,   29 of 30,   28 of 30,
                                       19 of 20    19 of 20    19 of 20
=====================================  ==========  ==========  ==========

The frozen check counts neither the diodes nor fill cells as added cells.
The surviving mutants are the two that the README lists for releases 1.0
and 1.1 (spectrum memory 2's test value, bit 6, and the bridge's
``reg_wdata`` load), and on ``csd_decoder_lp_ant`` also release 1.2's
metric writer entry without reset, which ``make prove_writer`` covers.
In release mode sign-off leaves out the kit's extra DRC rules on a block of
over 10,000 cells, so the deck of the ``--record`` runs above is the full
one. ``csd_decoder_lp_ant`` keeps release 1.2's
outline and reads 50.94% against the goal of 51.5 to 52.5%, open in
``signoff/pending`` as release 1.2's figure is.

Project scripts of run ant-2 (``make ant_script_checks``,
``eco1_ant_script_checks``, ``lp_ant_script_checks``), all passing:

    csd_decoder_ant:      FOUR-STATE PASS (RTL, synthesized, final); CLOCK PASS slow: clk insertion 2.298 ns, skew 0.323 ns;
                          CURRENT PASS; SCAN SHIFT PASS: 8 chains, 6002 flip-flops; FLOORPLAN CHECK PASSED
    csd_decoder_eco1_ant: FOUR-STATE PASS (RTL, synthesized, final); CLOCK PASS slow: clk insertion 2.305 ns, skew 0.328 ns;
                          CURRENT PASS; SCAN SHIFT PASS: 8 chains, 6002 flip-flops; FLOORPLAN CHECK PASSED
    csd_decoder_lp_ant:   FOUR-STATE PASS (RTL, synthesized, final); CLOCK PASS slow: clk insertion 2.747 ns, skew 0.542 ns;
                          CURRENT PASS; SCAN SHIFT PASS: 8 chains, 6002 flip-flops; FLOORPLAN CHECK PASSED

``csd_decoder_lp_ant``'s clock skew at the slow corner, 0.542 ns against
the limit of 0.6 ns, is 6 ps above release 1.2's 0.536 ns. The stage routes the clock nets
with a non-default rule again; which of them moved the skew was not traced.

Views of run ant-2, written into ``build/ant/views``,
``build/eco1_ant/views`` and ``build/lp_ant/views`` and read back against
each level's own sign-off:

    make ant_views_check:      VIEWS PASS at slow, typ and fast; MODEL PASS: every port of 7 groups reads no better than flat
    make eco1_ant_views_check: VIEWS PASS at slow, typ and fast; MODEL PASS: every port of 7 groups reads no better than flat
    make lp_ant_views_check:   VIEWS PASS at slow, typ and fast; MODEL PASS: every port of 7 groups reads no better than flat

5. Not Run
----------

- ``make signoff`` and ``make release`` from a clean clone since release 1.4
  joined them. The seven levels' sign-off runs take about 75 minutes each,
  two at a time, which did not fit in run ant-2's session; the three
  levels were signed off by the same commands in the working folder.

CI's ``.ci/run`` passed on a clean clone of commit bdfebf6 in 1,447 s with
an empty HOME, ``make antenna_case`` included, while sign-off runs shared
the machine.
