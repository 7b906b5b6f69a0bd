==================================================
csd_decoder Design Review
==================================================

1. Method
---------

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below comes with the case that fails,
and each names the testbench run, assertion or flow run that covers it. A
second reading of the plan against the requirements gave five more cases, which
follow in section 3.

2. First Review
---------------

The first review gave thirteen findings. The table gives each one's failing
case, severity, the fix taken and its coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring reset during a window write that waits for a posterior slot lets
       the late acknowledge answer the next status read. A main reset can
       clear the reply register while the ring side samples it.
     - serious
     - Each request carries a sequence bit that the acknowledge echoes. Held
       request and reply registers are not cleared by the other domain's
       reset, and the main side commits only while the synchronized request is
       still asserted.
     - runs ``reset_ring`` and ``reset_main``
   * - R2
     - The loop cannot acquire a Doppler offset of more than half a bin, so at
       +20 kHz every symbol reads five bins high.
     - serious
     - Start frequency and rate registers, loaded by the MAC from its Doppler
       prediction and captured at ``smp_sof``. The loop pulls in within
       1.5 kHz of the start value.
     - runs ``fe_pos49`` and ``fe_neg49_step``
   * - R3
     - The mixer dechirped symbol k+1 before the estimate of symbol k was
       ready, so the loop delay was two symbols.
     - serious
     - Samples are stored raw and dechirped in the transform's first pass with
       the newest estimate.
     - run ``fe_neg49_step`` (frequency step between two symbols)
   * - R4
     - A row's eight values are read over eight cycles, so read to write-back
       cannot be seven cycles, and a word read late in one layer stalls the
       next.
     - serious
     - The seven stages exclude the row queue. The read order is scheduled
       offline from the base matrix, and a read waits for a pending
       write-back of its word.
     - assertion ``read_with_pending_writeback`` in ``csd_ldpc_pipeline``,
       stall count in DECODE_RESULT,
       ``decode_cycles`` of run ``workload``
   * - R5
     - Symbol 227's metrics were still queued when the decode started, and
       the padding indices carried into the half-select bit.
     - moderate
     - Queue entries carry their half, indices from 2,048 on are dropped, and
       the decode starts after every metric of its frame is written.
     - run ``full_frame``
   * - R6
     - A stalled MAC let frame F+2 overwrite frame F before F was delivered.
     - moderate
     - Frame F+2 is dropped whole while F is undelivered, and a sticky overrun
       bit is set.
     - run ``ownership``, in short form: a front-end frame is dropped while
       one half holds an undelivered frame and the ring holds the other
   * - R7
     - Scan shift could read and write one SRAM word in the same cycle, and
       capture loaded unknown values into the 352 output registers.
     - moderate
     - In ``test_mode`` the wrapper holds ``MEN`` low and loads its output
       register from its own inputs.
     - scan shift and capture simulation of the final netlist
       (``scripts/scan_shift``): shift, one capture and shift out on all
       eight chains with the kit's SRAM models, no unknown value at any flop
       or ``scan_out``, and both macro enables low at every edge
   * - R8
     - At 16 lanes a non-converging frame with the register at 44 overruns
       the deadline, and lowering the register mid-decode made an equality
       compare run until the counter wrapped.
     - moderate
     - The register is sampled at decode start, compared with
       greater-or-equal and clamped to 43.
     - run ``dec_nonconv``
   * - R9
     - Drop and current density judged over the whole run see about half the
       overlap's power.
     - moderate
     - The workload prints the overlap's start and end, which set the sign-off
       power window. The current density script scales by 1.25.
     - run ``workload``, whose overlap figures set the power window in the
       sign-off configuration
   * - R10
     - An early SRAM clock cannot cover the 1.0 ns input hold within the
       0.6 ns skew limit, and the 512x32 read path has 0.55 ns at zero skew.
     - serious
     - SRAM clock pins are balanced with the flip-flops, hold is repaired
       with delay cells (about 1,700 budgeted), and read data is registered
       at the macro.
     - placed timing report of the SRAM paths, the clock report with SRAM
       pins (run full-6: skew 0.332 ns at the slow corner), sign-off hold
       at every corner (same run: +0.057 ns)
   * - R11
     - A serial trunk of seven buffers reaches 49 sinks, far short of 375
       leaf clusters.
     - moderate
     - Trunk taps every 300 um by hand and subtrees of three levels from the
       tree builder.
     - clock report of run full-6 (insertion 2.298 ns at the slow
       corner)
   * - R12
     - The stated die gave 53 to 55% utilization and left the M low row
       43.5 um of margin.
     - minor
     - The core is derived from the measured area, and the M low row's
       2,257 um plus halos is a stated minimum.
     - floorplan check in CI
   * - R13
     - Posterior 3's buses cross about 2.6 mm of bridge every cycle.
     - minor
     - A register stage at the bridge, counted in the seven stages, and
       bridge tracks kept free.
     - placed timing and congestion reports

