# tcon_od

`tcon_od` is the overdrive reference path of a 1080p120 TV timing controller,
in IHP SG13G2. Two RGB pixels a clock arrive at 148.5 MHz, meet the same
pixels of the previous frame in a 9x9 overdrive table, and leave bilinearly
overdriven six cycles later. The previous frame is kept as a compressed
half-height reference (adaptive quantization for luma, block truncation for
chroma, 96 bits per eight pixels) in an external frame store, written and read
over two AXI4 masters at 166 MHz. The block is one flat level with ten
256x48 line-buffer macros and two 256x64 even-line macros (`TAPS` = 4).

Release 1.1. The block is built from RTL to GDS and its hand-off views, and
it is not signed off: the misses below stand in `signoff/pending`, each with
its figure and run.

![Routed layout](runs/release-3.png)

The released layout (run release-3) on the frozen outline of 2,544 x 1,696
um, cells coloured by unit: the line-buffer array in the north with rows for
its capture and driver cells in the pin channels and the corridor between
its two columns, the read and write paths with their FIFOs in the
north-west, the encoder above its two macros on the south edge with the
south pins in the gap between them, the decoders, filter and converter in
the band south of the array, and the overdrive table and interpolation along
the east edge.

## Targets and results

Each figure names the run that made it; runs/ has the records. Release-3 is
the release run: `make -j2 signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit dfe4987, taken on from its routed database at commit
7ce24b7 after its ECO stage had stopped (runs/release-3); 7ce24b7's flow
inputs are those of this release. Function-3 ran on the frozen RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained rate, full load | 2.0 pixels a clock | 2.000 | function-3 (bench `full_load`) |
| latency, input to output | at most 6 cycles | 6 | function-3 |
| bench runs against the model | all pass | 9 of 9, with the overdrive rule checked over the frame | function-3; sign-off `bench` 13 of 13 in release-3 |
| line and branch coverage | 90% each | 99.3% and 98.5% | function-3 |
| mutants caught, all modules / control | 85% / 70% | 90.0% / 95% (27 of 30, 19 of 20) | function-3 |
| cells at synthesis (`TAPS` 4) | about 32,000 | 45,269 without buffers, 41% over (synth-1); the frozen RTL's netlist 48,144 cells, 45,246 logic cells | synth-1; release-3 (sign-off `size`) |
| outline | 3:2, at most 4,314,624 um2 | 2,544 x 1,696 um, 4,314,624 um2 | release-3 (sign-off `goals`) |
| design area | | 2,517,872 um2, 60% of the core | release-3 |
| global route overflow | none before detailed routing | 5 edges at the first global route, 42 (41 edges, one track over each at most) at the second | release-3 |
| router violations | none | 0 | release-3 |
| setup slack, slow corner, `func` | not negative | -0.61 ns (14 endpoints, TNS -2.44 ns; `od_valid` to `vout_data`); `mem_clk` met | release-3 (sign-off) |
| hold slack, all corners and modes | not negative | met at the slow and typical corners; -0.064 ns at the fast corner (15 endpoints, `stage_data` to `current_fraction`), both modes | release-3 (sign-off) |
| slew and capacitance | kit limits | 73 pins over the slew limit and 56 over the capacitance limit at the slow corner (8 and 25 typical, 2 and 7 fast) | release-3 (sign-off) |
| `pix_clk` insertion delay, slow corner | at most 3.0 ns | 2.36 to 3.12 ns | release-3 (`make clock-insertion`) |
| `pix_clk` skew, slow corner | at most 0.6 ns | 0.75 ns (0.37 ns at the fast corner) | release-3 |
| `mem_clk` insertion and skew, slow corner | | 1.65 to 2.00 ns, skew 0.35 ns | release-3 |
| register clock slew, typical corner | at most 150 ps | 227 ps (16 pins) | release-3 (sign-off) |
| port skew, `pix_clk`, slow | at most 0.5 ns | 0.58 ns (10 of 162 port registers) | release-3 (sign-off) |
| antenna | no violation | 1 net (ratio 214.5 against 200) | release-3 (sign-off) |
| DRC, kit deck with its extra rules | no marker | 0 markers (862 rules, 93 minutes) | release-3 (sign-off) |
| LVS | clean | clean | release-3 (sign-off) |
| static IR drop, five feed points a rail | at most 1.6% at full-load power | 12.7 mV on VDD (1.06%), 12.9 mV on VSS (1.07%); the worst feed point's area takes 67% of the budget | release-3 (sign-off; `scripts/ir_by_feed.py`) |
| power, full / partial / idle load | | 89.01 / 34.05 / 11.09 mW, of which SRAMs 3.12 / 1.00 / 0.002 mW (typical corner) | release-3 (`make workload-power`) |
| idle / partial-load standard-cell power | at most 15% / 45% of full load | 12.9% / 38.5% (11.09 and 33.05 of 85.89 mW) | release-3 |
| line macro enable duty, full load | at most 30% | 19.17% (even-line banks 20.79%); none enabled in idle | release-3 |
| flops behind a clock gate | at least 90% | 98.12% (12,295 of 12,531) | release-3 (`make gating-share`) |
| scan shift through all eight chains | no mismatch | 0 mismatches, chains of 1,643 (pix) and 1,337/1,336 (mem) | release-3 (`make scan-shift`) |
| control outputs known after reset (four-state) | none unknown | 0 of 16 | release-3 (`make fourstate`) |
| views against the routed block | within 10 ps | within 3 ps at both corners; every pin on its edge and layer | release-3 (`make integration-check`) |
| flow and sign-off run time | about five hours | 4 h 13 min of `make signoff` in two parts (routing 74 min, ECO 53 min, a stopped ECO start 10 min, sign-off at 8 jobs beside the project's checks) | release-3 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; `rebuilt` fails on the Liberty models committed from release-1 (now replaced by release-3's); slack, electrical, clocks and antenna open, each in `signoff/pending` | release-3 |

## Using it

The test command, which continuous integration runs:

```
make ci
```

It runs the model's own tests, builds the bench vectors from the reference
model, runs `signoff` on the bench, coverage and mutants, takes the flow
through global placement with its floorplan, scan and constraint checks, and
runs `signoff --early` on the placed database.

`make signoff` rebuilds every result from a clean checkout: the flow to GDS
and the hand-off views (`make views`: GDS, abstract LEF, Liberty at both
corners, netlist, SPEF and SDC in `build/flow`), the whole sign-off run in
both modes, and the project's own checks with their failing-input runs,
the integrator's check of the views among them. `make -j2 signoff` runs the
sign-off and the project's checks side by side; it ends with a non-zero
status while any check misses its bar. In the release run (release-3)
synthesis took 1 minute, placement 8 (4 threads), the clock stage 9,
routing 74, the extraction 2 and the ECO stage 53 (12 threads); in the
sign-off at 8 jobs the DRC alone ran 93 minutes: 4 h 13 min in all, with
the 10 minutes of an ECO start that stopped (runs/release-3). Other targets: `make
vectors`, `make bench`, `make synth`, `make place`, `make cts`, `make
route`, `make eco`, `make gds`, `make views`, and each own check (`make
scan-shift`, `fourstate`, `workload-power`, `gating-share`,
`clock-insertion`, `integration-check`).

The hand-off views and how the chip uses them are in `doc/integration.rst`;
`views/` holds the committed abstract LEF and Liberty models, which every
sign-off run holds equal to the ones it rebuilds.

The project needs these installed tools: `signoff` (the sign-off command,
which judges what the project builds), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys for the line-buffer
proof (`formal/line_buffer.sby`), Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking testbench, AXI frame-store memory and protocol checker |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | the bench scenarios |
| `formal/` | the proof of the line buffer's two-cycle access pattern |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow, stage by stage, and its make fragment |
| `scripts/` | the project's own checks: scan shift, four-state reset, workload power and SRAM duty, clock-gating share, clock insertion and skew, the integrator's check of the views, drop by feed point |
| `views/` | the hand-off LEF and Liberty models, generated by `make views` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table, run records and layout pictures |

## Status

Release 1.1. The RTL is frozen at the sources of commit 78a3053
(specification, RTL freeze). The release run (release-3) rebuilt the block
to GDS and the hand-off views with three flow changes since release 1.0:
the clock stage puts each leaf tree's first buffer at its gate
(runs/cts-4), the routing stage's repairs estimate Metal5 at the
extraction's capacitance (runs/rc-1), and the ECO stage takes the routed
database's parasitics from an extraction in a session of its own, repairs
timing on routes that leave at most 10 overflowing edges, and runs up to
three antenna rounds. Its sign-off ends SIGNOFF FAIL: 25 checks pass, among them DRC with the kit's extra rules (0 markers), LVS, routing, IR, power, equivalence, gate-level simulation, crossings and the bench; `rebuilt` fails, since the committed Liberty models were still release-1's (they are now release-3's); antenna, slack, clocks and electrical stay open. Both workload power ratios, the macro
duty, the gating share, scan shift and the four-state check meet their
targets. It is not signed off.

What is open, each in `signoff/pending` with its figure and attempts:

- Setup: -0.61 ns in `func` at the slow corner (14 endpoints, TNS
  -2.44 ns; release-2 -2.88 ns), `od_valid` to `vout_data`. The ECO stage's
  repair did not run: release-3's second global route left 41 overflowing
  edges against its bar of 10. On that route, the repair with the
  incremental reroute (eco-5, 1 s for the reroute) reads -0.17 ns with the
  flow's extraction, hold met; on cts-4c a sizing round after it took setup
  from -2.77 to -0.09 ns (eco-3, eco-4). These steps are the next ECO
  stage, not yet in the flow.
- Hold: met at the slow and typical corners; -0.064 ns at the fast corner
  (15 endpoints, `stage_data` to `current_fraction`).
- Slew and capacitance: 73 and 56 pins at the slow corner (203 and 92 in
  release-2), the worst a line macro's `A_ADDR` and the `vout_data`
  registers' outputs.
- Clocks: 16 register clock pins over 150 ps of slew (227 ps), `pix_clk`
  port skew 0.58 ns; `pix_clk` insertion 3.12 ns against 3.0 ns and skew
  0.75 ns against 0.6 ns. The latest sinks are the `vout_data` registers
  behind the clones of `u_gate_video`, whose feed chains the clock stage
  pads with placement parasitics. Taking delay cells out of the late
  chains after routing (eco-3, eco-5) brought the flow's slow-corner
  spread from 0.79 to 0.57 ns; not yet in the flow.
- Antenna: 1 net over the ratio (214.5 against 200) after the ECO's three
  rounds of diodes.
- The committed views are release-3's. Release-3's sign-off found the
  committed Liberty models (release-1's) different from the ones it rebuilt
  (`rebuilt` failed on both models; the LEF was equal); the models were
  then replaced by release-3's, which no later run has rebuilt yet.
- The cell count is 45,269 against the planned 32,000 (runs/synth-1). Most
  of the excess is FIFO and table storage in flops that the plan did not
  count.
- Three mutants over all modules and one of the control draw survive; each
  is argued equivalent at the ports in runs/function-3. At small frame
  heights, priming can read the last reference line while its write is
  still in flight (runs/function-3), which the interface calls free.
- `axi_rlast` is not used: the read master counts beats.
- The models' earliest clock-to-output is up to 99 ps later than the
  block's (runs/integration-1, and again in release-3); the chip must
  allow for it in hold at the formatter and the memory controller.
