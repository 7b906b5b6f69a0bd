==================================================
csd_decoder Power Runs 2 and 3
==================================================

1. Runs
-------

Both runs cloned the commit named below into an empty build folder and ran
``make signoff NUM_CORES=8``, which builds releases 1.0 and 1.1 in one chain
at 8 threads beside the revision 1.2 at 6, signs off all three levels with
``--record`` and runs the project's scripts on each.

Run power-2 (commit 0e2882a) built all three levels in 67 minutes and
started the three sign-off runs side by side. Release 1.0 and the revision
gave ``SIGNOFF PASS``. The kernel stopped release 1.1's run for want of
memory: its drop analysis, like the other two runs', held about 9 GB while
the three rule decks ran, and the processes held 47.8 GB in all. Release
1.1's current density script then found no ``ir`` output and failed. The
whole target took 1:40:16 and exited 2. Commit 87df77f lets at most two
sign-off runs share the machine: release 1.0 and the revision first, then
release 1.1 beside the revision's scripts.

Run power-3 (commit 87df77f) is the run of record. It ran from 20:18 to
22:36 by the machine's clock, 2:17:22 in all (``/usr/bin/time``: exit 0,
largest process 11.2 GB). The two build chains took 52 minutes (the
revision's alone 43), release 1.0 and the revision's sign-off runs 36,
release 1.1's sign-off beside the revision's scripts 39, and the releases'
scripts 9. For 14 minutes of the second pair, a CI run (``.ci/run`` at 4
threads on a clean clone of commit 2851a11) shared the machine, so the
times are somewhat long. Every script passed on all three blocks, and
``runs/signoff.csv`` gained the revision's 17 rows and kept every row of
releases 1.0 and 1.1 unchanged. Run power-2 had recorded the same 17
rows.

The revision's release bars (``signoff run signoff/csd_decoder_lp.toml
--release``), its views and their read-back ran in run power-2's folder,
whose revision database is the one that run power-3 rebuilt (section 6).

2. Sign-off
-----------

    SIGNOFF PASS csd_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS csd_decoder_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS csd_decoder_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.0's and 1.1's figures equal those of run full-8 (power
157.27 and 157.33 mW, setup +0.275 and +0.220 ns, hold +0.057 and
+0.056 ns).

The revision's figures as recorded (``runs/signoff.csv``):

    figures: ... cell_area_um2=7.8185e+05 wire_length_um=3.055e+06 power_mw=132.3 period_ns=8.138 setup_slack_ns=0.10325 hold_slack_ns=0.059705 ...

The worst items of the revision's sign-off report:

    setup/func/slow_1p08V_125C  0.10325 ns, u_ldpc.u_message_1.g_512.u_macro/A_DOUT[1] to u_ldpc.u_message_1.a_rdata[1]$_DFF_P_/D
    hold/func/fast_1p32V_m40C   0.059705 ns, u_frontend.sample_addr[4]$_DFF_P_/Q to u_frontend.u_spectrum_0.g_512.u_macro/B_ADDR[4]
    fanout/func/slow_1p08V_125C 0 pins over; worst clk_trunk_buffer_north_6/X 8 (at most 8)
    drop/VDD                    1.1169 % (at most 1.6), 13.4 mV
    frozen                      ports, pins, pin_order, outline: 0 changes

3. Where the Power Went
-----------------------

``make power_breakdown`` sums sign-off's per-instance power of run power-3
by group and by unit. Its tables, written by ``scripts/power_breakdown.py``,
are in ``runs/power2/`` (``breakdown_release_1_1_depth1.rst`` and
``_depth2.rst``, the same for release 1.2; depth 2 splits the units one
level further). Release 1.1 against the revision:

==========================  ============  ============  ========
Group (mW)                  Release 1.1   Release 1.2   Change
==========================  ============  ============  ========
SRAMs                       71.31         71.31         0.00
Flip-flops and latches      38.67         35.15         -3.52
Clock tree buffers          29.28         8.95          -20.33
Combinational logic         8.82          8.80          -0.02
Data buffers                7.86          6.28          -1.58
Delay cells                 1.29          1.66          +0.37
Clock gates                 0.11          0.15          +0.04
Total                       157.33        132.30        -25.03
==========================  ============  ============  ========

