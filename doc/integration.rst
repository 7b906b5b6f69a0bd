==================================================
csd_decoder Integration Notes
==================================================

1. Block
--------

``csd_decoder`` is a flat hard block in IHP SG13G2 with eleven two-port SRAMs.
It runs on ``clk`` at 122.88 MHz and on the register ring's ``ring_clk`` at
30 MHz. Every signal pin and supply tap lies on the die boundary. The abstract
blocks the whole outline on Metal1 to TopMetal2, so the chip routes no wire
across the block and its supply straps end on the taps.

Release 1.0 is the block of run full-6, which signs off (``SIGNOFF PASS``)
as routed, repaired by the repair stage (``make eco``) and filled. The repair
stage moves no pin and no tap.

Release 1.1 is release 1.0 with the window check fix of section 12, made in
Metal1 to Metal5 through spare cells that release 1.0 already placed. Its
outline, pins, pin order, taps, cells, placement and clock tree are release
1.0's. It signs off as ``csd_decoder_eco1`` in run full-8. Sections 3 to 11
give release 1.0's figures, and section 14 gives those that the change moved.

Release 1.2 is an all-layer revision with release 1.1's function, ports,
pins, pin order, outline and supply taps, and lower power. It signs off as
``csd_decoder_lp`` in run power-3. Section 15 gives its power, clocks and
models; the chip changes nothing but the views.

Release 1.3 is an all-layer revision of release 1.2 that fixes the window
write erratum of section 12 on an outline sized again for 52% utilization.
Its ports and pin order are release 1.2's, but its outline, pin positions
and supply taps are its own. It signs off as ``csd_decoder_ack`` in run
full-10, and section 16 gives what differs from sections 3 to 6 and 15.

2. Hand-off Views
-----------------

``make views`` writes the views below to ``build/views`` from release 1.0's
repaired database, to ``build/eco1/views`` from release 1.1's, to
``build/lp/views`` from release 1.2's and to ``build/ack/views`` from release
1.3's, which it builds first when they are out of date. The views of releases
1.2 and 1.3 hold the same files as release 1.1's. Release 1.1's views need its
sign-off run first (section 2.2), and add an early model per corner and a
listing of the port margins.

==============================  ====================================================
File                            Content
==============================  ====================================================
csd_decoder.gds                 layout with the SRAMs
csd_decoder.lef                 abstract with pins, taps and obstructions
csd_decoder.v                   final netlist with scan chains and clock tree
csd_decoder.spef                parasitics of the final netlist
csd_decoder.sdc                 constraints of every mode, as committed
csd_decoder_slow.lib            timing model at 1.08 V, 125 C
csd_decoder_typ.lib             timing model at 1.20 V, 25 C
csd_decoder_fast.lib            timing model at 1.32 V, -40 C
csd_decoder_CORNER_early.lib    release 1.1 only: early model of each corner, for
                                the chip's minimum library (section 2.3)
csd_decoder_margins.csv         release 1.1 only: setup and hold margin of every
                                port at every corner
csd_decoder_pins.csv            signal pins in order around the outline
csd_decoder_taps.csv            supply pin shapes
==============================  ====================================================

2.1 Timing Models
~~~~~~~~~~~~~~~~~

Each Liberty model is written in an OpenROAD session of its own, because with
several corners loaded the fast model took the slow clock-to-output. The models
are timed in ``func`` mode and without the SDC's driving cells, so the chip's
own drivers are not counted twice. They carry the clock trees as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
0.88 at the fast one, and leaves it as extracted at typ. Each model is timed
on a copy of the final SPEF scaled in the same way, so it sees the parasitics
that sign-off timed. ``csd_decoder.spef`` is the extraction as written, without
a scale.

The model writer sets the SDC's derates aside, so the models hold no on-chip
variation inside the block. The chip's derates reach the clock-to-output arcs
as they reach any cell delay. The setup and hold values at the inputs are
fixed numbers, however, and no derate scales them.

2.2 Read-back
~~~~~~~~~~~~~

``make eco1_views_check`` (part of ``make views_check``) reads release 1.1's
views in ``build/eco1/views`` as the chip would, in one OpenROAD session per
corner, and builds nothing (``ECO1_VIEWS`` names another copy). It checks the
abstract, the pins, the taps and the blocked layers as the read-back of
release 1.0 does. It then links a chip netlist that brings every signal pin
of the block out to a chip port of the same name, reads the corner's late
model with its early model as the minimum library, reads the SDC in ``func``
mode, and reports the worst setup and hold slack of every port.

The SDC's budgets count from the clock arrival at the register nearest the
mean, which the chip netlist cannot see. Sign-off counts a setup budget from
the late arrival at that register and a hold budget from its early arrival.
The check therefore times the sign-off layout flat at the same corner, with
sign-off's SPEF and the committed SDC, and takes both arrivals from it. Every
port delay at the chip port then counts from the clock's edge plus the late
or the early arrival, so the model and the flat block see the data and the
clock at the same times, and a difference in slack is the model's own.
Release 1.0's read-back counted from the clock pin plus the midpoint of the
model's clock-tree arcs instead. For ``clk`` at the slow corner that
reference lay about 0.23 ns before the late arrival, so it read the setup of
every input on ``clk`` that much better than sign-off counts it.

