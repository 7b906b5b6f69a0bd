==================================================
Repair Stage with Kept Wires
==================================================

1. Cause
--------

Until commit 92b30a2 the repair stage on the routed block destroyed every
signal wire and routed the whole block again (runs/full_run3.rst, section 3),
because the kept wires of the first attempts came back with about 374,000
spacing, minimum-area and short violations. The stage extracted the block and
wrote its database in one session, and ``extract_parasitics`` strips the
router's minimum-area patches from the wires (90,268 patch rectangles to 112
on run full-3). A metal-only change after release cannot route every net
again, so the stage was rebuilt to keep the wires of every unchanged net.

2. Changes
----------

The extraction now runs in ``flow/eco_extract.tcl``, a session that writes
the SPEF and never the database. ``flow/eco.tcl`` reads that SPEF with the
sign-off scaling of each corner, repairs, and then destroys only the wires of
new nets and of nets whose pins changed or lie on a new, resized or moved
cell. ``flow/eco_route.tcl`` runs the detailed router on that database, which
keeps the remaining wires and routes the rest from their guides.

3. Trials on Run Full-3
-----------------------

Both trials started from run full-3's routed database before its repair
(``6_1_fill_routed.odb``) at 8 threads, and sign-off's routing, antenna,
frozen, drc and lvs checks ran on the result with a ``[frozen]`` table whose
start is that database. The repair itself was the same in both, 13 cells new
or changed (7 resized for slew and capacitance, 4 upsized for setup, one hold
buffer and one buffer at the driver of the ``sg13g2_a22oi_1`` net).

The first trial kept every other wire and routed 36 nets again. The router
began with 132 violations around the new cells and ended with none, then
added 4 antenna diodes on 3 nets and routed again without violations. The
wire length changed from 3,050,944 um to 3,051,156 um. Sign-off then
failed on five clock trunk nets, the only nets with a non-default rule in
the block, which the router had rewritten although none of their pins had
changed::

    FAIL  routing      3 of 7 items passed, 918 s
            fail opens: 5 of 51040 signal nets open: clk_trunk_south_7 (clk_trunk_buffer_south_7/X on Metal1 ...
            fail rules/Min_Area/Metal4: 12 ...
            fail rules/Min_Area/Metal5: 7 ...
    FAIL  lvs          10 of 11 items passed, 2677 s
            fail opens: 5 opens: clk_trunk_north_1 is in 4 pieces, ...

The wires of these nets were unchanged in the database that the router read
(the same 55 to 273 wire entries each), and changed in the one it wrote. The
second trial therefore also destroys the wires of every net with a
non-default rule, the 12 clock trunk nets, so that they are routed from their
guides as in a full route. It routed 48 nets again, with 176 violations in the
first pass and none after the fourth, then 4 diodes on 3 nets and a clean
second route.

The table compares the full reroute of run full-3 with the two trials, read
with the sign-off scaling.

========================  ==============  ==============  ==============
Figure                    Full reroute    Trial 1         Trial 2
========================  ==============  ==============  ==============
Nets routed again         51,006          36              48
Router violations at end  0               0               0
Setup, slow corner        +0.065 ns       +0.124 ns       +0.085 ns
Hold, worst corner        +0.054 ns       +0.055 ns       +0.055 ns
Sign-off routing          pass            fail (5 nets)   pass
Sign-off antenna          pass            pass            pass
Sign-off lvs              pass            fail (5 nets)   pass
Sign-off drc              pass            not completed   not completed
========================  ==============  ==============  ==============

Sign-off's drc did not complete on either trial. Both runs were stopped with
the machine, and their databases were lost with it, so the trials were not
repeated. The stage was instead judged on its first use in a full build, run
full-4 (full_run4.rst), where sign-off's drc reads the repaired block.

Trial 2 is the stage from commit 92b30a2 on. The clock trunk nets are the
exception to the kept wires, with the reason above, and a metal-only change
will route them again too.

4. Cause Found Later
--------------------

The window check change of release 1.1 found why the router rewrites these
nets: it reads a kept wire without its non-default rule, at the default
width, and reports spacing faults at the trunks' jogs that are not in the
drawn metal (runs/eco1.rst, section 5). That change holds the trunks as
special wires while it routes, and keeps them. The repair stage of release
1.0 is unchanged and still routes them again.
