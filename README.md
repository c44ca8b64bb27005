# tcon_od

`tcon_od` is the overdrive reference path of a 1080p120 TV timing controller,
in IHP SG13G2. Two RGB pixels a clock arrive at 148.5 MHz, meet the same
pixels of the previous frame in a 9x9 overdrive table, and leave bilinearly
overdriven six cycles later. The previous frame is kept as a compressed
half-height reference (adaptive quantization for luma, block truncation for
chroma, 96 bits per eight pixels) in an external frame store, written and read
over two AXI4 masters at 166 MHz. The block is one flat level with ten
256x48 line-buffer macros and two 256x64 even-line macros (`TAPS` = 4).

Release 1.0. The block is built from RTL to GDS and its hand-off views, and
it is not signed off: the misses below stand in `signoff/pending`, each with
its figure and run.

![Routed layout](runs/release-2.png)

The released layout (run release-2) on the frozen outline of 2,544 x 1,696
um, cells coloured by unit: the line-buffer array in the north with rows for
its capture and driver cells in the pin channels and the corridor between
its two columns, the read and write paths with their FIFOs in the
north-west, the encoder above its two macros on the south edge with the
south pins in the gap between them, the decoders, filter and converter in
the band south of the array, and the overdrive table and interpolation along
the east edge.

## Targets and results

Each figure names the run that made it; runs/ has the records. Release-2 is
the release run: one `make -j2 signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit f677643 (runs/release-2), whose flow inputs are those
of this release. Function-3 ran on the frozen RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained rate, full load | 2.0 pixels a clock | 2.000 | function-3 (bench `full_load`) |
| latency, input to output | at most 6 cycles | 6 | function-3 |
| bench runs against the model | all pass | 9 of 9, with the overdrive rule checked over the frame | function-3; sign-off `bench` 13 of 13 in release-2 |
| line and branch coverage | 90% each | 99.3% and 98.5% | function-3 |
| mutants caught, all modules / control | 85% / 70% | 90.0% / 95% (27 of 30, 19 of 20) | function-3 |
| cells at synthesis (`TAPS` 4) | about 32,000 | 45,269 without buffers, 41% over (synth-1); the frozen RTL's netlist 48,144 cells, 45,246 logic cells | synth-1; release-2 (sign-off `size`) |
| outline | 3:2, at most 4,314,624 um2 | 2,544 x 1,696 um, 4,314,624 um2 | release-2 (sign-off `goals`) |
| design area | | 2,516,763 um2, 60% of the core | release-2 |
| global route overflow | none before detailed routing | 1 edge at the first global route, 98 (76 edges) at the second | release-2 |
| router violations | none | 0 | release-2 |
| setup slack, slow corner, `func` | not negative | -2.88 ns (30 endpoints, TNS -16.3 ns; the interpolation to `vout_data` through two weak placement buffers); `mem_clk` met | release-2 (sign-off) |
| hold slack, all corners and modes | not negative | -0.20 ns slow (10 endpoints), -0.11 ns typical (13), -0.10 ns fast (22), the unpacker's `slot_write_data`, both modes | release-2 (sign-off) |
| slew and capacitance | kit limits | 203 pins over the slew limit and 92 over the capacitance limit at the slow corner | release-2 (sign-off) |
| `pix_clk` insertion delay, slow corner | at most 3.0 ns | 2.51 to 3.82 ns | release-2 (`make clock-insertion`) |
| `pix_clk` skew, slow corner | at most 0.6 ns | 1.31 ns (0.66 ns at the fast corner) | release-2 |
| `mem_clk` insertion and skew, slow corner | | 1.66 to 2.03 ns, skew 0.36 ns | release-2 |
| register clock slew, typical corner | at most 150 ps | 256 ps (22 pins) | release-2 (sign-off) |
| port skew, `pix_clk`, slow | at most 0.5 ns | 0.66 ns (19 of 162 port registers) | release-2 (sign-off) |
| antenna | no violation | 4 nets (worst ratio 354 against 200) | release-2 (sign-off) |
| DRC, kit deck with its extra rules | no marker | 0 markers (862 rules, 98 minutes) | release-2 (sign-off) |
| LVS | clean | clean | release-2 (sign-off) |
| static IR drop, five feed points a rail | at most 1.6% at full-load power | 12.8 mV on each rail (1.06% VDD, 1.07% VSS); the worst feed point's area takes 67% of the budget | release-2 (sign-off) |
| power, full / partial / idle load | | 89.41 / 34.30 / 11.31 mW, of which SRAMs 3.12 / 1.00 / 0.002 mW (typical corner) | release-2 (`make workload-power`) |
| idle / partial-load standard-cell power | at most 15% / 45% of full load | 13.1% / 38.6% (11.31 and 33.30 of 86.29 mW) | release-2 |
| line macro enable duty, full load | at most 30% | 19.17% (even-line banks 20.79%); none enabled in idle | release-2 |
| flops behind a clock gate | at least 90% | 98.12% (12,295 of 12,531) | release-2 (`make gating-share`) |
| scan shift through all eight chains | no mismatch | 0 mismatches, chains of 1,643 (pix) and 1,337/1,336 (mem) | release-2 (`make scan-shift`) |
| control outputs known after reset (four-state) | none unknown | 0 of 16 | release-2 (`make fourstate`) |
| views against the routed block | within 10 ps | within 2 ps at both corners; every pin on its edge and layer | release-2 (`make integration-check`) |
| flow and sign-off run time | about five hours | 3 h 53 min for the whole `make signoff` (routing 78 min, ECO 33 min, sign-off at 8 jobs beside the project's checks) | release-2 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack, electrical, clocks and antenna open, each in `signoff/pending` | release-2 |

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
status while any check misses its bar. In the release run (release-2)
synthesis took 1 minute, placement 9 (4 threads), the clock stage 9,
routing 78 and the ECO stage 33 (12 threads); in the sign-off at 8 jobs
the DRC alone ran 98 minutes: 3 h 53 min in all. Other targets: `make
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