The table below gives release 1.1's tree arcs in the model and the two
arrivals at sign-off's reference register, counted from the clock's edge at
the port with the SDC's driving cell. Sign-off's listed latency is their
mean. The chip's budgets at the block's ports count from the same arrivals.

==========  ======  ================  =========  =========  ===========
Clock       Corner  Tree arcs ns      Early ns   Late ns    Sign-off ns
==========  ======  ================  =========  =========  ===========
clk         slow    1.813 to 2.137    2.017      2.230      2.123
clk         typ     1.164 to 1.407    1.298      1.435      1.366
clk         fast    0.802 to 0.994    0.894      0.988      0.941
ring_clk    slow    0.453 to 0.476    0.579      0.640      0.610
ring_clk    typ     0.292 to 0.316    0.364      0.403      0.384
ring_clk    fast    0.200 to 0.224    0.240      0.265      0.253
==========  ======  ================  =========  =========  ===========

2.3 Port Margins
~~~~~~~~~~~~~~~~

As the model writer writes them, without derates and with the clock entering
at an ideal transition, the models read better than flat at the inputs and
in output setup. ``make eco1_views`` therefore reads each model back as above
as soon as it is written, times the sign-off layout flat, and gives every
port a setup and a hold margin. The margin is the amount by which the
written model read better than flat, plus 5 ps, rounded up to whole ps. A
port that already reads worse by 5 ps or more keeps its written value.

An input's margins are added to its setup and hold constraints. An output has
one clock-to-output arc, which a timer uses for both checks, so each corner
comes as two models that hold the same input margins.

=============================  ===============================================
File                           Clock-to-output arcs
=============================  ===============================================
csd_decoder_CORNER.lib         late model, raised by the setup margin
csd_decoder_CORNER_early.lib   early model, lowered by the hold margin over
                               the SDC's early derate of 0.95
=============================  ===============================================

The chip must read the early model as the minimum library of its corner
(``read_liberty -min`` in OpenSTA). With the late model alone the outputs read
hold up to 8 ps better than flat. ``csd_decoder_margins.csv`` lists every
port's margins with the slack of the written model and of the flat block.

The margins are measured on the layout that the models describe, so every
port reads no better than flat by construction, and the check confirms it.
The check fails when any port or port group reads better than flat, when a
group reads better than the figure that sign-off lists, when the flat timing
does not reproduce sign-off's output figures within 1 ps, or when its
reference register is not sign-off's. Release 1.0's models, read the same way
on run full-7's database, fail it at 33 of the 42 group figures.

The next table gives the worst slack in ns of each port group in ``func``,
read back from release 1.1's models and taken from the flat block, with the
largest margin that a port of the group received. The ``dec_*`` outputs are
``dec_valid``, ``dec_data``, ``dec_last`` and ``dec_err``. Every flat figure
equals the one that sign-off lists.

======  ==============  =====  ===========  ==========  ======  ==========  =========  ======
Corner  Group           Ports  Model setup  Flat setup  Margin  Model hold  Flat hold  Margin
======  ==============  =====  ===========  ==========  ======  ==========  =========  ======
slow    ``smp_*`` in    26     2.527        2.533       0.168   0.434       0.439      0.189
slow    ``dec_ready``   1      0.484        0.489       0.211   0.691       0.697      0.165
slow    ``dec_*`` out   35     1.555        1.563       0.039   0.462       0.492      0.000
slow    ``ring_in_*``   9      14.125       14.131      0.041   0.547       0.552      0.121
slow    ``ring_out_*``  9      14.551       14.559      0.067   0.659       0.714      0.000
slow    ``scan_in``     8      1.174        1.179       0.207   0.599       0.605      0.225
slow    ``scan_out``    8      1.448        1.455       0.067   0.610       0.666      0.000
typ     ``smp_*`` in    26     3.324        3.329       0.107   0.250       0.256      0.118
typ     ``dec_ready``   1      1.679        1.685       0.138   0.369       0.375      0.106
typ     ``dec_*`` out   35     2.323        2.330       0.024   0.301       0.317      0.000
typ     ``ring_in_*``   9      14.746       14.751      0.032   0.301       0.306      0.071
typ     ``ring_out_*``  9      15.002       15.009      0.037   0.375       0.404      0.000
typ     ``scan_in``     8      2.184        2.190       0.133   0.333       0.339      0.141
typ     ``scan_out``    8      2.386        2.393       0.037   0.349       0.378      0.000
fast    ``smp_*`` in    26     3.770        3.776       0.074   0.137       0.142      0.079
fast    ``dec_ready``   1      2.355        2.361       0.095   0.184       0.190      0.073
fast    ``dec_*`` out   35     2.760        2.765       0.014   0.205       0.213      0.000
fast    ``ring_in_*``   9      15.071       15.076      0.029   0.161       0.166      0.041
fast    ``ring_out_*``  9      15.248       15.254      0.019   0.226       0.238      0.000
fast    ``scan_in``     8      2.750        2.755       0.092   0.190       0.196      0.095
fast    ``scan_out``    8      2.911        2.917       0.019   0.210       0.222      0.000
======  ==============  =====  ===========  ==========  ======  ==========  =========  ======

