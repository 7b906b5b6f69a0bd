==================================================
csd_decoder Runs
==================================================

1. Run Table
------------

Each run of the flow that decided something is listed below, on the full
design in IHP SG13G2. Slack is setup at the slow corner and hold at the worst
corner, in ``func`` mode with 5% derates and the 3% setup uncertainty, from
the flow's own timer on the parasitics of the stage reached (placement
estimates, global route estimates or extraction). Area is the cell area
without SRAMs and fill.

============  ==============  ========  =========  =========  ========  =====  =========  ===============
Run           Stage reached   WNS ns    TNS ns     Hold ns    Overflow  DRC    Cell mm2   Record
============  ==============  ========  =========  =========  ========  =====  =========  ===============
place-1       placement       -11.291   -4,966.8   -0.639     not run   n/a    0.731      place.rst
place-2       placement       -0.634    -23.0      -0.582     not run   n/a    0.742      place.rst
place-3       placement       -0.336    -6.86      -0.58      0         n/a    0.763      place.rst
cts_trial1    clock tree      -0.782    -1,341.1   +0.030     not run   n/a    not taken  cts_trunk.rst
cts_trial2    clock tree      +0.008    0.0        +0.031     not run   n/a    not taken  cts_trunk.rst
cts_trial3    global route    +0.008    0.0        +0.032     0         n/a    0.828      cts_trunk.rst
full-1        routed, GDS     -0.329    -2.677     -0.192     0         0      0.796      full_run1.rst
full-2        routed, GDS     -0.025    -0.025     -0.014     0         0      0.806      full_run2.rst
full-3        routed          -0.076    -0.076     +0.056     0         0      0.828      full_run3.rst
full-3 eco    repaired, GDS   +0.357    0.0        +0.055     0         0      0.828      full_run3.rst
full-4        routed          +0.395    0.0        +0.030     0         0      0.835      full_run4.rst
full-4 eco    repaired, GDS   +0.218    0.0        +0.056     0         0      0.835      full_run4.rst
full-5        routed          +0.395    0.0        +0.030     0         0      0.835      full_run5.rst
full-5 eco    repaired, GDS   +0.275    0.0        +0.057     0         0      0.836      full_run5.rst
full-6        fill again      +0.275    0.0        +0.057     0         0      0.836      full_run6.rst
full-7        repaired, GDS   +0.275    0.0        +0.057     0         0      0.836      full_run6.rst
eco1-a        ECO routed      +0.145    0.0        +0.057     0         0      0.836      eco1.rst
eco1-b        ECO routed      -0.080    -0.080     +0.057     0         0      0.836      eco1.rst
eco1-c        ECO, GDS        +0.199    0.0        +0.056     0         0      0.836      eco1.rst
full-8        ECO, GDS        +0.220    0.0        +0.056     0         0      0.836      eco1.rst
power-1       repaired, GDS   +0.176    0.0        +0.058     0         0      0.783      power1.rst
power-2       repaired, GDS   +0.103    0.0        +0.060     0         0      0.782      power2.rst
power-3       repaired, GDS   +0.103    0.0        +0.060     0         0      0.782      power2.rst
full-9        repaired, GDS   +0.103    0.0        +0.060     0         0      0.782      ack1.rst
ack-1         repaired, GDS   +0.079    0.0        +0.075     0         0      0.781      ack1.rst
ack-1 clock   clock slew      +0.079    0.0        +0.075     0         0      0.781      ack1.rst
full-10       clock slew      +0.079    0.0        +0.075     0         0      0.781      ack1.rst
ant-1 1.0     ECO, GDS        +0.267    0.0        +0.053     0         0      0.840      ant1.rst
ant-1 1.1     ECO, GDS        +0.227    0.0        +0.053     0         0      0.840      ant1.rst
ant-1 1.2     ECO, GDS        +0.068    0.0        +0.059     0         0      0.786      ant1.rst
ant-2 1.0     ECO, GDS        +0.267    0.0        +0.053     0         0      0.840      ant1.rst
ant-2 1.1     ECO, GDS        +0.227    0.0        +0.053     0         0      0.840      ant1.rst
ant-2 1.2     ECO, GDS        +0.068    0.0        +0.055     0         0      0.786      ant1.rst
============  ==============  ========  =========  =========  ========  =====  =========  ===============

