# csd_decoder

`csd_decoder` is the chirp-shift downlink decoder of a low-Earth-orbit IoT
terminal modem, built flat in IHP SG13G2 at 122.88 MHz. It stores each
symbol's 1,024 complex samples, dechirps and transforms them to 1,024 bins,
forms 8-bit soft metrics for the symbol's nine bits, tracks Doppler with a
second-order loop, and decodes 2,048-bit rate-1/2 LDPC frames with a 16-lane
layered min-sum decoder. Decoded words leave on a 32-bit valid/ready stream,
and a byte-wide register ring on its own clock carries configuration and
status. The block holds eleven two-port kit SRAMs and about 51,000 placed
logic cells.

![Routed layout of release 1.3, run full-10](runs/ack1/layout.png)

The picture shows release 1.3's routed layout of run full-10 after the
repair stage: the eleven SRAMs in four rows on a 2,432 x 1,824 um die, the
decoder in the southern channel and the front end in the northern one, with
the clock pin at the southwest corner. Releases 1.0 to 1.2 have the same
rows on a 2,464 x 1,848 um die (release 1.2's picture:
runs/power2/layout.png).

## Release 1.4

Release 1.4 is an antenna ECO on the signed-off databases of releases 1.0,
1.1 and 1.2. Their GDS held SRAM address inputs whose cumulative metal ratio
reached 246 to 266 on Metal3 against the limit of 200, counted with the
SRAMs' own wires and gates, which the abstracts hide from `check_antennas`
and so from sign-off's antenna check. The scripted stage `make antenna_eco`
(`eco/antenna.mk`, `eco/antenna_diodes.tcl`) places an `sg13g2_antennanp`
diode beside each of the 850 SRAM inputs that logic or the clock tree
drives, at most 44.3 um from its pin, routes those nets again with every
other wire kept, repairs antennas and fills the GDS anew. Function, ports,
pins, outline, supply grid and clock tree are the released ones. The levels
are `csd_decoder_ant`, `csd_decoder_eco1_ant` and `csd_decoder_lp_ant`
(`signoff/*_ant.toml`), each held by a `[frozen]` table to its release's
database and to its release's locked limits. Release 1.3 needs no change,
since the strict check below passes on its GDS.

Sign-off cannot see these faults, so `make antenna_check_LEVEL` runs the
kit's antenna deck on the filled GDS in a run-time copy made stricter, in
which a diode or driver protects only from the layer whose metal joins it,
and `scripts/antenna_deck.py` reads its report. A gate over a ratio of 220
fails the check, and a ratio from 200 to 220 may stand. `make antenna_case`
shows the check failing on its drawn case (`tests/cases/antenna`), and CI
runs it.

Run ant-1 rebuilt releases 1.0 to 1.3 in an empty build folder at commit
6364715's inputs, applied the ECO at commit 605c15f's, unchanged since, and
ran the strict check on every GDS. Run ant-2 signed off the three levels
with `--record` on run ant-1's build folder at commit cdb2179, put the
first two to the release bars, ran the project's scripts and views on all
three, and ran the strict check again on all seven GDS with the same
results (runs/ant1.rst):

