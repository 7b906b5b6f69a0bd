==================================================
Third Full Run
==================================================

1. Changes
----------

Run full-3 rebuilt the design from synthesis at commit 8b77cf2 with ``make
final NUM_CORES=8``, after full-2 had failed sign-off on setup, slew and
capacitance over nets that detour through the bridge, and the current density
script had failed on one TopVia1 array beside a south tap. The changes are
listed below.

=====================  =================================  =====================
File                   Change                             Reason
=====================  =================================  =====================
``flow/cts.mk``,       repair after the tree also         nets between the
``clock_balance.tcl``  buffers every wire over 500 um     channels over 2.5 ns
                                                          of slew
``flow/pdn.tcl``       row S macros get 6 um Metal5       TopVia1 at 88% of the
                       stripes (30 cuts an array)         DC limit
``rtl/csd_fe_cmul``    mask bits read from a flattened    Icarus stopped on the
                       copy of the codes                  RTL (four-state run)
=====================  =================================  =====================

The RTL change gives the same synthesized netlist (38,426 cells, 0.5746 mm2).

2. Results Before Repair
------------------------

The table gives the figures at each stage from the flow's own timer, setup at
the slow corner.

===============  =========  =========  ==========  ===========================
Stage            WNS ns     TNS ns     Hold ns     Notes
===============  =========  =========  ==========  ===========================
placement        +0.132     0.0        -0.593      as full-2
clock tree       +0.095     0.0        +0.150      1,160 buffers on 767 long
                                                   wires, 661 hold buffers
global route     +0.103     0.0        +0.150      59 more hold buffers, no
                                                   overflow
routed           -0.076     -0.076     +0.056      extracted, 0 router
                                                   violations
===============  =========  =========  ==========  ===========================

Detailed routing took 47 minutes on 8 threads, with two rounds of antenna
repair. The flow's final report reads the extraction unscaled. Sign-off
scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the
fast one, and read on that basis the routed block gave::

    worst slack max -0.750
    worst slack min 0.048
    _46243_/B1     2.51    3.27   -0.77 (VIOLATED)
    _83585_/Y      0.30    0.33   -0.03 (VIOLATED)

The worst net is driven by an ``sg13g2_a22oi_1`` into the address register
``u_ldpc.u_port_near.sram_a_addr[6]``. Its global-route estimate was 0.117 pF
and 1.13 ns of slew, and its extracted load is about 2.5 times that, so
neither the slew margin nor the wire-length limit of the repair after the
tree could see it.

3. Repair on the Routed Block
-----------------------------

The repair stage (``make eco``, ``flow/eco.tcl`` and ``flow/eco_route.tcl``,
committed in f9641ce and corrected in 7a8a83c) extracts the routed block, scales the capacitance as sign-off does, and
repairs slew, capacitance, setup and hold with margins of 10%, 10%, 0.05 ns and
0.05 ns. Only new and resized cells may move. On full-2 its figures before
repair equalled sign-off's to the picosecond (-0.674 ns setup, +0.006 ns hold,
the same 18 slew pins).

Keeping the other wires failed. Read back from the database, the routed
wires gave DRT-1010 (a diagonal segment where a point with an extension
follows a turn) and, with those nets routed again, about 374,000 spacing,
minimum-area and short violations in the first pass. Most of these were
likely caused by the stage's own extraction, which strips the minimum-area
patches (section 5). That was found later and not tried again. Every signal
net is therefore routed again from its guides, and the changed nets get new
guides.

On full-3 the first attempt resized 11 cells and added one hold buffer, but
left the a22oi_1 net at 3.09 ns of slew, since repair_design could not
rebuffer the extracted wire (insert_buffer also crashed on a net that still
had its wire, and without explicit names). The stage now puts a buffer beside
the driver of each net still over its limit and repairs timing again. The
second attempt resized 11 cells and added one hold buffer and one such
buffer, and every signal net was routed again in 30 minutes on 8 threads, with
two rounds of antenna repair. The table compares the block before and after
the repair, read with the sign-off scaling.

=========================  ==============  ==============
Figure                     Before repair   After repair
=========================  ==============  ==============
Setup, slow corner         -0.750 ns       +0.065 ns
Hold, worst corner         +0.048 ns       +0.054 ns
Pins over the slew limit   10              0
Pins over 300 fF           2               0
Router violations          0               0
Cells (without fill)       50,739          50,747
=========================  ==============  ==============

The flow's final report, which reads the extraction unscaled, gives +0.357 ns
setup and +0.055 ns hold after the repair. The cell area is 0.8279 mm2 and
the die 2,440 x 1,830 um, at 53% utilization with the SRAMs.

4. Scripts
----------

The project's scripts ran after sign-off in ``make signoff``, on the repaired
block, and gave the results below. Before repair they had given the same
verdicts (clock insertion 2.157 and 1.057 ns, skew 0.338 and 0.221 ns).

==================  =========  ======================================================
Script              Result     Figure
==================  =========  ======================================================
current_density     PASS       worst TopVia1 array 62.3% of the DC limit (was 88.2%
                               in full-2), Metal5 45.3%; drop 1.71% VDD, 1.60% VSS
                               at 1.25 times
scan_shift          PASS       8 chains, 6,002 flops, capture loaded 2,966 flops off
                               the shift path, no unknown value
clock_report        PASS       2.166 ns insertion, 0.350 ns skew slow; 1.061 and
                               0.216 ns fast