The causes, each with the lines that show it:

- Tree sized to load, 20.3 mW. ``make size_table`` counts 1,390 clock
  buffers of 55,053 um2 in release 1.0's tree, which release 1.1 keeps
  (``tree 680, leaf 672, tap 18, trunk 12, SRAM 8, mostly sg13g2_buf_16``),
  and 982 of 10,763 um2 in the revision's (``subtree 887, tree 37, gate
  load 18, tap 18, trunk 14, others 8, mostly sg13g2_buf_2``). The trunk's
  share fell from 10.31 to 3.10 mW and the decoder pipeline's tree share
  from 11.0 to 3.62 mW.
- Clock gates, 3.5 mW in the flip-flops. The flip-flops' power fell where the
  new gates hold them: the metric writer 1.78 to 0.09 mW (``u_entry_gate``,
  open 0.16% of cycles), the Doppler loop 0.49 to 0.00, the decoder's own
  registers 0.76 to 0.36, the output 0.77 to 0.42, the arbiter 0.42 to 0.09
  and the configuration registers 0.50 to 0.28.
- Long wires buffered beyond 1,000 um, 1.6 mW in the data buffers. The same
  size table counts 1,932 long-wire buffers of 36,899 um2 in release 1.0
  (``placement 820, clock tree 1,097, global route 15``) and 1,057 of
  20,911 um2 in the revision (``placement 824, clock tree 194, global
  route 37, repair 2``).
- The delay cells grew by 0.37 mW: the revision has 1,064 hold delay cells
  against 780. Its tree has more skew (section 4), which is the likely
  cause; that was not isolated.

The SRAMs' 71.31 mW are unchanged, as the plan expected (specification,
section 13.4).

4. Clock Tree
-------------

``scripts/clock_report.tcl`` on the routed revision, with the extraction
and the SDC derates:

    clock      sinks  macros  levels   min ns  mean ns   max ns  skew ns
    clk         5938      22    7-14    2.205    2.430    2.740    0.536     (slow)
    clk         5938      22    7-14    0.897    1.033    1.175    0.279     (fast)
    CLOCK PASS slow: clk insertion 2.740 ns (limit 3.0), skew 0.536 ns (limit 0.6)

Release 1.1 reads 2.305 ns and 0.340 ns at the slow corner. The latest sinks
are spare flip-flops (``spare_8_dff_0`` at 2.740 ns, ``spare_5_dff_0`` at
2.678 ns), then the front end's sample registers at 2.674 ns. The tap split
of commit e1c0e60 left no tap over the fanout limit: the worst is
``clk_trunk_buffer_north_6/X`` with 8 loads. Against run power-1 (2.767
and 0.463 ns, before the split), insertion is 0.027 ns shorter and skew
0.073 ns larger; how much of that the split caused was not isolated. The
revision needs 1,064 hold delay cells against release 1.0's 780.

5. Scripts
----------

Every script passed on the revision in run power-2 (the lines below):

    CLOCK PASS fast: clk insertion 1.175 ns (limit 3.0), skew 0.279 ns (limit 0.6)
    MARGIN PASS func slow  slew        167991 pins, worst _78396_/A 2.2313 of 2.5074, margin 11.0% (at least 5%)
    MARGIN PASS func slow  capacitance  46156 pins, worst u_ldpc.u_bridge.rdata[18]$_DFF_P_/Q 0.2532 of 0.3000, margin 15.6% (at least 5%)
    VDD drop at 1.25 x: worst 16.75 mV (1.40% of 1.2 V) at (2078.88, 1674.54)
    VSS drop at 1.25 x: worst 15.93 mV (1.33% of 1.2 V) at (2045.94, 1670.45)
    CURRENT PASS: every wire and via under 70% of the DC limit at 1.25 x
    SCAN SHIFT PASS: 8 chains, 6002 flip-flops, up to 871 cycles, capture loaded 2933 off the shift path, 352 SRAM read register bits exact, 871 unload cycles, seed 1, 85 s
    FOUR-STATE PASS (three times: RTL, synthesized and final netlists)
    FLOORPLAN CHECK PASSED

