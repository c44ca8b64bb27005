# tcon_od

`tcon_od` is the overdrive reference path of a 1080p120 TV timing controller,
in IHP SG13G2. Two RGB pixels a clock arrive at 148.5 MHz, meet the same
pixels of the previous frame in a 9x9 overdrive table, and leave bilinearly
overdriven six cycles later. The previous frame is kept as a compressed
half-height reference (adaptive quantization for luma, block truncation for
chroma, 96 bits per eight pixels) in an external frame store, written and read
over two AXI4 masters at 166 MHz. The block is one flat level with ten
256x48 line-buffer macros and two 256x64 even-line macros (`TAPS` = 4).

![Routed layout](runs/route-1.png)

The routed layout of run route-1, cells coloured by unit: the line-buffer
array in the north with a wiring corridor between its two columns, the read
and write paths with their FIFOs in the north-west, the encoder above its two
macros on the south edge, the decoders, filter and converter in the band
south of the array, and the overdrive table and interpolation along the east
edge.

## Targets and results

Each figure names the run that made it; runs/ has the records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained rate, full load | 2.0 pixels a clock | 2.000 | function-2 (bench `full_load`) |
| latency, input to output | at most 6 cycles | 6 | function-2 |
| bench runs against the model | all pass | 9 of 9 | function-2 |
| line and branch coverage | 90% each | 99.3% and 98.3% | function-2 |
| mutants caught, all modules / control | 85% / 70% | 86.7% / 95% | function-2 |
| cells at synthesis (`TAPS` 4) | about 32,000 | 45,269, 41% over | synth-1 |
| starting utilization | 52% | 52.0% on the frozen outline (place-4); 53.8% on the outline of route-1 | place-4, specification |
| outline | 3:2 | 2,544 x 1,696 um, 4,314,624 um2 (frozen); route-1 on 2,505 x 1,670 um | |
| setup slack, slow corner, `func` | not negative | -6.84 ns (453 endpoints, TNS -142 ns; worst a line macro's read enable with a 5.4 ns slew) | signoff-1 |
| hold slack, all corners and modes | not negative | -0.42 ns in `func`, -2.10 ns in `shift` (across the FIFO synchronizers) | signoff-1 |
| `pix_clk` insertion delay, slow corner | at most 3.0 ns | 4.03 to 5.04 ns | route-1 (`make clock-insertion`) |
| `pix_clk` skew, slow corner | at most 0.6 ns | 1.01 ns (0.44 ns at the fast corner) | route-1 |
| global route overflow | none before detailed routing | 2,258 edges, at the pin channels' outer ends | route-1 |
| router violations | none | 496 after 16 rounds (441 Metal4 shorts at the first channel's ends); sign-off's checker 502 and 66 shorts | route-1, signoff-1 |
| antenna | no violation | 632 nets over the ratio | signoff-1 |
| DRC | no marker | not finished in this pass: five of the six parts of the kit's deck with its extra rules found 0 errors, the sixth was still running after 50 minutes | signoff-1 |
| LVS | clean | 1 short (VDD, VSS and a line-buffer net, at the first channel's west end); pins and devices match | signoff-1 |
| static IR drop, five feed points a rail | at most 1.6% at full-load power | 12.3 mV (1.03%) on VDD, 12.4 mV (1.04%) on VSS | signoff-1 |
| full-load power | | 91.7 mW, of which 3.4 mW in the SRAMs (typical corner) | signoff-1 |
| idle / partial-load standard-cell power | at most 15% / 45% of full load | 18.4% (16.31 mW, miss) / 43.1% (38.24 mW) of 88.77 mW | route-1 (`make workload-power`) |
| line macro enable duty, full load | at most 30% | 19.17% (slots 0 and 1), 17.54% (slots 2 to 4); even-line banks 20.79% | route-1 (`make workload-power`) |
| macros enabled in idle | none | none (0 enabled cycles) | route-1 (`make workload-power`) |
| flops behind a clock gate | at least 90% | 98.12% (12,295 of 12,531) | route-1 (`make gating-share`) |
| scan shift through all eight chains | no mismatch | 0 mismatches, chains of 1,643 (pix) and 1,337/1,336 (mem) | route-1 (`make scan-shift`) |
| control outputs known after reset (four-state) | none unknown | 0 of 16, synthesized and routed netlists | route-1 (`make fourstate`) |
| sign-off | SIGNOFF PASS | not signed off: six checks fail (slack, electrical, clocks, antenna, routing, lvs) and DRC had not finished; 20 pass and 2 have nothing to judge, and all 72 gate-level bench runs pass; all misses in `signoff/pending` | signoff-1 |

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
modes, and the project's own checks with their failing-input runs. The flow
alone takes about three hours on this machine. Other targets: `make vectors`,
`make bench`, `make synth`, `make place`, `make cts`, `make route`, `make gds`,
and each own check (`make scan-shift`, `fourstate`, `workload-power`,
`gating-share`, `clock-insertion`).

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
freeze). The first full pass went from the placed design to a routed database
and its GDS on the outline of 2,505 x 1,670 um (runs place-3, cts-1 and
route-1), and the whole sign-off command ran on it in both modes at the slow,
typical and fast corners (signoff-1). It is not signed off: every miss stands
in `signoff/pending` with its figure. The outline fixed at the freeze is
2,544 x 1,696 um (4,314,624 um2), which gives 52% at the start of global
placement; CI builds it through placement (place-4), and its clock tree,
routing and sign-off are the next pass.

What the next pass has to change, from the reports of this one:

- The pin channels and the corridor have no rows, so the nets from the line
  macros cross up to 700 um with no room for a buffer: the macros' data
  outputs drive up to 472 fF against 64 fF, and a read enable arrives with a
  slew of 5.4 ns, which is the worst setup path. A band of rows along the
  corridor's middle would take repeaters.
- The outer ends of the first pin channel overflow in the global route and
  hold 496 router violations, most of them Metal4 shorts to the macros'
  supply pins.
- The clock tree misses both caps (DR-11): three gating levels, and an
  H-tree below a leaf gate that clocks a whole table bank, put the deepest
  branch at about 3.2 ns before the tree builder pads the others to it.
- Antenna repair is left out of the routing stage, since each round re-routes
  through the congested channel ends; 632 nets break the rule.
- Hold misses in `shift` across the FIFO synchronizers, where both clocks come
  from the tester and their trees differ by up to 2.3 ns, and in `func` at the
  line macros' address and the unpacker's scan inputs.

Known weaknesses that stay:

- The cell count is 45,269 against the planned 32,000 (runs/synth-1). Most of
  the excess is FIFO and table storage in flops that the plan did not count.
- The root gates sit beside their units, not at the centre of the tree as
  planned, because the kit's only scan clock gate cannot drive a wire out to a
  region (runs/cts-1).
- The bench accepts either the overdriven or the passed-through pair, cycle by
  cycle, in the frames whose outcome depends on AXI timing (late fetch, a
  reset of the mem domain). It does not check that such a frame, once passed
  through, stays passed through.
- Four mutants over all modules and one of the control draw survive; two are
  equivalent and three change nothing at the ports (runs/function-2).
- `axi_rlast` is not used: the read master counts beats.
- The project's checks ran on route-1 one by one, not through `make signoff`,
  which has not been run from a clean checkout in this pass.