| Level | Starts from | Strict check before (ant-1, ant-2) | Strict check after (ant-1, ant-2) | Sign-off setup, hold (ant-2, ns) | Sign-off (ant-2) |
|---|---|---|---|---|---|
| `csd_decoder_ant` | release 1.0 | 3 inputs over 220 (261, 249, 246 on Metal3) | none over 220, 2 gates from 200 to 220 | +0.267, +0.053 | PASS, release bars PASS |
| `csd_decoder_eco1_ant` | release 1.1 | the same 3 inputs | none over 220, 2 gates from 200 to 220 | +0.227, +0.053 | PASS, release bars PASS |
| `csd_decoder_lp_ant` | release 1.2 | 2 inputs over 220 (266, 264 on Metal3) | none over 220, none from 200 to 220 | +0.068, +0.055 | OPEN on its listed utilization only |
| `csd_decoder_ack` (release 1.3, unchanged) | | none over 220, 6 gates from 200 to 220 | | | |

    ant-2:  SIGNOFF PASS csd_decoder_ant: 30 passed; not applicable: rebuilt, levels, faults, record
            SIGNOFF PASS csd_decoder_eco1_ant: 30 passed; not applicable: rebuilt, levels, faults, record
            SIGNOFF OPEN csd_decoder_lp_ant (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
            --release: SIGNOFF PASS csd_decoder_ant: 31 passed; not applicable: rebuilt, levels, faults
            --release: SIGNOFF PASS csd_decoder_eco1_ant: 31 passed; not applicable: rebuilt, levels, faults
            make ant_views_check, eco1_ant_views_check, lp_ant_views_check: VIEWS PASS at slow, typ and fast;
              MODEL PASS: every port of 7 groups reads no better than flat

Sign-off's DRC deck, density included, passes on each GDS with the diodes,
the rerouted nets and the new fill. Its frozen check reads no released cell
added, removed, moved or resized (the diodes and fill cells are not
counted) and 784, 786 and 785 nets routed again, within the goal of 800.
Every project script passes on each block (`make ant_script_checks` and the
like, the floorplan check on the final database included). Utilization is
52.17% on the first two levels and 50.94% on `csd_decoder_lp_ant`, which
keeps release 1.2's outline and stands open on it in `signoff/pending`.

Known weaknesses of release 1.4:

- SRAM inputs held by a tie cell (2,566) get no diode. The tie cell's drain
  protects them where their wire joins it low, which the strict check reads
  on each GDS, not a rule of the flow.
- The strict check is the project's own reading of the kit's deck. Sign-off
  still passes the released layouts, whose faults stand in
  `signoff/pending` under the check's key.
- `csd_decoder_lp_ant` keeps release 1.2's clock skew margin: 0.542 ns at
  the slow corner against the limit of 0.6 ns (release 1.2: 0.536 ns).
- `make signoff` and `make release` have not run from a clean clone since
  release 1.4 joined them; the sign-off runs above ran in the working
  folder.

## Release 1.3

Release 1.3 is an all-layer revision of release 1.2 that fixes a lost window
write and restores the 52% utilization. Releases 1.0 to 1.2 acknowledge a
`WIN_DATA` write when posterior port A takes it, before the macro writes it,
so a main reset in between loses a write that the ring may already have seen
answered normally (doc/integration.rst, section 12). Release 1.3 returns the
write's grant along the read return path and acknowledges it only once the
macro holds the word (`eco/window_write.patch`; specification, section 14.1;
interface specification, sections 6.3 and 7). Release 1.2 kept release 1.1's
outline with less cell area, at 50.8%, and release 1.3 sizes a 4:3 outline
again from release 1.2's routed cell area (`flow/ack/`; specification,
section 14.2). Ports and pin order are release 1.2's. The outline, pins and
taps move, so chip integration places the block again from its new views
(doc/integration.rst, section 16).