four_state          PASS       RTL, synthesized and final netlist
check_floorplan     PASS       outline, macros, keep-outs, pins and chain ends
==================  =========  ======================================================

The scan script was seen to fail on run full-2's layout with faults planted
in a scratch copy of the netlist::

    --break 3:400            SCAN SHIFT FAIL: chain 3 has 20 output mismatches, 7171 flip-flop samples out of order; chain 3 has 211 unload mismatches
    --swap 5:200             SCAN SHIFT FAIL: chain 5 has 20 flip-flop samples out of order
    --bypass-test-value u_ldpc.u_posterior_2:5
                             SCAN SHIFT FAIL: chain 0 has 1 unknown flip-flops after capture, 1 unload mismatches, 1 unknown outputs in the unload

Of the 720 hold buffers before repair, 125 drive an SRAM input directly (R10),
counted on the routed database. The maps that ``current_density`` drew are
``runs/ir_VDD.png``, ``runs/ir_VSS.png``, ``runs/density_VDD.png`` and
``runs/density_VSS.png``.

5. Sign-off
-----------

The sign-off command ran first on the routed block before repair
(``signoff run signoff/csd_decoder.toml -j 6 --record``). Its verdict::

    SIGNOFF OPEN csd_decoder (not signed off): 27 passed; open: slack, electrical

DRC, LVS, equivalence, gate-level simulation, crossings, routing, antennas,
power, IR drop, the clock checks and the bench passed. Slack (-0.749 ns setup,
+0.048 ns hold) and electrical (10 slew and 2 capacitance pins) were entered
in ``signoff/pending``.

The same command on the first repaired block passed slack and electrical, and
failed routing::

    fail rules/Min_Area/Metal2: 16424
    fail rules/Min_Area/Metal3: 2217
    fail rules/Min_Area/Metal4: 770
    fail rules/Metal_Spacing/Metal2: 8

The router had reported no violation at the end of the repair's route. The
router's own checker on the repaired database found 756 markers in a
240 x 40 um window beside spectrum 0 (shorts against the macro's pins,
minimum area and spacing), and none in the same window before repair, so the
fault lay in the repair's routing session and not in the check. The DEF of
the block before repair holds 90,324 patch rectangles, with which the router
meets the minimum area at stacked vias, and the DEF after repair held 112,
which matches the minimum-area markers.

The cause was that the repair's routing session wrote its database after
extracting it for the report, and ``extract_parasitics`` strips the patches
from the wires: on the same routed database the patch count fell from 90,268
to 112 across one extraction. The routing session now writes the database
before its report (commit 7a8a83c). The corrected stage repaired full-3 with
13 cells new or changed, and its result was taken into ``build/`` as
``make eco`` leaves it. A second run of the stage on the same routed
database, also at 8 threads, wrote a byte-identical repaired database.

A full run on that block failed only on the two pending rows, which no longer
matched a failure::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row csd_decoder:electrical: remove the row
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row csd_decoder:slack: remove the row

It was stopped during DRC, the rows were removed, and ``make signoff
NUM_CORES=8`` ran the whole sign-off and the scripts again on commit 3d62eeb.
Its verdict and main lines::

    PASS  slack        39 of 39 items passed, 241 s
    PASS  electrical   19 of 19 items passed, 232 s
    PASS  lvs          11 of 11 items passed, 1235 s
    PASS  drc          3 of 3 items passed, 4242 s
    SIGNOFF PASS csd_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives the worst slack of each mode and corner in that run. Setup
includes recovery and output paths, and hold includes removal.

======  ===============  ==========  ==========
Mode    Corner           Setup ns    Hold ns
======  ===============  ==========  ==========
func    slow 1.08 V      +0.126      +0.200
func    typ 1.20 V       +1.568      +0.137
func    fast 1.32 V      +2.275      +0.054
scan    slow 1.08 V      +1.763      +0.392
scan    typ 1.20 V       +4.304      +0.228
scan    fast 1.32 V      +5.748      +0.115
======  ===============  ==========  ==========

The worst setup path runs from ``u_frontend.u_transform.u_sincos.phase_q[0]``
to the multiplier's sine code, and the worst hold path into an SRAM data
input (``u_frontend.u_spectrum_1``, ``B_DIN[17]``). The worst capacitance is
297.3 fF against 300 fF, and the worst slew 0.417 ns against 0.595 ns, on an
SRAM enable. The run's figures are recorded in ``runs/signoff.csv``.

6. Not Checked
--------------

No fill was added. The sign-off DRC does not run the kit's density rules,
so they were run once on the signed-off GDS with the kit's own script
(``run_drc.py --density_only``, 25 minutes on 6 threads). They fail, as
expected without fill::

    Activ      Density % = 32.39%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 24.57%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 17.05%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 17.26%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 19.03%  [Min = 25.00%,  Max = 70.00%]
    Violated rules are : {'M5.j', 'AFil.g', 'TM1.c', 'M2Fil.h', 'M4.j', 'M1.j', 'M5Fil.h', 'M2.j', 'M3Fil.h', 'TM2.c', 'M3.j', 'M1Fil.h', 'M4Fil.h'}

Metal3 and Metal4 read 20.68% and 18.05%, and TopMetal2 18.75%.
The hand-off views of the repaired block were written with ``make views``, and
only their pin and tap counts, the clock-tree arcs and the clock-to-output of
``dec_valid`` were read (doc/integration.rst).