3. Second Review
----------------

The second reading of the plan gave five cases. Each was worked through the
design as built. The table gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Summing a chip's two samples after dechirping splits the peak of
       symbol 256 over bins 511 and 512, because the chirp wraps inside the
       chip, and feeds the loop a false offset of about 1.4 kHz.
     - serious
     - Each chip is filtered before the multiply with taps 1/4, 1/2, 1/4
       centred on its first sample, then dechirped once. The model gives the
       whole peak in bin 2v for every value v, with at most 0.0032 bin of
       offset.
     - reference model sweep, runs ``fe_basic`` and ``fe_pos49``
   * - S2
     - Parity taken from signs as each layer reads them can hold for an
       iteration in which a later layer flips a bit that an earlier check
       read, so a word that is not a codeword leaves with ``dec_err`` low.
     - serious
     - An iteration holds only when every check's parity is even as read and
       no write-back changed a hard decision during that iteration.
     - frame ``etcheck`` in run ``dec_noisy`` (the naive rule stops after 6
       iterations, the design after 8)
   * - S3
     - Back-to-back frames: the next frame's start frequency reached the
       oscillator while the previous frame's last symbol was still in its
       first pass.
     - moderate
     - Start values are captured at ``smp_sof`` and loaded only when that
       frame's symbol 0 starts its first pass, replacing the loop's state.
     - run ``full_frame``
   * - S4
     - A frame loaded through the ring did not own its posterior half, so
       front-end metrics could overwrite it during its decode.
     - moderate
     - Each half has one owner (front end or ring). A claim of an owned half
       is refused with status, and a front-end frame without a free half is
       dropped.
     - run ``ownership``
   * - S5
     - The serial trunk delays its far taps by 0.9 ns, above the 0.6 ns skew
       limit, and subtree balancing cannot remove a difference between taps.
     - serious
     - Each tap gets a target arrival equal to the far tap's, with delay
       buffers at the near taps, and gated branches are balanced with free
       ones.
     - clock report of run full-6: skew 0.332 ns at the slow corner and
       0.200 ns at the fast one

4. Power Revision Review
------------------------