Run power-3 gave the same lines on the revision, and on releases 1.0 and
1.1 the figures of run full-8: clock insertion 2.298 and 2.305 ns with
skew 0.332 and 0.340 ns at the slow corner, slew margin 14.5% and 14.0%,
capacitance margin 16.4%, drop at 1.25 times 1.69% on ``VDD`` and 1.60% on
``VSS``, scan shift through all 8 chains and the floorplan check passed.

6. Release and Views
--------------------

In run power-2's folder, ``signoff run signoff/csd_decoder_lp.toml -j 3
--release --out build/signoff/release_lp`` applied the release bars to the
revision against the figures that run power-2 recorded:

    SIGNOFF PASS csd_decoder_lp: 31 passed; not applicable: rebuilt, levels, faults

``make lp_views`` then wrote the revision's views and ``make lp_views_check``
read them back. The first read-back stopped in the model check:

    MODEL FAIL: build/signoff/csd_decoder_lp/timing/func/slow_1p08V_125C/setup.rpt:952: ring_clk drive 0.0969 ns differs from 0.0877 ns

Sign-off's report of the revision lists a path to ``ring_out_data[7]``,
whose capture is the output delay's reference pin; on that path the timer
gave the clock port's capture step the late value, which the check expected
only on the launch side. No earlier report listed a path to an output
port, and this is the only one in the revision's slow-corner reports. Commit 2851a11 reads no capture
side on paths to output ports; an altered capture value on a path to a
register still fails the check. The read-back then passed:

    VIEWS PASS at the slow corner (and at typ and fast)
    MODEL PASS: every port of 7 groups reads no better than flat at slow, typ, fast

The revision's netlist, DEF and filled GDS of runs power-2 and power-3 are
byte for byte the same, and their SPEF files differ only in the date line,
so these views and release bars stand for run power-3's block. Releases 1.0
and 1.1 were not put through ``make release`` or ``make views`` again in
these runs; their release bars and views are those of run full-8
(runs/eco1.rst).

7. Trials That Failed and What Went Unchecked
---------------------------------------------

- Run power-1's tree put 14 branches on one tap (fanout 15 against 8). The
  tap split fixed it (section 4).
- Run power-2's three side-by-side sign-off runs ran out of memory
  (section 1).
- Eight gates on the decoder pipeline's value queue entries were taken out
  before any run, since they sat behind the pipeline's own gate; a narrower
  enable on one gate failed the bench (runs/power1.rst).

- A mutant that drops the reset of the metric writer's queue entries
  survives the revision's locked bench (28 of 30 mutants killed, release
  1.1: 29 of 30); the revision moved those entries into an always block of
  their own behind ``u_entry_gate``. ``scripts/four_state/four_state.py`` on
  a copy with the mutant planted passed as well. The entries are read only
  where their valid flag is set, so ``make prove_writer`` was written: it
  proves the mutant's outputs equal to the writer's after reset (abc pdr,
  unbounded, 39 s), and fails with a counterexample in 2 steps when the
  valid flags lose their reset too:

      PROOF PASS survivor mutant: 8 assertions hold, unbounded (abc pdr), 39 s
      PROOF FAIL valid mutant: counterexample, see .../proofs_writer_valid/writer_entry.log

  The proof models the entry gate as passing every clock edge, since the
  entries change only on the gate's enable; the gate was not in the proof.

Not checked: the skew that the spare flip-flops add was not taken out of the
tree, since they are part of it. The power was judged only on the workload's
overlap window at the typical corner, as sign-off judges it. The per-unit
split of the tree's power assigns a tree cell to a unit only where all its
sinks lie in that unit, so the trunk row holds different cells at the two
depths of the breakdown.

8. Layout
---------

The picture is the revision's routed block after its repair stage, drawn by
``flow/route_report.tcl``, with release 1.1's outline, macros and pins.

.. image:: power2/layout.png