Every input group, in setup and in hold, and every output group in setup
reads 5 to 8 ps worse than flat. Output hold needed no margin and reads 8 to
56 ps worse, most at ``ring_out_*`` and ``scan_out`` at the slow corner.

The margins hold for what sign-off assumed: the SDC's ``sg13g2_buf_4``
driving cells and 20 fF loads, its 5% derates, and ``func`` mode. The model's
checks and arcs are scalars, so a clock or data transition at the chip that
differs from the driving cell's is not followed. The groups leave out
``rst_n`` and ``ring_rst_n``, whose 8.0 ns bound ignores clock latency, which
the model's check against ``clk`` cannot express, and ``test_mode`` and
``scan_en``, which ``func`` holds by case analysis. The ``scan`` mode is not
modelled.

The figures in this section are from ``make views`` and ``make views_check``
on run full-8, and ``make eco1_port_table`` wrote both tables from the saved
output of the check. Release 1.0's views and their read-back are as released
(``make views`` writes them to ``build/views``), and the chip should not
time against them without margins of the size above.

3. Outline
----------

The outline is a 2,464 x 1,848 um rectangle in R0 orientation, with its origin
at the southwest corner. Every coordinate below is in um from that corner. The
core runs from (20.16, 22.68) to (2,443.68, 1,825.74), and utilization with
the SRAMs is 52.1% in releases 1.0 and 1.1 and 50.8% in release 1.2, which
has less cell area in the same outline. The specification derives the outline
in section 7.

4. Signal Pins
--------------

The 102 signal pins are 0.3 um wide and reach 1 um into the block. The table
gives them by edge. Bus bits run in index order, from south to north on the
west and east edges and from west to east on the north edge.

======  ============================  ======  ====  ==========================  =====
Edge    Ports                         Layer   Pins  Span                        Pitch
======  ============================  ======  ====  ==========================  =====
West    ``clk``, ``rst_n``            Metal3  2     y 24.36 to 28.56            4.20
West    ``smp_*``                     Metal3  26    y 45.36 to 150.36           4.20
North   ``ring_*``                    Metal4  20    x 2,216.16 to 2,289.12      3.84
North   ``test_mode``, ``scan_*``     Metal4  18    x 2,292.96 to 2,358.24      3.84
East    ``dec_*``                     Metal3  36    y 403.20 to 550.20          4.20
South   none                                  0
======  ============================  ======  ====  ==========================  =====

The samples lie in the southern third of the west edge, and the decoded stream
is centred on the southern channel (C_S, y = 159.65 to 797.58). The ring and
scan pins end 105.76 um from the northeast corner.

The full list is ``build/views/csd_decoder_pins.csv``, with the columns index,
name, direction, edge, layer, x_um, y_um (centre of the shape), width_um and
height_um. The index starts at 1 at the southwest corner and runs clockwise
around the outline. ``flow/write_pins.tcl`` writes both CSV files from the
final database, and stops with an error, writing neither, when a pin has no
shape or a shape does not lie on an edge of the die.

5. Power
--------

Each rail (``VDD``, ``VSS``) has five taps on TopMetal2, which are its only
pins. The chip must connect a TopMetal2 strap to every one of them. Each south
tap is a 10 um pad over the end of a TopMetal1 stripe, and each west tap is
the end of a 5 um TopMetal2 stripe. The table gives the shapes in the order of
``build/views/csd_decoder_taps.csv``.

====  =====  ==========  ==========  ==========  ==========  ========================
Net   Edge   x min       y min       x max       y max       Placed near
====  =====  ==========  ==========  ==========  ==========  ========================
VSS   west   0.00        1,380.18    20.16       1,385.18    northern channel (C_N)
VDD   west   0.00        1,405.18    20.16       1,410.18    C_N
VSS   west   0.00        1,430.18    20.16       1,435.18    C_N
VDD   west   0.00        1,455.18    20.16       1,460.18    C_N
VDD   south  2,050.16    0.00        2,060.16    10.00       5W/6 (2,053.33)
VSS   south  2,025.16    0.00        2,035.16    10.00       5W/6
VSS   south  1,225.16    0.00        1,235.16    10.00       W/2 (1,232.00)
VDD   south  1,250.16    0.00        1,260.16    10.00       W/2
VSS   south  425.16      0.00        435.16      10.00       W/6 (410.67)
VDD   south  400.16      0.00        410.16      10.00       W/6
====  =====  ==========  ==========  ==========  ==========  ========================