Release 1.0. The RTL is frozen at the sources of commit 78a3053
(specification, RTL freeze). The release run (release-2) rebuilt the block
from a clean checkout to GDS and the hand-off views, and its sign-off ends
SIGNOFF OPEN: 26 checks pass, among them DRC with the kit's extra rules,
LVS, routing, IR, power, equivalence, gate-level simulation, crossings and
the bench, and the views equal the committed ones. Both workload power
ratios, the macro duty, the gating share, scan shift and the four-state
check meet their targets. It is not signed off.

What is open, each in `signoff/pending` with its figure and attempts:

- Setup: -2.88 ns in `func` at the slow corner on the interpolation to
  `vout_data`, through placement buffers on nets that the second global
  route moved around the overflow of the second pin channel (76 edges). No
  timing repair runs after the detailed route: a repair with a full reroute
  made setup worse (runs/eco-1), and incremental reroutes stall in the
  global router's maze routing while any edge overflows.
- Hold: -0.20 ns at the slow corner and -0.10 ns at the fast corner, at the
  unpacker's `slot_write_data` inputs.
- Slew and capacitance: 203 and 92 pins at the slow corner, mostly
  placement buffers on the line macros' data inputs.
- Clocks: 22 register clock pins over 150 ps of slew, `pix_clk` port skew
  0.66 ns; `pix_clk` insertion 3.82 ns against 3.0 ns and skew 1.31 ns
  against 0.6 ns. The cause is read in runs/cts-4: the leaf gates' first
  buffers are legalized up to 300 um from their gates. Moving them back
  (cts-4b, routed, no ECO) gave 2.35 to 3.09 ns, skew 0.74 ns, setup
  -2.02 ns and no hold miss; with the release's ECO (cts-4c) setup -2.10 ns
  and hold -0.03 ns at the fast corner only. It is not in this release.
- Antenna: 4 nets over the ratio after the ECO's two rounds of diodes.
- The cell count is 45,269 against the planned 32,000 (runs/synth-1). Most
  of the excess is FIFO and table storage in flops that the plan did not
  count.
- Three mutants over all modules and one of the control draw survive; each
  is argued equivalent at the ports in runs/function-3. At small frame
  heights, priming can read the last reference line while its write is
  still in flight (runs/function-3), which the interface calls free.
- `axi_rlast` is not used: the read master counts beats.
- The models' earliest clock-to-output is up to 99 ps later than the
  block's (runs/integration-1); the chip must allow for it in hold at the
  formatter and the memory controller.