Release 1.2's power plan (specification, section 13) and its RTL change
(``eco/low_power.patch``) were reviewed by one reviewer who had only the
requirements, the specification and the change. The reviewer simulated the
five changed leaf modules against release 1.1's for 200,000 random cycles
each, with resets, and found no mismatch. A mutant whose gate enable covered
only part of its load condition failed at once. The table gives the six
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan's 5.6 mW for the gates counts release 1.1's tree share of
       4.8 uW per flip-flop, which the resized tree removes, and an average
       flip-flop's data switching, which a held flip-flop still has none of
       to save. 684 flip-flops at 2.6 uW of clock energy and 1.4 uW of tree
       give 2.7 mW.
     - moderate
     - The plan gives 2.7 mW and an expected total of 132 mW.
     - sign-off power of run power-3: 132.30 mW, of which the gates
       saved 3.5 mW in the flip-flops (specification, section 13.5)
   * - P2
     - The gate and SRAM tables of the plan were placeholders, so neither
       the gating figure nor the decision to leave the SRAM enables alone
       could be checked.
     - moderate
     - Both tables filled from the workload's activity run.
     - ``runs/power1/activity_release_1_2.rst``
   * - P3
     - The tree trial ran on release 1.1's netlist with 3 gates. The
       revision has 14, and a gate copy at the far tap adds one stage of
       0.29 ns to a trial insertion of 2.824 ns, over the 3.0 ns limit.
     - moderate
     - The tree is built on the patched netlist in every run.
     - clock report of run power-3 on the routed block, with the tap
       split: 2.740 ns slow, skew 0.536 ns (run power-1, before the split:
       2.767 ns, 0.463 ns)
   * - P4
     - The plan said the enable must arrive before the falling edge. The
       kit's gate checks it against the rising edge at its own clock pin,
       which is early by the gated subtree. The enables of
       ``u_entry_gate`` and ``u_window_gate`` cross the die.
     - minor
     - Rule corrected in section 13.2.
     - sign-off slack in run power-3, clock gating checks included: setup
       +0.103 ns
   * - P5
     - The plan's 2 mW for fewer wire buffers exceeds what its own counts
       give (838 buffers at 1.14 uW, about 1 mW), and its count of release
       1.1's wire buffers differs from section 12.2.
     - minor
     - The plan gives about 1 mW. ``make size_table`` counts long-wire
       buffers by name on every stage's database with one rule for both
       levels: release 1.0 (and 1.1, which adds none) has 1,932, as in
       section 12.2 (820 at placement, 1,097 after the tree, 15 at global
       route), and the revision 1,057 (824, 194, 37 and 2 in repair), so
       875 fewer and 0.0160 mm2 less. Nearly all of the saving comes in
       the repair after the tree; the placement counts are nearly equal.
     - ``make size_table`` on release 1.0 and the revision of run power-2 (runs/power2.rst)
   * - P6
     - Section 3 named only two of the clock gates.
     - minor
     - Section 3 names the bin scan gate and points to section 13.3.
     - specification, section 3

5. Release 1.3 Review
---------------------

Release 1.3's change (``eco/window_write.patch``) was reviewed against the
requirements, the interface specification and the specification, section
5.1. Every main-reset and ring-reset case of the interface specification,
section 7, was simulated on copies of releases 1.2 and 1.3 with the decoder
idle and decoding, and the other accesses were traced in the RTL. No write
with a normal response was lost in release 1.3. The table gives the two
findings, both in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The interface specification gave window reads and writes the same
       time during a decode. A write there goes to the other half, which
       has no pending write-back, and is acknowledged by ``c + 38``, while a
       read of the half in decode can take until ``c + 53``. The erratum
       gave up to about 50 cycles between acknowledge and write in releases
       1.0 to 1.2, where the true figure is 34.
     - minor
     - Interface section 6.3 gives writes their own bound and the refused
       write's answer, and the erratum gives 34 cycles.
     - bench ``reset_main``, decoding case: the word is written from a fall
       in ``c + 35`` on, and the first normal response comes at ``c + 43``
   * - W2
     - A main reset reaches the port's enable register through its
       asynchronous clear, within the 8 ns maximum delay of the reset path
       and untimed against ``clk``. A reset late in the cycle after the
       grant can therefore still leave the word written, or undefined where
       the enable falls inside the macro's hold window, and the documents
       said the word was then unchanged.
     - minor
     - Specification section 5.1 and the interface specification's reset
       table (section 7) state the uncertainty. The response carries the
       error flag in each case, so a write with a normal response is still
       always in the memory.
     - not covered by simulation, since the kit's SRAM model runs without
       timing checks; shown by tracing the reset path