C_N runs from y = 1,259.27 to 1,602.72. Inside the block the taps feed
TopMetal2 horizontal and TopMetal1 vertical stripes over the whole core,
Metal5 stripes over the SRAMs, and the Metal1 rails.

The specification (section 9) gives this level the whole static drop budget of
2% per rail at 1.25 times the peak power, measured from the taps at the
nominal 1.2 V. Drop on the chip's grid up to the taps is not part of it and
adds to the block's own. The peak power, in the workload's overlap window, is
157.3 mW, which is about 131 mA per rail at 1.2 V and 164 mA at 1.25 times.
At that margin the block drops 1.69% on ``VDD`` and 1.60% on ``VSS``, and its
worst supply via array (TopVia1, beside a south tap) carries 61.3% of the DC
current limit.

6. Clocks
---------

``clk`` enters on the west edge at the southwest corner, next to ``rst_n``.
``ring_clk`` enters on the north edge and is asynchronous to ``clk``. The
block's own trees delay the clocks by the latencies below, which
``scripts/clock_report.tcl`` measured over every sink (SRAM clock pins
included) with the extracted parasitics and the SDC derates.

==========  ======  ========  ========  ========  ========
Clock       Corner  Min ns    Mean ns   Max ns    Skew ns
==========  ======  ========  ========  ========  ========
clk         slow    1.966     2.228     2.298     0.332
clk         fast    0.864     0.988     1.064     0.200
ring_clk    slow    0.627     0.640     0.651     0.024
ring_clk    fast    0.254     0.265     0.279     0.025
==========  ======  ========  ========  ========  ========

The Liberty models' clock-tree arcs of ``clk`` (1.81 to 2.13 ns at the slow
corner) are shorter than these latencies, mainly because the models leave out
the derates and the SDC's driving cell (section 2.1).

The port budgets count from the mean arrival at the block's registers, not
from the clock pin. The chip's tree must therefore reach the block's clock pin
earlier than the registers on the other side of its ports, by about the mean
latency. Any difference shifts the window of every port on that clock by the
same amount.

7. Port Timing
--------------

The budget of each port in ``func`` is given in the interface specification,
section 1. The committed constraints (``flow/csd_decoder.sdc``) hold both
modes, and sign-off selects one with ``SIGNOFF_MODE``. They add the items
below.

============================  ================================  ================
Item                          ``func``                          ``scan``
============================  ================================  ================
Periods                       8.138 ns, 33.333 ns               40 ns on both
Setup uncertainty             0.245 ns, 1.0 ns                  1.2 ns
Hold uncertainty              0.05 ns                           0.05 ns
``test_mode``, ``scan_en``    case analysis 0                   case analysis 1
``scan_in``, ``scan_out``     4.0 ns                            12 ns
Other signal ports            interface specification           12 ns
Minimum delay, every port     0.0 ns                            0.0 ns
Input drive                   ``sg13g2_buf_4``                  ``sg13g2_buf_4``
Output load                   20 fF                             20 fF
``rst_n``, ``ring_rst_n``     8.0 ns maximum, no hold check     as ``func``
============================  ================================  ================

Chain 7's scan ports count from ``ring_clk`` and the others from ``clk``.
Each budget refers to the register clock pin nearest the mean arrival. The
sign-off command's clock-arrival script (``/opt/signoff/sdc.tcl``) finds that
pin, so a session that reads the SDC must have the script too. Without
``SIGNOFF_MODE`` the SDC gives the flow's own mode, which keeps the ``func``
clocks, leaves ``test_mode`` and ``scan_en`` free for hold repair, and removes
setup checks from them.

8. Resets
---------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both are active low, act at once when asserted, and are released through a
two-stage synchronizer on their own clock. The chip may therefore assert and
release them at any time relative to the clocks. The outcome of a reset of one
domain alone, and the first cycle that takes a transfer, are given in the
interface specification, section 2. In ``test_mode`` the synchronizers are
bypassed, so both resets must stay high during shift and capture, as they do
in the scan simulation.

9. Scan
-------

The block has eight scan chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]`` in the order of the final netlist. The table gives the chains
of run full-6, which ``scripts/scan_shift`` shifted and captured.

========  ==========  ============
Chain     Clock       Flip-flops
========  ==========  ============
0 to 6    clk         839 each
7         ring_clk    129
========  ==========  ============

Shift runs both clocks at 25 MHz with ``test_mode`` and ``scan_en`` high, so
the tester must drive ``ring_clk`` as well as ``clk``. No chain mixes clocks.
In ``test_mode`` the SRAMs are disabled and their output registers load a
value formed from the wrapper inputs, so capture loads no unknown value.

10. Spare Cells
---------------

