# tcon_od

`tcon_od` is the overdrive reference path of a 1080p120 TV timing controller,
in IHP SG13G2. Two RGB pixels a clock arrive at 148.5 MHz, meet the same
pixels of the previous frame in a 9x9 overdrive table, and leave bilinearly
overdriven six cycles later. The previous frame is kept as a compressed
half-height reference (adaptive quantization for luma, block truncation for
chroma, 96 bits per eight pixels) in an external frame store, written and read
over two AXI4 masters at 166 MHz. The block is one flat level with ten
256x48 line-buffer macros and two 256x64 even-line macros (`TAPS` = 4).

Release 1.2. The block is built from RTL to GDS and its hand-off views, and
it is not signed off: the misses below stand in `signoff/pending`, each with
its figure and run.

![Routed layout](runs/release-4.png)

The released layout (run release-4) on the frozen outline of 2,544 x 1,696
um, cells coloured by unit: the line-buffer array in the north with rows for
its capture and driver cells in the pin channels and the corridor between
its two columns, the read and write paths with their FIFOs in the
north-west, the encoder above its two macros on the south edge with the
south pins in the gap between them, the decoders, filter and converter in
the band south of the array, and the overdrive table and interpolation along
the east edge.

## Targets and results

Each figure names the run that made it; runs/ has the records. Release-4 is
the release run: `make -j2 route` from a clean checkout of commit 17739cd,
then `make -j2 signoff SIGNOFF_FLAGS=--record` in the same folder at
commit 8052006, whose stage stamps left synthesis to routing standing
(their inputs are the same at both commits); its ECO stage's first session
ran at 19216ac, whose inputs for it are those of 8052006 (runs/release-4).
This release's flow inputs are 8052006's but for one comment in
`flow/eco_common.tcl` (a record's name, corrected after the run), which
changes no result. Function-3 ran on the frozen RTL.

Release-5 (runs/release-5) is the run of the ECO stage in three sessions:
`make -j2 views` from a clean checkout of 865a811, then `make -j2 signoff
SIGNOFF_FLAGS=--record` at f66414e, which committed its views. It took 2 h 20 min
and ended at SIGNOFF FAIL with slack (-0.315 ns, 1 endpoint), clocks (1
pin, 208 ps) and electrical (7 slew, 2 capacitance pins) open; DRC (0
markers), LVS, IR (12.93 mV at most) and every project check passed, with
power, clock insertion and gating share within 0.02 mW, 0.016 ns and 0.01
points of release-4's (runs/release-5). The rows that name release-5 come
from it; the others still name release-4. A later run, eco-10, placed the
third session's cells by script and made room in the full channel rows; it
came out worse by the flow's own extraction (-0.849 ns, 7 slew and 10
capacitance misses, 3 antenna nets), was reverted and had no sign-off run
(runs/eco-10).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained rate, full load | 2.0 pixels a clock | 2.000 | function-3 (bench `full_load`) |
| latency, input to output | at most 6 cycles | 6 | function-3 |
| bench runs against the model | all pass | 9 of 9, with the overdrive rule checked over the frame | function-3; sign-off `bench` 13 of 13 in release-4 |
| line and branch coverage | 90% each | 99.3% and 98.5% | function-3 |
| mutants caught, all modules / control | 85% / 70% | 90.0% / 95% (27 of 30, 19 of 20) | function-3 |
| cells at synthesis (`TAPS` 4) | about 32,000 | 45,269 without buffers, 41% over (synth-1); the frozen RTL's netlist 48,144 cells, 45,246 logic cells | synth-1; release-4 (sign-off `size`) |
| outline | 3:2, at most 4,314,624 um2 | 2,544 x 1,696 um, 4,314,624 um2 | release-4 (sign-off `goals`) |
| design area | | 2,521,374 um2, 60% of the core | release-4 |
| global route overflow | none before detailed routing | 5 edges at the first global route, 42 (41 edges, one track over each at most) at the second | release-4 (the routed database is release-3's byte for byte) |
| router violations | none | 0, after each of the ECO stage's detailed routes too | release-4 |
| setup slack, slow corner, `func` | not negative | `pix_clk` -0.315 ns (1 endpoint, `u_previous.u_line_buffer.tap_words[367]_reg`); every other endpoint met | release-5 (sign-off `slack`) |
| hold slack, all corners and modes | not negative | met: worst +0.053 ns at the fast corner, +0.124 ns typical, +0.190 ns slow, both modes | release-5 (sign-off timing tables) |
| slew and capacitance | kit limits | 7 pins over the slew limit and 2 over the capacitance limit at the slow corner (0 and 1 typical) | release-5 (sign-off `electrical`) |
| `pix_clk` insertion delay, slow corner | at most 3.0 ns | 2.36 to 2.87 ns | release-4 (`make clock-insertion`) |
| `pix_clk` skew, slow corner | at most 0.6 ns | 0.51 ns (0.34 ns at the fast corner) | release-4 |
| `mem_clk` insertion and skew, slow corner | | 1.65 to 2.00 ns, skew 0.35 ns | release-4 |
| register clock slew, typical corner | at most 150 ps | 208 ps (1 pin) | release-5 (sign-off `clocks`) |
| port skew, `pix_clk`, slow | at most 0.5 ns | 0.33 ns (0 of 162 port registers over) | release-4 (sign-off) |
| antenna | no violation | none | release-5 (sign-off `antenna`) |
| DRC, kit deck with its extra rules | no marker | 0 markers (862 rules, 91 minutes) | release-4 (sign-off) |
| LVS | clean | clean | release-4 (sign-off) |
| static IR drop, five feed points a rail | at most 1.6% at full-load power | 12.7 mV on VDD (1.06%), 12.9 mV on VSS (1.07%); the worst feed point's area takes 67% of the budget | release-4 (sign-off; `scripts/ir_by_feed.py`) |
| power, full / partial / idle load | | 89.09 / 34.12 / 11.08 mW, of which SRAMs 3.12 / 1.00 / 0.002 mW (typical corner) | release-4 (`make workload-power`) |
| idle / partial-load standard-cell power | at most 15% / 45% of full load | 12.9% / 38.5% (11.08 and 33.12 of 85.97 mW) | release-4 |
| line macro enable duty, full load | at most 30% | 19.17% (even-line banks 20.79%); none enabled in idle | release-4 |
| flops behind a clock gate | at least 90% | 98.12% (12,295 of 12,531) | release-4 (`make gating-share`) |
| scan shift through all eight chains | no mismatch | 0 mismatches, chains of 1,643 (pix) and 1,337/1,336 (mem) | release-4 (`make scan-shift`) |
| control outputs known after reset (four-state) | none unknown | 0 of 16 | release-4 (`make fourstate`) |
| views against the routed block | within 10 ps | within 3 ps at both corners; every pin on its edge and layer | release-4 (`make integration-check`) |
| flow and sign-off run time | about five hours | 4 h 26 min of make in three parts (routing 78 min, ECO 75 min in two sessions, sign-off at 8 jobs beside the project's checks), besides a stopped second ECO session of 55 min | release-4 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; `rebuilt` fails on the Liberty models committed from release-3 (now replaced by release-4's); slack, electrical, clocks and antenna open, each in `signoff/pending` | release-4 |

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
corners, netlist, SPEFs at nominal RC and at both RC corners, and SDC in
`build/flow`), the whole sign-off run in both modes, and the project's own
checks with their failing-input runs, the integrator's check of the views
among them. `make -j2 signoff` runs the
sign-off and the project's checks side by side; it ends with a non-zero
status while any check misses its bar. In the release run (release-4)
synthesis took 1 minute, placement 7 (4 threads), the clock stage 8,
routing 78, and the ECO stage 75 in its two sessions with their three
extractions (12 threads); in the sign-off at 8 jobs the DRC alone ran 91
minutes: 4 h 26 min in all, besides 55 minutes of a second ECO session
that was stopped and started again (runs/release-4). Other targets: `make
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

Release 1.2. The RTL is frozen at the sources of commit 78a3053
(specification, RTL freeze). The release run (release-4) rebuilt the block
to GDS and the hand-off views with one flow change since release 1.1: the
ECO stage runs in two sessions, each reading an extraction made in a
session of its own. The first takes delay cells out of the latest clock
chains, puts a buffer beside each macro pin that misses its slew or
capacitance limit where its paths keep 1.5 ns of slack, repairs slew,
capacitance, setup and hold, and reroutes what changed; the second places
antenna diodes, sizes cells for setup, repairs hold, reroutes once, and
runs antenna rounds while nets remain (runs/eco-5 to eco-8). Its sign-off
ends SIGNOFF FAIL: 25 checks pass, among them DRC with the kit's extra
rules (0 markers), LVS, routing, IR, power, equivalence, gate-level simulation,
crossings and the bench; `rebuilt` fails, since the committed Liberty
models were still release-3's (they are now release-4's); antenna, slack,
clocks and electrical stay open. Every project check passes: `pix_clk`
insertion and skew now meet their caps, and both workload power ratios,
the macro duty, the gating share, scan shift, the four-state check and the
integration check meet theirs. It is not signed off.

What is open, each in `signoff/pending` with its figure and attempts:

- Setup: -1.18 ns in `func` at the slow corner on 2 endpoints (TNS
  -1.62 ns; release-3 -0.61 ns on 14), both address inputs of the line
  macro `g_slot[2].u_low`. After the ECO stage's first session the flow's
  extraction read -0.16 ns; the antenna rounds then rerouted the nets of
  those pins' last buffers with a diode each, at three times their load
  (runs/eco-9). A sizing round after the antenna rounds took the flow's
  figure from -1.33 to -0.18 ns (eco-9); it is the next ECO step, not yet
  in the flow.
- Slew and capacitance: 28 and 15 pins at the slow corner (73 and 56 in
  release-3), the worst the same two macro address inputs; the rest are
  register outputs and buffers just over the 300 fF limit and gates of the
  line buffer's tap selection.
- Clocks: 17 register clock pins over 150 ps of slew at the typical corner
  (250 ps, the configuration registers' `shadow_table`); port skew is met.
- Antenna: 2 nets over the ratio (235.5 and 214.5 against 200) after four
  rounds of diodes; each took a diode in the last two rounds without
  change.
- The committed views are release-4's. Release-4's sign-off found the
  committed Liberty models (release-3's) different from the ones it rebuilt
  (`rebuilt` failed on both models; the LEF was equal); the models were
  then replaced by release-4's, which no later run has rebuilt yet.
- The cell count is 45,269 against the planned 32,000 (runs/synth-1). Most
  of the excess is FIFO and table storage in flops that the plan did not
  count.
- Three mutants over all modules and one of the control draw survive; each
  is argued equivalent at the ports in runs/function-3.
- `axi_rlast` is not used: the read master counts beats.
- The models' earliest clock-to-output is up to 98 ps later than the
  block's (runs/integration-1, and again in release-4); the chip must
  allow for it in hold at the formatter and the memory controller.