Run full-10 cloned commit 85f04c6 into an empty build folder, built
release 1.3 with `make ack_fill` at 6 threads, signed it off with `--record`
and ran every project script on it (`make ack_script_checks`), all passing.
Run full-9 cloned commit d1df509 and ran `make signoff NUM_CORES=8` on
releases 1.0 to 1.2 with the new utilization goal. Releases 1.0 and 1.1 pass
it at 52.07%. Release 1.2 reads 50.84% and stands open in `signoff/pending`
(run full-9 failed it, since the row then named the figure rather than
sign-off's item `utilisation_pct/min`, which commit 11d2ae9 corrects). The
release bars and views of release 1.3 ran in run full-10's folder
(runs/ack1.rst):

    full-10:  SIGNOFF PASS csd_decoder_ack: 31 passed; not applicable: rebuilt, levels, record
              --release: SIGNOFF PASS csd_decoder_ack: 32 passed; not applicable: rebuilt, levels
              make ack_views_check: VIEWS PASS at slow, typ and fast; MODEL PASS: every port of 7 groups reads no better than flat
    full-9:   SIGNOFF PASS csd_decoder: 29 passed; SIGNOFF PASS csd_decoder_eco1: 30 passed
              SIGNOFF FAIL csd_decoder_lp: 29 passed; failed: goals (utilisation_pct/min 50.837, at least 51.5)
    full-9 at 67de58f: SIGNOFF OPEN csd_decoder_lp: 30 passed; open: goals
              --release: SIGNOFF PASS csd_decoder: 30 passed; SIGNOFF PASS csd_decoder_eco1: 31 passed

The table gives release 1.3 against release 1.2 (run power-3, whose figures
run full-9 repeated).

| Figure | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|
| Utilization, cells and SRAMs over the core | 50.84% (missed) | 52.16% (51.5 to 52.5) | sign-off |
| Die | 2,464 x 1,848 um, 4,553,472 um2 | 2,432 x 1,824 um, 4,435,968 um2 | sign-off |
| Core | 4,369,752 um2 | 4,257,530 um2 | sign-off |
| Cell area | 781,847 um2 | 781,010 um2 | sign-off |
| Placed and routed cells | 50,498 | 50,358 | sign-off |
| Synthesized cells | 50,107 | 50,045 | sign-off |
| Power in the overlap window, typical corner | 132.30 mW | 132.53 mW (goal 135) | sign-off power |
| Setup, slow corner | +0.103 ns `func`, +1.617 ns `scan` | +0.079 ns `func`, +2.196 ns `scan` | sign-off |
| Hold, fast corner | +0.060 ns `func`, +0.077 ns `scan` | +0.075 ns `func`, +0.107 ns `scan` | sign-off |
| Clock insertion and skew, slow | 2.740 ns, 0.536 ns | 2.810 ns, 0.508 ns (limits 3.0, 0.6) | `scripts/clock_report.tcl` |
| Clock insertion and skew, fast | 1.175 ns, 0.279 ns | 1.213 ns, 0.225 ns | `scripts/clock_report.tcl` |
| Clock pin slew, typical corner | 140.1 ps | 143.7 ps (at most 150) | sign-off |
| Slew and capacitance margin, slow | 11.0% slew, 15.6% capacitance | 11.5% slew, 13.9% capacitance (at least 5%) | `make electrical_margin` |
| Static IR drop at 1.25 x peak | 1.40% `VDD`, 1.33% `VSS` | 1.41% `VDD`, 1.32% `VSS` (at most 2%) | `scripts/current_density.py` |
| Current density at 1.25 x peak | 51.4% (TopVia1) | 45.2% (Metal4 at an SRAM pin, beside the 5W/6 tap) | `scripts/current_density.py` |
| Wire length | 3,054,966 um | 3,055,109 um | sign-off |
| Window write acknowledged, decoder idle | `c + 1` | `c + 8` | bench `reset_main`, runs/ack1.rst section 5 |
| Window writes answered normally and lost in the bench's 112 reset trials | 47 | 0 | bench `reset_main`, runs/ack1.rst section 5 |
| Workload decode, 20 iterations | 10,422 cycles | 10,423 cycles | bench `workload` |
| Coverage, mutants | 99.29% lines, 97.16% branches, 28 of 30 | 99.29%, 97.16%, 28 of 30 | sign-off |

The bench of release 1.3 (`eco/window_write_bench.patch`) adds two cases to
its `reset_main` run, whose 12-run limit the bench already holds: 48 window
writes with the decoder idle, `rst_n` falling 1 to 16 cycles after the main
side first sees the request for 6 to 8 cycles, and 64 while the other half
decodes at `MAX_ITER` 43, falling 1 to 44 cycles after it for 1 to 12
cycles, each word read back after the reset. A write answered normally must
be in the memory, and the word must be written exactly when `rst_n` falls
from the macro's write edge on. All 112 trials pass on release 1.3. On
release 1.2's RTL the run fails with 3 idle and 44 decoding writes answered
normally and lost, which sign-off shows as the configuration's planted fault
(`release_1_2_window_write`, caught by the bench).

Known weaknesses of release 1.3:

- A main reset reaches the macro's write enable through an asynchronous
  clear that is bounded by the 8 ns maximum delay of the reset path and not
  timed against `clk`. A reset asserted late in the cycle after the grant
  can therefore still leave the word written, or undefined where the enable
  falls inside the macro's hold window, with an error response in each case
  (specification, section 5.1). The bench's simulation has no timing and
  cannot show this.
- In release 1.2 the lost idle write shows only when the request edge comes
  less than about 0.78 ns before a `clk` edge, so the bench places the
  request at three phases. The simulated synchronizers never resolve late,
  and the bench drops `rst_n` at one phase of the cycle.
- One clock subtree buffer is resized after the repair stage, because the
  flow times only the slow and fast corners and sign-off holds the clock
  pins to 150 ps at the typical corner (runs/ack1.rst).
- Release 1.2's weaknesses below on the SRAM enables, the power window and
  the surviving metric writer mutant hold for release 1.3 as well, since
  those parts are unchanged. Its clock skew is 0.508 ns at the slow corner,
  with the read registers of posterior 0 as the latest sinks, and the worst
  setup path is a lane rotation register into lane 14's check update at
  +0.079 ns.

## Release 1.2

Release 1.2 is an all-layer revision that recovers power with release 1.1's
function, ports, pins, pin order, outline and supply taps, so that chip
integration changes nothing but the views (doc/integration.rst, section 15).
It adds eleven clock gates through `csd_clock_gate` on idle enable register
groups (`eco/low_power.patch`, which `make` applies to a copy of release
1.1's sources), builds the clock tree below the Metal5 trunk from buffers
sized to each subtree's load, and buffers long wires only beyond 1,000 um
(specification, section 13; `flow/lp/`; `signoff/csd_decoder_lp.toml`).
Release 1.2 is the block of run power-3, built from commit 87df77f
(runs/power2.rst). It keeps release 1.1's outline with less cell area, so
it misses the utilization target at 50.84%, and under the goal locked since
its sign-off stands open (`signoff/pending`); release 1.3 meets it. The commits after it change no input of the build: one
mends the views' model check, the others add the run's records.

Run power-3 cloned commit 87df77f into an empty build folder and ran
`make signoff NUM_CORES=8` in 2:17:22 (exit 0): it built releases 1.0 and 1.1
in one chain and the revision in another, signed off all three levels, at
most two at once, and ran every project script on each block, all passing.
For 14 minutes a CI run shared the machine. The release bars, views and
read-back of release 1.2 ran on run power-2's folder, whose revision is byte
for byte the same netlist, DEF and filled GDS:

    make signoff:  SIGNOFF PASS csd_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS csd_decoder_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
                   SIGNOFF PASS csd_decoder_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    --release:     SIGNOFF PASS csd_decoder_lp: 31 passed; not applicable: rebuilt, levels, faults
    make lp_views_check: VIEWS PASS at slow, typ and fast; MODEL PASS: every port of 7 groups reads no better than flat

Releases 1.0 and 1.1 were signed off again in run power-3 with the figures
of run full-8; their release bars and views were not run again.

| Figure | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|
| Power in the overlap window, typical corner | 157.33 mW | 132.30 mW (goal 135) | sign-off power |
| SRAMs | 71.31 mW | 71.31 mW | `make power_breakdown` |
| Flip-flops and latches | 38.67 mW | 35.15 mW | `make power_breakdown` |
| Clock tree buffers | 29.28 mW | 8.95 mW | `make power_breakdown` |
| Combinational logic | 8.82 mW | 8.80 mW | `make power_breakdown` |
| Data buffers | 7.86 mW | 6.28 mW | `make power_breakdown` |
| Delay cells | 1.29 mW | 1.66 mW | `make power_breakdown` |
| Clock gates | 0.11 mW | 0.15 mW | `make power_breakdown` |
| Clock tree cells and area | 1,528 cells, 57,174 um2: 1,390 buffers (mostly `sg13g2_buf_16`), 119 balance cells, 19 gate copies | 1,179 cells, 13,831 um2: 982 buffers (mostly `sg13g2_buf_2`), 170 balance cells, 27 gate copies | `make size_table` |
| Flip-flops behind clock gates | 3,869 in 3 gates (open 76%, 98.5% and 2.5% of cycles) | 4,553 in 14 gates; the 684 of the 11 new gates load in at most 0.61% of cycles | specification, section 13.3 |
| SRAM accesses in the window | 1,727 to 10,304 reads and 2,231 to 10,249 writes per macro | unchanged: no repeated read, at most 1.7% unchanged writes | specification, section 13.4 |
| Setup, slow corner | +0.220 ns `func`, +1.858 ns `scan` | +0.103 ns `func`, +1.617 ns `scan` | sign-off |
| Hold, fast corner | +0.056 ns `func`, +0.071 ns `scan` | +0.060 ns `func`, +0.077 ns `scan` | sign-off |
| Clock insertion and skew, slow | 2.305 ns, 0.340 ns | 2.740 ns, 0.536 ns (limits 3.0, 0.6) | `scripts/clock_report.tcl` |
| Clock insertion and skew, fast | 1.065 ns, 0.201 ns | 1.175 ns, 0.279 ns | `scripts/clock_report.tcl` |
| Slew and capacitance margin, slow | 14.0% slew, 16.4% capacitance | 11.0% slew, 15.6% capacitance (at least 5%) | `make electrical_margin` |
| Static IR drop at 1.25 x peak | 1.69% `VDD`, 1.60% `VSS` | 1.40% `VDD`, 1.33% `VSS` (at most 2%) | `scripts/current_density.py` |
| Current density at 1.25 x peak | 61.3% of the DC limit (TopVia1) | 51.4% (TopVia1, beside the same south tap) | `scripts/current_density.py` |
| Spare cells | 350 free of 387 in 43 groups | 602 in 43 groups of 14, each with an exclusive-OR | `make size_table` |
| Cell area | 835,538 um2 | 781,847 um2 | sign-off |
| Placed and routed cells | 51,410 | 50,498 | `make size_table` |
| Synthesized cells | 50,158 | 50,107 | sign-off |
| Wire length | 3,085,833 um | 3,054,970 um | sign-off |

The clock tree took 20.3 mW of the saving, the gates 3.5 mW in the
flip-flops and the longer buffer distance 1.6 mW in the data buffers, with
1,057 long-wire buffers against 1,932; the delay cells, 1,064 for hold
against 780, took 0.37 mW more (specification, section 13.5). The maps of drop and current
density at 1.25 times release 1.2's peak are in runs/power2/ (`ir_VDD.png`,
`ir_VSS.png`, `density_VDD.png`, `density_VSS.png`).

Known weaknesses of release 1.2:

- The clock tree arrives less evenly than release 1.1's: 0.536 ns of skew at
  the slow corner against the limit of 0.6 ns, with two spare flip-flops the
  latest sinks. The SRAM read path from `u_ldpc.u_message_1` sets the worst
  setup slack at +0.103 ns.
- The SRAM enables are unchanged. Whether each read's word is consumed was
  judged from the read schedules of the specification's unit chapters, not
  traced cycle by cycle (specification, section 13.4).
- Power was judged only in the workload's overlap window at the typical
  corner, as sign-off judges it.
- A third mutant survives the revision's bench, which is release 1.1's and
  is locked for this release: it drops the reset of the metric writer's
  queue entries, which the revision moved into an always block of their own
  behind `u_entry_gate`. The four-state reset simulation passed with the
  mutant planted as well. `make prove_writer` proves with SymbiYosys (abc
  pdr, unbounded, about 40 s) that the writer's outputs are the same with
  and without that reset: `full`, `pending` and `mw_valid` in every cycle
  after reset, and the write port's address, lane and data whenever
  `mw_valid` is high, for any entry contents at power-up. It assumes the
  writer's own rule of no push into a full queue, and models the entry gate
  as passing every clock edge, which gives the same contents since the
  entries change only on the gate's enable; the gate itself was not in the
  proof. Dropping the valid flags' reset as well fails the proof at once.
  The mutant check passes its bar, 28 of 30.

## Release 1.1

Release 1.1 fixes release 1.0's one functional erratum, a ring window read
that could return a posterior word one update old (doc/integration.rst,
section 12), by a metal-only change of release 1.0's signed-off database.
Spare gates that release 1.0 already placed compare the word of a window
access with the word that the decoder is granted in the same cycle, and on a
match in the decoded half `win_checked` loads 0 through its own scan
multiplexer, so the access is checked again one cycle later. The RTL and
bench change is `eco/window_check.patch`, which `make` applies to a copy, and
the layout change is the scripted stage `make eco1` on the database that
`make` rebuilds for release 1.0 (runs/eco1.rst).

| What changed | Release 1.1 against 1.0 |
|---|---|
| Cells | none added, moved, removed or resized; 37 spares used (33 gates of the fix, 4 spare inputs as antenna loads) in 7 groups, 350 of 387 left |
| Nets | 74 routed again: the 64 that the change connects and 10 neighbours that the router moved beside them; every other wire kept, the 13 clock trunk nets included |
| Layers | Metal1 to Metal5 and their vias; the wire grew from 3,072,849 to 3,085,833 um; metal fill redone within 8 um of the changed wires |
| Base layers, pins, outline, clock tree | unchanged, as sign-off's frozen check shows |

Run full-8 made every figure of this release from a clean checkout. It
cloned commit 2c16463 into an empty build folder and built release 1.0 with
`make fill NUM_CORES=8`, whose filled GDS and netlist are byte for byte
those of release 1.0's runs full-6 and full-7. The same checkout then moved
to commit 26fff8f, which changes no input of release 1.0's stages, and
`make signoff NUM_CORES=8` applied the change, signed off both levels side
by side and ran the project's scripts on both. Every script passed but the
floorplan check on release 1.1, whose chain tracer stopped at the change's
scan-input gate. Commit 40ec7fc lets the tracer pass a NAND gate with
`scan_en`, and the same checkout, moved to it, ran `make signoff NUM_CORES=6`
again, which exited 0 with `SIGNOFF PASS` at both levels, the same
recorded figures and every script passing on both blocks. `make release NUM_CORES=8`, run after the first
`make signoff`, applied the release bars to both, and `make views` and
`make views_check` wrote and read back both releases' views. They gave:

    make signoff:  SIGNOFF PASS csd_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                   SIGNOFF PASS csd_decoder_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    make release:  SIGNOFF PASS csd_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
                   SIGNOFF PASS csd_decoder_eco1: 31 passed; not applicable: rebuilt, levels, faults

The sign-off verdicts and excerpts of both levels are in runs/eco1.rst,
section 8, and `runs/signoff.csv` holds both levels' recorded figures.

Release 1.1 is the block of run full-8 at commit 40ec7fc. The commits after
it add the run's records and figures, and one adds the held-wire and net
comparison scripts to the change stage's hashed inputs, which it had left
out. A build folder of run full-8 therefore redoes that stage, which gave the
same netlist and DEF routing as run full-8 when it was redone in a separate
folder.
Release 1.0 stays buildable as released: its RTL, bench and stage scripts
are unchanged, `make` rebuilds its database byte for byte, and
`make signoff` signs it off again beside release 1.1.

## Release 1.0

Release 1.0 is the block of run full-6. Run full-5 cloned commit d8fee0e
into an empty folder, built it to the filled GDS with
`make fill NUM_CORES=8` and signed it off. Commit 6c1d962 keeps metal fill
clear of the nets of near-critical setup paths and of the clock nets, and
run full-6 ran the fill stage again on full-5's block, with `SIGNOFF PASS`
and the release bars (runs/full_run6.rst). Run full-7 rebuilt the release
commit 271b2b6 from an empty build folder with the same filled GDS and
figures. The RTL is the one frozen at commit 8b77cf2.

## Status

The table gives each target against release 1.3's block in run full-10,
from its sign-off, bench runs and scripts, with release 1.2's figure of run
power-3 beside it, which run full-9 repeated. Release 1.2 misses the
utilization target. Releases 1.0 and 1.1 meet it at 52.07% (run full-9),
and their other figures are in the sections above.

| Target | Limit | Release 1.3 (run full-10) | Release 1.2 | Source |
|---|---|---|---|---|
| Main clock at slow corner, setup | 122.88 MHz, slack >= 0 | +0.079 ns in `func`, +2.196 ns in `scan` | +0.103, +1.617 ns | sign-off |
| Hold at slow and fast corners | slack >= 0 | +0.075 ns (`func`, fast corner) | +0.060 ns | sign-off |
| Slew, capacitance and fanout limits | none over, 5% margin | none over; worst margin 11.5% on slew and 13.9% on capacitance, both at the slow corner | 11.0%, 15.6% | sign-off and `make electrical_margin` |
| Transform and scan of a symbol | <= 7,000 cycles | 5,735 cycles | same | bench `workload` |
| Decode, last metric to last word, 20 iterations | <= 24,000 cycles | 10,423 cycles | 10,422 | bench `workload` |
| Decode at the 43-iteration clamp | <= 24,000 cycles | 22,189 cycles, with no decode ahead (specification, section 5) | same | bench `dec_nonconv` |
| Clock insertion delay | <= 3.0 ns | 2.810 ns slow, 1.213 ns fast | 2.740, 1.175 ns | `scripts/clock_report.tcl` |
| Clock skew over every sink, SRAM pins included | <= 0.6 ns | 0.508 ns slow, 0.225 ns fast | 0.536, 0.279 ns | `scripts/clock_report.tcl` |
| Utilization, 4:3 outline | 52% (51.5 to 52.5) | 52.16% of the 4.258 mm2 core with the SRAMs | 50.84% of 4.370 mm2, missed | sign-off |
| Die area | <= 4,560,000 um2 | 4,435,968 um2, 2,432 x 1,824 um | 4,553,472 um2, 2,464 x 1,848 um | sign-off |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 wires, Metal1 at pins | same | sign-off |
| Supply taps | 5 per rail, 3 south and 2 west | 5 per rail on TopMetal2 | same | `scripts/check_floorplan.tcl` |
| Router violations | 0 | 0 | 0 | flow report |
| Fill and density | kit's density rules | pass, metal fill clear of near-critical and clock nets | pass | sign-off drc |
| Static IR drop at 1.25 x peak | <= 2% per rail | 1.41% `VDD`, 1.32% `VSS` (sign-off ir passes at the workload's 132.5 mW) | 1.40%, 1.33% | sign-off and `scripts/current_density.py` |
| Supply current density at 1.25 x peak | < 70% of DC limit | 45.2% worst (a Metal4 SRAM pin beside the 5W/6 south tap) | 51.4% | `scripts/current_density.py` |
| Power in the workload's overlap window | 135 mW (goal of release 1.2) | 132.53 mW | 132.30 mW | sign-off |
| Placed cells | about 31,000 (ceiling 62,000) | 50,358, from 38,321 synthesized logic cells (specification, section 12) | 50,498 | sign-off |
| Spare cells | about 1% of logic cells | 602 in 43 groups, as release 1.2 places them | same | `flow/lp/spares.tcl` |
| Scan chains | 8, shift and capture clean | 8 chains, 6,002 flip-flops, all 352 SRAM read register bits exact after capture | same | `scripts/scan_shift` |
| Testbench, coverage, mutants | all pass | pass: 12 runs with the window write probes, 99.3% lines, 97.2% branches, 28 of 30 and 19 of 20 mutants | same but the probes | sign-off of the patched copy |
| Release 1.2's RTL as a fault | caught | caught by the bench's `reset_main` run | | sign-off faults |
| Ports and pin order against release 1.2 | no change | none | | sign-off frozen |
| LVS, DRC | clean | both pass, density rules included | same | sign-off |
| Antenna ratio in the GDS, SRAM wire and gates counted | <= 200, up to 220 may stand | 0 gates over 220, 6 from 200 to 220 | 2 inputs over 220, 266 and 264 on Metal3; release 1.4 adds the diodes | `make antenna_check_ack`, `antenna_check_lp` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars included | OPEN on utilization | sign-off |

The IR-drop and current-density maps of release 1.3 at 1.25 times the peak
are in runs/ack1/ (`ir_VDD.png`, `ir_VSS.png`, `density_VDD.png`,
`density_VSS.png`), drawn by `scripts/current_density.py` from run full-10's
sign-off. Release 1.0's maps are in runs/ and release 1.2's in runs/power2/.
The placed-cell estimate of 31,000 is exceeded, because 16 lanes is the only
lane count that the decoder RTL builds (specification, section 12).

Known weaknesses of releases 1.0 and 1.1, which releases 1.2 and 1.3 keep
where their parts are unchanged:

- Two mutants survive the sign-off bench, within the sign-off bars. One
  inverts bit 6 of the value that spectrum memory 2 loads in `test_mode`.
  That value is specified (specification, section 4), but it reaches the
  ports only through the transform, and the sign-off bench may not reach
  inside the design. The scan capture simulation now checks every SRAM read
  register's captured value exactly, and fails on that mutant's change when
  it is planted in the netlist (`--invert-test-value u_frontend.u_spectrum_2:6`).
- The other survivor is in the register bridge, in which `reg_wdata` loads
  `access_wdata` in every `clk` cycle instead of only when the request is
  taken. `make prove_bridge` proves with SymbiYosys that this changes
  nothing at the ports of the ring node and the bridge. Its miter holds two
  copies of both, one with the mutated bridge, on shared clocks, resets, ring
  input and register-file responses, and asserts in every step that the ring
  outputs, `reg_valid`, `reg_write` and `reg_addr` are equal, and `reg_wdata`
  too while `reg_valid` is high. ABC's pdr, after signal correspondence,
  proves this unbounded in about 30 s. The proof assumes that both resets are
  asserted at power-up, that the registers without reset power up as zero in
  both copies, and that every `ring_clk` period holds at least one `clk`
  rising edge (the specified clocks give four). With free clocks it fails: a
  ring reset while the main side holds an access drops the request, and if
  a new request reaches its first data byte within one `clk` period, the
  node's buffer changes while `reg_valid` is still high. With equal but
  unconstrained power-up contents the proof also passed unbounded, in 8 to
  20 minutes, and is not part of the target. The proof models ideal clock
  edges, so it says nothing of the metastable samples that the mutant takes
  of `access_wdata` while a packet arrives. That the register file reads
  `reg_wdata` only while `reg_valid` is high was checked by reading the RTL,
  not proved.
- The scan simulation has no timing and tries one capture pattern. At that
  capture all 129 flip-flops of the `ring_clk` chain hold the same bit, so
  the capture tests the ring domain with a constant pattern.
- Release 1.1 keeps every wire of the nets that its change does not
  connect, the 13 clock trunk nets included, except 10 neighbours that the
  detailed router moved to clear its last violations beside the new wires.
  Holding them as well left violations that the router could not clear
  (runs/eco1.rst, section 5).
- Four spare gates of release 1.1 serve only as gate area against the
  antenna rule on three long nets, with their outputs open, because diodes
  would add cells. The directed window probes rest on the synchronizer taking
  a request edge at least 1.0 ns from a `clk` edge at the next edge, which
  the specification does not state.
- Release 1.1's models hold margins measured against flat sign-off under
  sign-off's own drivers, loads and derates, and the chip must read the early
  model of each corner as its minimum library (doc/integration.rst,
  section 2.3). Release 1.0's models read up to 0.2 ns better than flat at
  the inputs and should not be used without such margins.
- The fill is in the GDS only, so the timing sign-off does not see its
  coupling. `make fill_coupling` bounds it with the tiles grounded, which
  reads the worst setup path at the slow corner at +0.186 ns for release 1.1
  (+0.238 ns for 1.0), against +0.220 ns without fill. Real fill floats and
  adds less, but how much less was not measured, because no extractor
  available to the flow models floating fill (doc/integration.rst,
  section 11).

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/csd_decoder.toml --only lock,design,bench,coverage,mutants`,
the benches of releases 1.1 to 1.3 on their patched copies
(`--only lock,design,bench` with `signoff/csd_decoder_eco1.toml`,
`signoff/csd_decoder_lp.toml` and `signoff/csd_decoder_ack.toml`), the flows
of releases 1.0, 1.2 and 1.3 through global placement side by side, the
floorplan and scan target check on the three, and `signoff run --early` on
the three placed databases, and `make antenna_case`. A clean clone of
bdfebf6 passed it through `.ci/run` in 1,447 s at the default 8 threads,
with an empty HOME, while sign-off runs shared the machine.

Other targets, all writing to `build/`:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow's stages, each from the database that the one before saved |
| `make eco` | the repair stage on the routed database: buffers at the driver of every net inside the 5% slew and capacitance margin, keeps the wires of unchanged nets and routes only new and changed ones |
| `make fill` | Activ, GatPoly, metal and top-metal fill by the kit's fill rules, clear of the SRAMs and their keep-outs, with metal fill clear of near-critical and clock nets |
| `make eco1_sources`, `eco1_synth` | the patched copy of the RTL and bench in `build/eco1/src`, and its synthesis for sign-off's equivalence |
| `make eco1` | release 1.1's change on release 1.0's database: the window check from placed spares, routed with every other wire kept, in up to three rounds against the antenna rule |
| `make eco1_fill` | release 1.0's fill, redone within 8 um of the changed wires and guard shapes |
| `make signoff` | releases 1.0 and 1.1 built in one chain, release 1.2 in a second and release 1.3 in a third, side by side, then releases 1.0 and 1.3 signed off side by side in both modes with `--record`, then releases 1.1 and 1.2, then the scripts of releases 1.2 and 1.3 side by side and those of releases 1.0 and 1.1, then `make antenna_signoff`; at most two sign-off runs at once, for memory |
| `make antenna_eco` | release 1.4: the diodes beside the SRAM inputs on the final databases of releases 1.0 to 1.2, their nets routed again and the GDS filled, in `build/flow/*/ant`, `eco1_ant` and `lp_ant` (`make ant`, `eco1_ant`, `lp_ant` and their `_fill` stages alone) |
| `make antenna_check_LEVEL` | the strict antenna check on a level's filled GDS (`base`, `eco1`, `lp`, `ack`, `ant`, `eco1_ant`, `lp_ant`), into `build/antenna/LEVEL`; `make antenna_case` shows it failing on its case |
| `make antenna_signoff` | release 1.4's three levels signed off, at most two at once, with their scripts and the strict check on their GDS and release 1.3's |
| `make lp_sources` to `lp_fill` | release 1.2's patched copy and its flow stages, in `build/flow/*/lp` |
| `make ack_sources` to `ack_fill` | release 1.3's patched copy in `build/ack/src` and its flow stages, by release 1.2's rules in `build/flow_ack` |
| `make ack_script_checks` | the project's scripts on release 1.3's block |
| `make power_estimate` | the workload's enable activity of releases 1.1 and 1.2, and a power estimate on each global route with the gates' measured enables |
| `make power_breakdown` | sign-off's per-instance power of each level summed by cell group and by unit |
| `make release` | the release bars of releases 1.0, 1.1 and 1.3 and of release 1.4's `csd_decoder_ant` and `csd_decoder_eco1_ant`, after `make signoff`, into `build/signoff/release`, `release_eco1`, `release_ack`, `release_ant` and `release_eco1_ant`, at most two at once; release 1.2 and `csd_decoder_lp_ant` stand open on their utilization |
| `make views`, `make views_check` | the hand-off views of the five releases (GDS, LEF abstract, netlist, SPEF, SDC, Liberty models per corner, pin order and supply taps as CSV; release 1.1 in `build/eco1/views`, release 1.2 in `build/lp/views`, release 1.3 in `build/ack/views` and release 1.4 in `build/ant/views`, `build/eco1_ant/views` and `build/lp_ant/views`, with early models and port margins) and their read-back at every corner (doc/integration.rst); `make ack_views`, `make ack_views_check` for release 1.3 alone, and `make ant_views`, `ant_views_check` and the like for each level of release 1.4 |
| `make eco1_port_table` | the integration notes' clock and port group tables of release 1.1 from its read-back |
| `make electrical_margin` | the slew and capacitance margin of every pin in sign-off's reading, in every mode and corner, failing under 5% |
| `make fill_coupling` | the worst paths with the GDS's metal fill extracted as grounded tiles, against no fill |
| `make port_table` | the integration notes' clock and port group tables from the read-back and sign-off's timing |
| `make size_table` | the specification's table of cells and area by unit and by physical stage |
| `make rc_correlation` | the flow's global-route wire estimate against the routed block's extraction, per layer and for the long nets between the channels |
| `make prove_bridge` | the bridge proof above |
| `make prove_writer` | the proof that release 1.2's surviving metric writer mutant changes no output of the writer, and that a worse mutant fails it |

Required tools: the `signoff` sign-off command (the only sign-off that counts),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
PDK (`$PDK_ROOT/ihp-sg13g2`).

## Contents

| Path | Content |
|---|---|
| `doc/specification.rst` | the specification, with floorplan, clocking and unit chapters |
| `doc/interface.rst` | ports, registers, ring packets, resets and conflict rules |
| `doc/design_review.rst` | review findings and the run that covers each |
| `doc/integration.rst` | integration notes: views, pins, taps, clocks and port constraints |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking top-level testbench |
| `scripts/` | the project's own netlist and layout checks, and the bridge proof |
| `tools/` | generators of code tables and test cases |
| `tests/cases/` | generated test inputs |
| `flow/` | constraints and the Tcl flow, with release 1.2's variant in `flow/lp/` and release 1.3's in `flow/ack/` |
| `eco/` | release 1.1's RTL and bench patch and its change, route, fill and view scripts, release 1.2's RTL patch, release 1.3's RTL and bench patches, and release 1.4's antenna diode stage (`antenna.mk`, `antenna_diodes.tcl`) |
| `signoff/` | sign-off configurations of the five releases' seven levels, the locked limits, and the open items: release 1.2's utilization, which release 1.4's level on it keeps, and the strict antenna check's misses on the released GDS of releases 1.0 to 1.2 |
| `runs/` | run table and run records |
