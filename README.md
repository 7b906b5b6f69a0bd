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

![Routed layout, run full-3 after repair](runs/layout.png)

The picture shows the routed layout of run full-3 after the repair stage: the
eleven SRAMs in four rows, the decoder in the southern channel and the front
end in the northern one, with the clock pin at the southwest corner.

## Status

The block is **signed off**. RTL freeze is declared at commit 8b77cf2
(specification, section 11). Run full-3 built the block from that commit
through the designed clock tree and routing to GDS (`make final NUM_CORES=8`),
and the repair stage on the routed block (`make eco`) then closed setup, slew
and capacitance. `make signoff NUM_CORES=8` on the repaired block, at commit
3d62eeb with the two rows of `signoff/pending` removed, gave
`SIGNOFF PASS csd_decoder: 29 passed` in both modes, DRC and LVS included,
and every one of the project's own scripts passed after it
(runs/full_run3.rst). No item is pending, so `signoff/pending` is removed.

The table gives each target against the measured result and the run that
measured it. "full-3 eco" is run full-3 after the repair stage, whose
sign-off, bench figures and scripts come from `make signoff` at commit
3d62eeb.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at slow corner, setup | 122.88 MHz, slack >= 0 | +0.126 ns in sign-off (-0.749 ns before the repair stage) | full-3 eco |
| Hold at slow and fast corners | slack >= 0 | +0.054 ns (fast corner) | full-3 eco |
| Slew, capacitance and fanout limits | none over | none over; worst 297.3 fF against 300 fF | full-3 eco |
| Transform and scan of a symbol | <= 7,000 cycles | 5,735 cycles | bench `workload` |
| Decode, last metric to last word, 20 iterations | <= 24,000 cycles | 10,422 cycles | bench `workload` |
| Decode at the 43-iteration clamp | <= 24,000 cycles | 22,189 cycles | bench `dec_nonconv` |
| Clock insertion delay | <= 3.0 ns | 2.166 ns slow, 1.061 ns fast | full-3 eco, `scripts/clock_report.tcl` |
| Clock skew over every sink, SRAM pins included | <= 0.6 ns | 0.350 ns slow, 0.216 ns fast | full-3 eco, `scripts/clock_report.tcl` |
| Utilization, 4:3 outline | 52% | 53% routed with the SRAMs, die 2,440 x 1,830 um | full-3 eco |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | full-3 eco |
| Supply taps | 5 per rail, 3 south and 2 west | 5 per rail on TopMetal2 | full-3 eco |
| Router violations | 0 | 0 | full-3 eco |
| Static IR drop at 1.25 x peak | <= 2% per rail | 1.71% VDD, 1.60% VSS (sign-off ir passes at the workload's 157.8 mW) | full-3 eco, sign-off and `scripts/current_density.py` |
| Supply current density at 1.25 x peak | < 70% of DC limit | 62.3% worst (a TopVia1 array beside a south tap) | full-3 eco, `scripts/current_density.py` |
| Placed cells | about 31,000 (ceiling 62,000) | 50,747 routed (50,739 before the repair stage, with 1,160 long-wire and 720 hold buffers) | full-3 eco |
| Scan chains | 8, shift and capture clean | 8 chains, 6,002 flops, no unknown value after capture | full-3 eco, `scripts/scan_shift` |
| Testbench, coverage, mutants | all pass | pass: 12 runs, 99.3% lines, 98.3% branches, 29 of 30 and 19 of 20 mutants | full-3 eco sign-off, CI of 81c7108 |
| LVS, DRC | clean | both pass | full-3 eco, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | full-3 eco |

The IR-drop and current-density maps of the sign-off run at 1.25 times the
peak are in runs/ (`ir_VDD.png`, `ir_VSS.png`, `density_VDD.png`,
`density_VSS.png`), drawn by `scripts/current_density.py`.

The repair stage routes every signal net again, because keeping the other
wires failed in the first attempts, probably through the patches that its own
extraction strips (runs/full_run3.rst). The placed-cell estimate of 31,000 is
exceeded, because 16 lanes is the only lane count that the decoder RTL builds
(runs/runs.rst).

Known weaknesses:

- Two mutants survive, within the sign-off bars. The SRAM wrapper's test
  value is reached only with `test_mode` high, where the specification
  defines no port behaviour, and the scan capture simulation checks that it
  is known but not its value.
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
- The scan simulation has no timing and tries one capture pattern.
- A probe timing of run `dec_clean` was measured in simulation, not taken
  from the specification, and needs re-aiming if the crossing latency moves by
  more than about 7 cycles.
- The block has no fill, and fails the kit's density rules, which the
  sign-off DRC does not run. The kit's density-only run on the signed-off GDS
  gave Activ 32.4% (minimum 35%), Metal1 to Metal5 17 to 25% (minimum 35%)
  and TopMetal1 and TopMetal2 19% (minimum 25%), so fill must be added
  before tape-out (runs/full_run3.rst, doc/integration.rst).
- The Liberty models are timed on the flow's extraction, which sign-off
  scales by 1.12 at the slow corner and 0.88 at the fast one, so they are
  slightly optimistic (doc/integration.rst).

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/csd_decoder.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, the floorplan and scan target check, and
`signoff run --early` on the placed database. A clean clone of 81c7108 passed
it in 17 minutes at the default 8 threads. Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make final`, `make eco`, `make views`
and `make signoff`, which rebuilds the block to GDS through the repair stage,
runs the full sign-off in both modes with `--record`, and then the project's
own scripts. `make views` writes the hand-off views to `build/views`: GDS, LEF
abstract, netlist, SPEF, the SDC of every mode, one Liberty model per corner,
and the pin order and supply taps as CSV (doc/integration.rst).
`make prove_bridge` runs the bridge proof above. Results go to `build/`.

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
| `flow/` | constraints and the Tcl flow |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