Hold before the clock tree is not repaired, so its figures there are for
reference only. Placement overflow is from a global route estimate that
leaves out the two clock nets, which the router cannot take before the tree
is built. The DRC column of full-1 counts the router's own violations; the
kit's DRC deck is part of the sign-off run, whose results stand in
``signoff/pending``. Sign-off reads full-1's setup slack as -0.874 ns, since
its slow corner takes the extracted capacitance 1.12 times, and full-2's as
-0.673 ns. From full-3 on, the repair stage reads the extraction with the
same scaling, and gave +0.065 ns setup and +0.054 ns hold on that basis.
Sign-off read full-3 before repair as -0.749 ns setup, and after repair as
+0.126 ns setup and +0.054 ns hold with SIGNOFF PASS (full_run3.rst). From
full-4 on, the flow's wire values at global route and every report on the
routed block carry the sign-off scaling, so the flow's routed figures are
read as sign-off reads them. Sign-off read full-4 after repair as +0.218 ns
setup and +0.056 ns hold with SIGNOFF PASS (full_run4.rst), and full-5 as
+0.275 ns and +0.057 ns (full_run5.rst). Run full-6 is full-5's repaired
block with the fill stage run again, keeping metal fill clear of near-critical
and clock nets, and is the release (full_run6.rst). Run full-7 rebuilt the
release commit from an empty folder and gave the same filled GDS.
Runs power-1 to power-3 build release 1.2, the power revision, and their rows
give sign-off's slack on the repaired block; power-3 is release 1.2
(power1.rst, power2.rst).

The eco1 runs apply the window check change to release 1.0's database
through its spare cells. Runs eco1-a and eco1-b took the hit into
``win_checked``'s functional input, whose detour to the spares left too
little slack, and eco1-a broke a slew limit on a 726 um spare net. Run eco1-c
took it through the register's scan multiplexer and signed off but for one
pin over the fanout limit. Run full-8 rebuilt release 1.0 from an empty
build folder, applied the final change and signed off both levels with
``SIGNOFF PASS``. Its slack figures are sign-off's.

The ant-1 rows are release 1.4's antenna ECO on releases 1.0, 1.1 and 1.2,
with the repair stage's slack on the changed blocks. Their area is the
released cell area with the 850 diodes' 4,627 um2 added, not a reading.
The ant-2 rows are sign-off's reading of the same blocks, with its DRC deck
and its cell area, which counts the diodes that antenna repair added too.

Run full-9 rebuilt releases 1.0 to 1.2 from an empty build folder under the
new utilization goal, with the figures of their earlier runs (release 1.2's
row is shown). Release 1.3 is an all-layer revision on a smaller outline.
Run ack-1 laid it out in the working folder and failed sign-off's clock
slew limit at the typical corner on seven pins, and its clock slew stage
resized their driver. Run full-10 rebuilt it from an empty build folder
with the same netlist, DEF and GDS, and signed it off with ``SIGNOFF PASS``.
The full-10 row gives sign-off's slack and the ack-1 rows the flow's, which
agree with it to 1 ps (ack1.rst).

2. Cell Count
-------------

The figures below count cells in the synthesized netlist without the buffers
that ABC inserts, and in the placed or routed design with everything.

==================================  ===========  ====================================
Netlist                             Cells        Note
==================================  ===========  ====================================
synthesis, place-3 RTL              38,379       0.574 mm2, 6,004 flip-flops
placed, place-3                     50,744       7,017 tie cells, one per flip-flop
                                                 without a reset
synthesis, full-1 RTL               38,426       0.575 mm2, 6,005 flip-flops
routed, full-1                      49,196       shared tie cells, 1,853 clock tree
                                                 and hold cells
routed, full-2                      49,639       678 hold buffers, 1,509 clock tree
                                                 cells
routed, full-3                      50,739       1,160 long-wire buffers, 720 hold
                                                 buffers
routed, full-3 after repair         50,747       signed off
routed, full-4 after repair         51,408       516 spare cells, 780 hold buffers
routed, full-5 after repair         51,410       2 buffers more for the 5% slew and
                                                 capacitance margin
==================================  ===========  ====================================

The specification's estimate was about 31,000 placed cells at 16 lanes. The
design is larger. Sixteen lanes is the only lane count that the decoder RTL
builds, so the count cannot move toward the estimate by the lane setting in
this version.