The block holds 43 groups of spare cells for metal-only changes. Each group
has the cells below in one row, with two ``sg13g2_tielo`` cells that tie
every input low (up to 8 pins each) and one ``sg13g2_tiehi`` on the
flip-flop's ``RESET_B``.

===================  =====  ==========================================
Cell                 Count  Inputs
===================  =====  ==========================================
``sg13g2_nand2_1``   2      tied low
``sg13g2_nor2_1``    2      tied low
``sg13g2_inv_2``     2      tied low
``sg13g2_mux2_1``    1      tied low
``sg13g2_buf_2``     1      tied low
``sg13g2_dfrbpq_1``  1      ``CLK`` on the ``clk`` tree, ``D`` low,
                             ``RESET_B`` high
===================  =====  ==========================================

The 387 gates and flip-flops are 1.0% of the 38,422 synthesized logic cells.
With the 129 tie cells the groups hold 516 cells and 6,085 um2. Twenty-two
groups face the pin edges of the eleven SRAMs, two to a macro, just outside
its halo. The other 21 lie on a 6 x 5 grid over the core, wherever a point is
at least 20 um clear of the SRAMs, and so cover both channels and the bridge.
``flow/spares.tcl`` places them after global placement, by a query of the
macros' outlines and pins. Each instance is named ``spare_N_CELL`` (for
example ``spare_12_mux2_0``), and their outputs are unconnected.

Every spare except the flip-flops is marked so that no later stage resizes,
moves or removes it. The flip-flops stay free, because the clock tree builder
stops on a sink that it may not touch. They are therefore clocked and
balanced like any other register, and their outputs float until a change
uses them.

Release 1.1 uses 37 of the spares, in groups 12, 13, 19, 35, 36, 39 and 40
around the decoder's arbiter and sequencer: 33 gates of the window check and
4 gates whose inputs serve as antenna gate area, with open outputs
(runs/eco1.rst). The other 350, and every flip-flop, are still free.

11. Fill
--------

The hand-off GDS is filled, and the chip needs no fill over the block. The
fill stage (``flow/fill.py``) adds square tiles to the top cell on the
layers' filler datatype (22), after routing and repair, and leaves the
database and its parasitics as they were. The table gives the tiles.

=================  ==================  ======  ===========================
Layer              Tiles um            Gap um  Clearance to drawn shapes
=================  ==================  ======  ===========================
Activ              4.6, 2.0, 1.0       1.0     kit rules, cell outlines
GatPoly            2.0, 0.8            0.8     kit rules, cell outlines
Metal1 to Metal5   4.0, 2.0, 1.0       0.6     0.42 um, 1.0 um to TRANS
TopMetal1, 2       10.0, 5.0           3.2     3.0 um, 4.9 um to TRANS
=================  ==================  ======  ===========================

Larger tiles go in first, and smaller ones fill what is left. Fill keeps
2 um inside the outline and 5 um clear of every SRAM, which lies within the
10 um macro halo. Activ and GatPoly stay off every cell outline, so they fill
only the core margin, the halos and the channel ends, because the rows hold
filler cells.

Metal fill also keeps clear of the nets that timing needs free of it. The
fill stage times the repaired block at the slow corner on its scaled
extraction (``flow/fill_guard.tcl``), lists the nets of every setup path
with less than 1.0 ns of slack and every net of the clock networks, and
writes their wires (``flow/fill_guard.py``). Fill then keeps 3 um from those
wires on their own layer and 2 um from their footprint on every other metal.
In run full-6 these were 3,240 nets, 1,841 of them on 2,862 paths to 426
endpoints.

The kit's density rules, global and over 800 um windows, pass on the filled
GDS in the sign-off DRC of run full-6, with the global densities below.
Metal2 keeps the least margin, 2.5 points above its minimum.

=========  ==========  ==========  ==========
Layer      Density     Minimum     Maximum
=========  ==========  ==========  ==========
Activ      36.07%      35%         55%
GatPoly    23.39%      15%
Metal1     41.00%      35%         60%
Metal2     37.51%      35%         60%
Metal3     39.62%      35%         60%
Metal4     42.79%      35%         60%
Metal5     43.31%      35%         60%
TopMetal1  31.90%      25%         70%
TopMetal2  32.06%      25%         70%
=========  ==========  ==========  ==========

Timing sign-off reads the database and its extraction, which hold no fill,
so the fill's coupling is not in the sign-off figures of section 2 or in the
SPEF. ``make fill_coupling`` measures it. It reads the metal tiles of the
filled GDS, adds them to a copy of the repaired database as shapes of a
grounded net, extracts with the kit's rules as sign-off does, and times
``func`` at slow and fast with sign-off's scaling. Without fill it gives
sign-off's slacks exactly. The table gives the slack in ns for run full-6's
fill, and for the fill of run full-5, which had no clearance to the listed
nets.

