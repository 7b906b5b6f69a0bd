==================================================
csd_decoder Release 1.4 Runs
==================================================

1. Runs
-------

Run ant-1 cloned nothing: it ran in the working folder, whose build folder
was empty at the start of the session. ``make signoff_inputs`` rebuilt
releases 1.0 to 1.3 from commit 6364715's inputs, and ``make antenna_eco``
then applied the antenna ECO to the final databases of releases 1.0, 1.1 and
1.2, at 8, 8 and 6 threads. Each level was signed off with ``--record``, and
the strict antenna check ran on every GDS. The ECO of releases 1.0 and 1.2
ran twice with the same inputs but for a comment of the diode script, and
the second run's blocks are the ones signed off.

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

The strict check passes on all three changed layouts:

    csd_decoder_ant:       ANTENNA PASS: 0 gates over 220, 2 from the limit to 220, 0 other items
    csd_decoder_eco1_ant:  ANTENNA PASS: 0 gates over 220, 2 from the limit to 220, 0 other items
    csd_decoder_lp_ant:    ANTENNA PASS: 0 gates over 220, 0 from the limit to 220, 0 other items

On releases 1.1 and 1.2 it fails as it does on release 1.0, release 1.1 with
the same three inputs and release 1.2 with two (266 and 264 on Metal3).
These misses stand in ``signoff/pending``, since those layouts stay as
released.

The three sign-off runs with ``--record``, at ``-j 4`` for the first two and
``-j 2`` for release 1.2's, did not reach a verdict. None had failed a
check. ``csd_decoder_ant`` had passed 25 of its 32 checks and
``csd_decoder_eco1_ant`` 26 when the session closed, and
``csd_decoder_lp_ant`` was stopped after 17 to make room for CI. DRC, the
mutants, gate-level simulation, the goals and the record had not reported.
Sign-off's frozen check passed on all three levels. Run alone with ``--only
frozen`` on the first ECO run's databases of releases 1.0 and 1.2, it read
no cell added, removed, moved or resized (it counts neither the diodes nor
fill cells) and 784 and 785 nets routed again, within the goal of 800.

5. Not Run
----------

- The rest of the three sign-off runs, the project's scripts on the changed
  blocks, and their views (``make ant_views`` and the like).
- ``make signoff`` and ``make release`` from a clean clone, and CI's
  ``.ci/run`` on the final commit; ``make antenna_case`` passed in a clean
  clone of commit 605c15f with an empty HOME.
