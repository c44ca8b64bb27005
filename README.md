# tcon_od

`tcon_od` is the overdrive reference path of a 1080p120 TV timing controller,
in IHP SG13G2. Two RGB pixels a clock arrive at 148.5 MHz, meet the same
pixels of the previous frame in a 9x9 overdrive table, and leave bilinearly
overdriven six cycles later. The previous frame is kept as a compressed
half-height reference (adaptive quantization for luma, block truncation for
chroma, 96 bits per eight pixels) in an external frame store, written and read
over two AXI4 masters at 166 MHz. The block is one flat level with ten
256x48 line-buffer macros and two 256x64 even-line macros (`TAPS` = 4).

![Routed layout](runs/route-2.png)

The routed layout of run route-2 on the frozen outline of 2,544 x 1,696 um,
cells coloured by unit: the line-buffer array in the north with rows for its
capture and driver cells in the pin channels and the corridor between its two
columns, the read and write paths with their FIFOs in the north-west, the
encoder above its two macros on the south edge with the south pins in the gap
between them, the decoders, filter and converter in the band south of the
array, and the overdrive table and interpolation along the east edge.

## Targets and results

Each figure names the run that made it; runs/ has the records. Run route-2 is
the frozen outline routed with the first pass's clock tree; cts-2 is the
planned clock tree, measured with placement parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained rate, full load | 2.0 pixels a clock | 2.000 | function-3 (bench `full_load`) |
| latency, input to output | at most 6 cycles | 6 | function-3 |
| bench runs against the model | all pass | 9 of 9, with the overdrive rule checked over the frame | function-3 |
| line and branch coverage | 90% each | 99.3% and 98.5% | function-3 |
| mutants caught, all modules / control | 85% / 70% | 90.0% / 95% (27 of 30, 19 of 20) | function-3 |
| cells at synthesis (`TAPS` 4) | about 32,000 | 45,269, 41% over | synth-1 |
| outline | 3:2, at most 4,314,624 um2 | 2,544 x 1,696 um, 4,314,624 um2 | place-5, signoff-2 (goals) |
| global route overflow | none before detailed routing | 32 at placement; 0 after the tree | place-5, route-2 |
| router violations | none | 0 | route-2 |
| setup slack, slow corner, `func` | not negative | -4.37 ns (37 endpoints, TNS -33.9 ns; the interpolation to `vout_data` through two weak buffers, no ECO); route-2: -2.57 ns | route-3, signoff-2 |
| hold slack, all corners and modes | not negative | -0.16 ns at the slow corner (7 endpoints), -0.07 ns at the fast corner (22); route-2: -0.99 ns | route-3, signoff-2 |
| `pix_clk` insertion delay, slow corner | at most 3.0 ns | 2.51 to 3.83 ns (SPEF); 2.79 to 3.06 ns with placement parasitics | route-3 (`make clock-insertion`), cts-2 |
| `pix_clk` skew, slow corner | at most 0.6 ns | 1.32 ns (SPEF; 0.67 ns at the fast corner); 0.28 ns with placement parasitics | route-3, cts-2 |
| register clock slew, typical corner | at most 150 ps | 254 ps (21 pins) | route-3 |
| antenna | no violation | 490 nets (repair skipped on a route with overflow); route-2: 31 nets | route-3, signoff-2 |
| DRC, kit deck with its extra rules | no marker | 0 markers (862 rules, 91 minutes) | signoff-2 |
| LVS | clean | clean | signoff-2 |
| static IR drop, five feed points a rail | at most 1.6% at full-load power | 12.3 mV (1.03%) on VDD, 12.8 mV (1.06%) on VSS | signoff-2 |
| full-load power | | 97.1 mW, of which 3.2 mW in the SRAMs (typical corner) | signoff-2 |
| idle / partial-load standard-cell power | at most 15% / 45% of full load | 13.1% / 38.6% (11.32 and 33.31 of 86.31 mW, routed, SPEF, typical) | route-3 (`make workload-power`) |
| line macro enable duty, full load | at most 30% | 19.17% (even-line banks 20.79%); none enabled in idle | route-3 |
| flops behind a clock gate | at least 90% | 98.12% (12,295 of 12,531) | route-3 (`make gating-share`) |
| scan shift through all eight chains | no mismatch | 0 mismatches, chains of 1,643 (pix) and 1,337/1,336 (mem) | route-3 (`make scan-shift`) |
| control outputs known after reset (four-state) | none unknown | 0 of 16, synthesized and routed netlists | route-1 (`make fourstate`) |
| sign-off | SIGNOFF PASS | not signed off: slack, electrical, clocks and antenna are open, record has no row yet; 22 checks pass, including DRC, LVS, routing, IR, equivalence and gate-level simulation | signoff-2 |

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
corners, netlist, SPEF and SDC in `build/flow`), the whole sign-off run in both
modes, and the project's own checks with their failing-input runs. In this
pass placement took 7 minutes (4 threads, place-5), the clock stage 8 to 10
minutes (cts-2), routing 62 minutes (6 threads, route-2) and the final stage
2 minutes; the whole sign-off took 93 minutes at four jobs (signoff-2).
Other targets: `make vectors`, `make bench`, `make synth`, `make place`,
`make cts`, `make route`, `make eco`, `make gds`, and each own check
(`make scan-shift`, `fourstate`, `workload-power`, `gating-share`,
`clock-insertion`, `integration-check`).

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
| `scripts/` | the project's own checks: scan shift, four-state reset, workload power and SRAM duty, clock-gating share, clock insertion and skew |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the runs table, run records and layout pictures |