===========  ======  =======  ==============  ==============
Check        Corner  No fill  Fill, full-6    Fill, full-5
===========  ======  =======  ==============  ==============
Worst setup  slow    +0.275   +0.238          -0.397
Worst hold   fast    +0.057   +0.093          +0.068
Worst setup  fast    +2.363   +2.356          +2.320
===========  ======  =======  ==============  ==============

The fill column is a bound, not a prediction. Real fill floats, and a
floating tile adds at most what a grounded one adds. OpenRCX counts every
shape above or below a wire as a grounded plane whatever its net, so it would
count floating tiles there as grounded too. Coupling to tiles beside a wire
on its own layer is where floating fill counts less. With the clearance,
full-6's fill adds 10.5% (48.8 pF) to the signal wire capacitance in this
reading, and the worst path, from ``u_ldpc.u_arbiter.win_blocked`` to
``u_ldpc.u_sequencer.fetch_done``, loses 0.036 ns. Activ and GatPoly fill are
not included. The chip may therefore time the block without fill,
or with the grounded bound, and keep the difference above as margin.

12. Errata
-----------

Release 1.0 has one functional erratum, which release 1.1 fixes. In 1.0 a
ring window read (``WIN_DATA``) of the half in decode returns a posterior
word before its update where the read's posterior port slot falls in the
cycle right after the decoder's read of the same word. The window check
registers the pending write-back flags of the cycle before, so it misses the
flag that the decoder's read sets. A window read from 2 cycles after the
decoder's read until the write-back waits and returns the updated word, as
the interface specification (section 8) states. Decoder reads are not
affected. With release 1.0, software that reads a half while it is decoded
should treat the value as possibly one update old, or read it after the
decode ends.

Release 1.1 compares the word of a window access with the word that the
decoder is granted in the same cycle, and on a match in the decoded half
checks the access again in the next cycle, when the flag is set. The change
is metal-only: spare gates already placed in release 1.0 build the compare
and load ``win_checked`` through its scan multiplexer, and only Metal1 to
Metal5 and their vias changed (runs/eco1.rst). The interface specification
is unchanged.

Releases 1.0 to 1.2 have a second functional erratum, which release 1.3 fixes.
They acknowledge a ring window write (``WIN_DATA``) in the cycle in which
posterior port A takes it into its request register, but the macro writes the
word only 2 cycles after the port's grant: 4 cycles after the acknowledge with
the decoder idle, and up to 34 cycles after it during a decode. A main reset
(``rst_n``) asserted in between clears the request register, so the word is
lost, and the response can already have carried no error flag. With those
releases, software that asserts ``rst_n`` must treat the last window write
before the reset as possibly lost and write it again.

Release 1.3 acknowledges a window write only when its grant has come back along
the read return path, 5 cycles after the grant, as a window read is
acknowledged. A write with a normal response is then always in the memory, and
a main reset before the macro's write gives an error response (interface
specification, sections 6.3 and 7, and specification, section 5.1, for a reset
close to the write's clock edge). Window writes take 7 ``clk`` cycles longer
than in release 1.2 with the decoder idle, and up to 37 cycles longer during a
decode.

13. Sources of the Figures
--------------------------

Every figure of release 1.0 in these notes is from run full-6, the release,
unless a run is named. Run full-6 is run full-5's repaired block with the fill
stage run again (runs/full_run6.rst), so its database, netlist and SPEF are
full-5's. The power comes from the sign-off power check, and the drop and
current density at 1.25 times from ``scripts/current_density.py``, which
scales the sign-off ir results. Release 1.0's views were written with
``make views``, with the models on the scaled parasitics. Its CSV files hold
102 signal pins and 10 tap shapes, and its LEF abstract 104 pins, the signal
pins and the two supplies.

Every figure of release 1.1 is from run full-8, which rebuilt release 1.0
from an empty build folder, applied the change and signed off both levels
(runs/eco1.rst). Its views were written with ``make views`` and read back
with ``make views_check``, whose read-back of release 1.1 times only
``func``, in which ``test_mode`` and ``scan_en`` carry no arc. The resets and
the ``scan`` mode were not read back, because the models hold no ``scan``
mode and the resets are bounded by a maximum delay rather than a budget.

14. Release 1.1 Figures
-----------------------

The change moved the figures below. The other metal densities of section
11 fell by 0.04 to 0.06 points, and every other figure of sections 3 to 11
is the same in run full-8's sign-off and scripts to its last stated digit.

=================================  ============  ============
Figure                             Release 1.0   Release 1.1
=================================  ============  ============
Worst setup, ``func``, slow        +0.275 ns     +0.220 ns
Worst hold, ``func``, fast         +0.057 ns     +0.056 ns
``clk`` mean latency, slow         2.228 ns      2.229 ns
``clk`` maximum latency, slow      2.298 ns      2.305 ns
``clk`` skew, slow                 0.332 ns      0.340 ns
``clk`` maximum latency, fast      1.064 ns      1.065 ns
``clk`` skew, fast                 0.200 ns      0.201 ns
Lowest metal density (Metal2)      37.51%        37.46%
Worst setup with grounded fill     +0.238 ns     +0.186 ns
Free spare gates and flip-flops    387           350
=================================  ============  ============

