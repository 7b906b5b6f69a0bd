==================================================
csd_decoder Power Run 1
==================================================

1. Run
------

Run power-1 built release 1.2's candidate from a clean clone of commit
64cca4d, with ``make signoff NUM_CORES=8`` in an empty build folder, so that
releases 1.0 and 1.1 were built at 8 threads beside the revision at 6. The
revision's chain stopped at its repair stage. The released repair script
escapes the brackets of a net name that the database already holds escaped,
so the wire buffer for ``u_ldpc.u_arbiter.win_held_addr[1]`` found no net
(RSZ-3001). Commit ba8993b gives the revision its own copy of the script
that keeps an escaped name, and the same folder finished the chain with
``make lp_fill lp_synth``. The revision was then signed off alone with
``signoff run signoff/csd_decoder_lp.toml -j 5 --out build/signoff/lp_first``
while release 1.1 was still building.

2. Result
---------

The sign-off gave ``SIGNOFF FAIL csd_decoder_lp (not signed off): 28 passed;
failed: frozen, electrical, record``. The power goal is met:

    figures: ... power_mw=132.37 period_ns=8.138 setup_slack_ns=0.17603 hold_slack_ns=0.058272 ...

The table compares the main figures with release 1.1's run full-8.

=========================  ==============  ===============
Figure                     Release 1.1     Run power-1
=========================  ==============  ===============
Power, overlap window      157.3 mW        132.37 mW
Setup slack, slow          +0.220 ns       +0.176 ns
Hold slack                 +0.056 ns       +0.058 ns
Cell area                  0.836 mm2       0.783 mm2
Wire length                3,085,833 um    3,056,713 um
Clock insertion, slow      2.305 ns        2.767 ns
Clock skew, slow           0.340 ns        0.463 ns
Clock insertion, fast      1.065 ns        1.184 ns
Clock skew, fast           0.201 ns        0.241 ns
=========================  ==============  ===============

The clock figures are from ``scripts/clock_report.tcl`` on the routed block
with its extraction. The three failures were these:

- frozen: release 1.1's final database did not exist yet when the check ran
  (``frozen.start: there is no file .../eco1/6_final.odb``), so the check
  could not run. It is not a finding on the layout.
- electrical: ``clk_trunk_buffer_north_6/X`` drives 15 loads against
  Liberty's fanout limit of 8, in both modes at every corner. Gate copies put
  14 branches on that tap, and the tree script split a tap's branches only
  across trunk buffers.
- record: ``runs/signoff.csv`` has no row for the revision until a run with
  ``--record``.

3. Fix and What Went Unchecked
------------------------------

The tree script now moves the smallest branches of a tap over the fanout
limit onto buffers beside the trunk buffer, and the balance step pads the
rest. A development folder built commit e1c0e60's revision from synthesis
through the tree, and there no clock net has more than 8 loads. That its
placement equals run power-1's was not checked. The balance target is 2.844 ns. The
project's clock report on placement estimates reads 2.502 ns insertion and
1.320 ns skew at the slow corner, which is informative only, because that
estimate read release 1.1's tree at twice its routed skew. The block with the
fix was not routed or signed off in this run, so its insertion, skew, slack
and power are not known yet. Releases 1.0 and 1.1 were built but not signed
off in this folder, and the project's scripts did not run on any level.

The power estimate on the global route (``make power_estimate``, default data
activity, the gates' measured enables) read the clock network at 12.4 mW
against 33.3 mW for release 1.0's tree, and the total at 99.6 against
121.0 mW. Sign-off's figure on the workload fell by 24.9 mW, close to the
plan's 25 mW (specification, section 13.2). The breakdown of run power-1 by
group and unit was not written. The miss stood in ``signoff/pending`` until
runs power-2 and power-3 signed off the fixed tree (power2.rst).

Trials that failed or were dropped:

- Eight gates on the entries of the decoder pipeline's value queue were
  written and taken out before any run, because they sat behind the
  pipeline's own gate.
- A narrower enable on one gate failed the bench, which checks that each
  register loads in exactly its old cycles.

4. Layout
---------

The picture is run power-1's routed block after its repair stage, drawn by
``flow/route_report.tcl``. Outline, macros and pins are release 1.1's. It
shows the tree before the tap split.

.. image:: power1/layout.png