## Status

The RTL is frozen at the sources of commit 78a3053 (specification, RTL
freeze). On the frozen outline the floorplan keeps one row in three in the
line array's pin channels and corridor and turns the SRAMs' Metal4 supply
pins into routing obstructions (place-5), which took the global route from
2,198 overflowing edges to 32 and let the detailed route end clean
(route-2). The whole sign-off on route-2 (signoff-2) passes DRC with the
kit's extra rules, LVS, routing, IR and 18 other checks. The clock stage
builds the planned trees with the root gates at the centre (cts-2); routed
in route-3, they meet both power ratios and bring hold to within 0.16 ns. It
is not signed off: every miss stands in `signoff/pending` with its figure.

What is open, from the reports of this pass:

- No ECO has run to its end on a routed database, so route-3 keeps a
  setup miss of 4.37 ns on two weak buffers of a rerouted net, slew and
  capacitance misses, and 490 antenna nets. Incremental reroutes stall in
  the global router's maze routing whenever an edge overflows (runs/route-2,
  runs/route-3), so the routing and ECO stages now route in full after each
  repair, and skip antenna repair when the route still overflows.
- The cts-2 trees add enough wiring to the second pin channel that the
  global route no longer ends clean (98 edges after repair in route-3).
- `pix_clk` insertion is 3.83 ns and skew 1.32 ns routed (runs/route-3),
  set by the unpacker's leaf trees in the congested channel rows; with
  placement parasitics the tree gave 3.06 ns (runs/cts-2). Splitting leaf
  gates by span made it worse (3.13 ns).
- Global placement of the table region can scatter an interpolator's cells
  when its divergence goes undetected (place-5 trial 5c, and a CI run of
  this pass that started timing repair at -18.6 ns). Place-5e detected the
  divergence and reverted to a snapshot.
- The cell count is 45,269 against the planned 32,000 (runs/synth-1). Most
  of the excess is FIFO and table storage in flops that the plan did not
  count.
- Three mutants over all modules and one of the control draw survive; each
  is argued equivalent at the ports in runs/function-3. At small frame
  heights, priming can read the last reference line while its write is
  still in flight (runs/function-3), which the interface calls free.
- `axi_rlast` is not used: the read master counts beats.
- `make signoff` has not been run from a clean checkout in this pass; the
  stages ran one by one (runs/route-2, route-3, signoff-2). The sign-off's
  `record` check wants a row in `runs/signoff.csv` from a run with
  `--record`.