The worst setup path is the same in both releases, from
``u_ldpc.u_arbiter.win_blocked`` to ``u_ldpc.u_sequencer.fetch_done``. In
release 1.1 new wires beside three of its nets add coupling that takes
0.055 ns from it.

15. Release 1.2
---------------

Release 1.2 replaces every layer. Sign-off's frozen check against release
1.1's final database reads no change in ports, pins, pin order and outline,
and the ten tap shapes in release 1.2's ``csd_decoder_taps.csv`` equal the
table of section 5 shape for shape, so sections 3 and 4 and that table hold
unchanged. With less cell area in that outline, its cells and SRAMs take
50.8% of the core, below the 52% target. The chip takes the new views
from ``build/lp/views`` (``make lp_views``), and its timing should be run
again on them, since the block's clock latency and port timing moved. The
figures below are from run power-3 (runs/power2.rst); the models were
written and read back in run power-2's folder, whose block is byte for byte
the same.

Power. The block takes 132.3 mW in the workload's overlap window at the
typical corner (release 1.1: 157.3 mW), which is about 110 mA per rail at
1.2 V and 138 mA at 1.25 times. At that margin it drops 1.40% on ``VDD``
and 1.33% on ``VSS`` within the 2% budget of section 5, and its worst
supply via array (TopVia1, beside a south tap) carries 51.4% of the DC
current limit. Eleven more register groups are held by clock gates
(specification, section 13.3); their enables change no register's loads,
so the block's function and the interface specification are unchanged.

Clocks. The latencies below replace those of section 6, measured in the
same way by ``scripts/clock_report.tcl``. ``clk`` arrives about 0.2 ns later
on average and spreads wider, since the tree below the trunk now uses small
buffers sized to each subtree.

==========  ======  ========  ========  ========  ========
Clock       Corner  Min ns    Mean ns   Max ns    Skew ns
==========  ======  ========  ========  ========  ========
clk         slow    2.205     2.430     2.740     0.536
clk         fast    0.897     1.033     1.175     0.279
ring_clk    slow    0.598     0.618     0.636     0.038
ring_clk    fast    0.241     0.251     0.260     0.019
==========  ======  ========  ========  ========  ========

The port budgets still count from the mean arrival at the block's registers
(section 6), so the chip's tree must reach the clock pin earlier by the new
mean latency.

Models. The timing models, early models and port margins are written and
read back as release 1.1's (sections 2.1 to 2.3). ``make views_check`` reads
every port of the seven groups no better than flat sign-off timing at every
corner; the smallest setup and hold slacks that the models give in ``func``
are below.

======  ===============  ================  ===============
Corner  Setup group      Model setup ns    Model hold ns
======  ===============  ================  ===============
slow    ``dec_ready``    0.293             0.338 (``smp_*``)
typ     ``dec_ready``    1.553             0.173 (``smp_*``)
fast    ``dec_ready``    2.268             0.071 (``smp_*``)
======  ===============  ================  ===============

16. Release 1.3
---------------

Release 1.3 replaces every layer of release 1.2 on a smaller outline and fixes
the window write erratum of section 12. Its ports and the order of the pins
along each edge are release 1.2's, as sign-off's frozen check against release
1.2's final database reads, but the outline, the east edge's pins and the south
taps move, so the chip must place the block again from its new views in
``build/ack/views`` (``make ack_views``). It signs off as ``csd_decoder_ack``
in run full-10 (runs/ack1.rst).

Outline. The outline is a 2,432 x 1,824 um rectangle in R0 orientation, with
its origin at the southwest corner. The core runs from (20.16, 22.68) to
(2,411.52, 1,803.06), and utilization with the SRAMs is 52.16%. The
specification derives the outline in section 14.2.

Signal pins. The table gives the pins that moved against section 4. The west
pins keep their coordinates, and the ring and scan pins keep their x positions
on the north edge, which lies 24 um lower. The pitches are unchanged. The
decoded stream stays centred on the southern channel, which now runs from y =
159.65 to 782.46, and the ring and scan pins end 73.76 um from the northeast
corner.

======  ============================  ======  ====  ==========================  =====
Edge    Ports                         Layer   Pins  Span                        Pitch
======  ============================  ======  ====  ==========================  =====
East    ``dec_*``                     Metal3  36    y 395.64 to 542.64          4.20
======  ============================  ======  ====  ==========================  =====

Supply taps. The west taps keep their places, beside the northern channel
(C_N, y = 1,244.15 to 1,580.04), and the south taps move with W/6, W/2 and
5W/6 of the narrower die. The table gives the shapes in the order of
``build/ack/views/csd_decoder_taps.csv``.

====  =====  ==========  ==========  ==========  ==========  ========================
Net   Edge   x min       y min       x max       y max       Placed near
====  =====  ==========  ==========  ==========  ==========  ========================
VSS   west   0.00        1,380.18    20.16       1,385.18    C_N
VDD   west   0.00        1,405.18    20.16       1,410.18    C_N
VSS   west   0.00        1,430.18    20.16       1,435.18    C_N
VDD   west   0.00        1,455.18    20.16       1,460.18    C_N
VSS   south  2,025.16    0.00        2,035.16    10.00       5W/6 (2,026.67)
VDD   south  2,000.16    0.00        2,010.16    10.00       5W/6
VSS   south  1,225.16    0.00        1,235.16    10.00       W/2 (1,216.00)
VDD   south  1,200.16    0.00        1,210.16    10.00       W/2
VSS   south  425.16      0.00        435.16      10.00       W/6 (405.33)
VDD   south  400.16      0.00        410.16      10.00       W/6
====  =====  ==========  ==========  ==========  ==========  ========================

Power. The block takes 132.5 mW in the workload's overlap window at the
typical corner, which is about 110 mA per rail at 1.2 V and 138 mA at 1.25
times. At that margin it drops 1.41% on ``VDD`` and 1.32% on ``VSS``, within
the 2% budget of section 5, and its worst supply shape (a Metal4 SRAM pin
beside the 5W/6 south tap) carries 45.2% of the DC current limit.

Clocks. The latencies below replace those of section 15, measured in the
same way by ``scripts/clock_report.tcl``. The port budgets still count from
the mean arrival at the block's registers (section 6).

==========  ======  ========  ========  ========  ========
Clock       Corner  Min ns    Mean ns   Max ns    Skew ns
==========  ======  ========  ========  ========  ========
clk         slow    2.302     2.517     2.810     0.508
clk         fast    0.988     1.083     1.213     0.225
ring_clk    slow    0.673     0.691     0.713     0.041
ring_clk    fast    0.275     0.282     0.291     0.017
==========  ======  ========  ========  ========  ========

Models. The timing models, early models and port margins are written and
read back as release 1.1's (sections 2.1 to 2.3). ``make ack_views_check``
reads every port of the seven groups no better than flat sign-off timing at
every corner. The smallest setup and hold slacks that the models give in
``func`` are below.

======  ===============  ================  ======================
Corner  Setup group      Model setup ns    Model hold ns
======  ===============  ================  ======================
slow    ``dec_ready``    0.370             0.357 (``dec_*`` out)
typ     ``dec_ready``    1.592             0.206 (``dec_*`` out)
fast    ``dec_ready``    2.282             0.101 (``smp_*``)
======  ===============  ================  ======================

The figures in this section are from run full-10's sign-off, scripts,
``make ack_views`` and ``make ack_views_check``.

17. Release 1.4
---------------

Release 1.4 adds antenna diodes to the layouts of releases 1.0, 1.1 and 1.2
and changes nothing else the chip sees. Each diode (``sg13g2_antennanp``) sits
in the first free rows outside an SRAM's 10 um halo, in front of the input it
protects, and joins that input's net on Metal1. The 850 SRAM inputs that
logic or the clock tree drives each have one. Ports, pin shapes, pin order,
outline, supply taps, the supply grid on the top metals, the placement of
every released cell and the clock tree are those of the release it starts
from, as sign-off's frozen check reads against that release's final
database. The chip therefore takes the new GDS and netlist in place of the
release's, and keeps its floorplan.

The table gives the three layouts and the levels that sign them off.

===========  ========================  ======================================
Starts from  Level                     Database and GDS
===========  ========================  ======================================
1.0          ``csd_decoder_ant``       ``build/flow/results/.../ant``
1.1          ``csd_decoder_eco1_ant``  ``build/flow/results/.../eco1_ant``
1.2          ``csd_decoder_lp_ant``    ``build/flow/results/.../lp_ant``
===========  ========================  ======================================

The protected nets are routed again with the diode's 1.1 fF and their new
wire. Sign-off of run ant-2 reads setup slack at +0.267 ns on release 1.0's
layout (+0.275 released), +0.227 ns on release 1.1's (+0.220) and +0.068 ns
on release 1.2's (+0.103), and hold at +0.053, +0.053 and +0.055 ns, within
6 ps of the releases' (+0.057, +0.056 and +0.060). Each level's views are
written and read back as release 1.1's are (sections 2 and 15), with early
models and port margins against
the level's own sign-off, by ``make ant_views``, ``make eco1_ant_views`` and
``make lp_ant_views`` into ``build/ant/views``, ``build/eco1_ant/views`` and
``build/lp_ant/views``. The chip takes them in place of the release's
models, since the released models do not include this change. Run ant-2
read them back at the slow, typical and fast corners with every port of
the seven groups no better than flat (runs/ant1.rst).
