# tcon_od

`tcon_od` is the overdrive reference path of a 1080p120 TV timing controller,
in IHP SG13G2. Two RGB pixels a clock arrive at 148.5 MHz, meet the same
pixels of the previous frame in a 9x9 overdrive table, and leave bilinearly
overdriven six cycles later. The previous frame is kept as a compressed
half-height reference (adaptive quantization for luma, block truncation for
chroma, 96 bits per eight pixels) in an external frame store, written and read
over two AXI4 masters at 166 MHz. The block is one flat level with ten
256x48 line-buffer macros and two 256x64 even-line macros (`TAPS` = 4).

Release 1.3. The block is built from RTL to GDS and its hand-off views, and
it is not signed off: the misses below stand in `signoff/pending`, each with
its figure and run.

![Routed layout](runs/release-6.png)

The released layout (run release-6) on the frozen outline of 2,544 x 1,696
um, cells coloured by unit: the line-buffer array in the north with rows for
its capture and driver cells in the pin channels and the corridor between
its two columns, the read and write paths with their FIFOs in the
north-west, the encoder above its two macros on the south edge with the
south pins in the gap between them, the decoders, filter and converter in
the band south of the array, and the overdrive table and interpolation along
the east edge.

## Targets and results

Each figure names the run that made it; runs/ has the records. Release-6 is
the release run, on the RTL as function-4 mended it (commits 5fd716f and
69ed638): the flow to `5_eco2.odb` at 69ed638, the ECO stage's third session at a5f9fe4,
the final stage with SPEFs at sign-off's RC corners and the views at
59e4983, then `make -j2 signoff SIGNOFF_FLAGS=--record` at ef8bc3c and the
sign-off alone again at cde15ac (runs/release-6 gives each step). The flow
inputs of this checkout are those of the run, and only the synthesis stamp
has changed form since (ccb66f6). Release-6's first sign-off failed
crossings on the configuration only (the outcome FIFO is two bits wide
now), which b6b31c5 mended. Eco-11 then took out the clock buffers that the
legalizer had put far from their registers. It met the insertion caps but
lost 0.24 ns of setup, so it was reverted and had no sign-off run
(runs/eco-11).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained rate, full load | 2.0 pixels a clock | 2.000 | function-4 (bench `full_load`); release-6 (sign-off `goals`) |
| latency, input to output | at most 6 cycles | 6 | function-4; release-6 |
| bench runs against the model | all pass | 12 of 12, with the overdrive rule checked over the frame | function-4; sign-off `bench` 16 of 16 in release-6 |
| line and branch coverage | 90% each | 99.58% and 98.86% | function-4 |
| mutants caught, all modules / control | 85% / 70% | 90.0% / 95% (27 of 30, 19 of 20) | function-4 |
| cells at synthesis (`TAPS` 4) | about 32,000 | 48,548 cells, 45,641 without buffers and ties, 43% over | release-6 (sign-off `size`) |
| outline | 3:2, at most 4,314,624 um2 | 2,544 x 1,696 um, 4,314,624 um2 | release-6 (sign-off `goals`) |
| design area | | 2,519,673 um2 (cells 1,624,813, macros 894,860), 60.3% of the core | release-6 |
| global route overflow | none before detailed routing | none, at placement and at routing | release-6 |
| router violations | none | 0, after each of the ECO stage's detailed routes too | release-6 |
| setup slack, slow corner, `func` | not negative | `pix_clk` -0.003 ns (1 endpoint, `u_previous.u_line_buffer.tap_words[271]_reg`); every other endpoint met | release-6 (sign-off `slack`) |
| hold slack, all corners and modes | not negative | met: worst +0.021 ns at the fast corner, +0.120 ns typical, +0.250 ns slow, both modes | release-6 (sign-off timing tables) |
| slew and capacitance | kit limits | 6 pins over the slew limit and 4 over the capacitance limit at the slow corner, none at the others | release-6 (sign-off `electrical`) |
| `pix_clk` insertion delay, slow corner (maximum RC) | at most 3.0 ns | 2.401 to 3.026 ns: missed | release-6 (`make clock-insertion`) |
| `pix_clk` skew, slow corner (maximum RC) | at most 0.6 ns | 0.625 ns: missed (0.252 ns at the fast corner, minimum RC) | release-6 |
| `mem_clk` insertion and skew, slow corner | | 1.726 to 1.931 ns, skew 0.205 ns | release-6 |
| register clock slew, typical corner | at most 150 ps | 242 ps (4 pins) | release-6 (sign-off `clocks`) |
| port skew | at most 0.5 ns | 0.16 ns at most (0 of 162 `pix_clk` and 0 of 226 `mem_clk` port registers over) | release-6 (sign-off `clocks`) |
| antenna | no violation | none | release-6 (sign-off `antenna`) |
| DRC, kit deck with its extra rules | no marker | 0 markers (862 rules, 50 minutes) | release-6 (sign-off) |
| LVS | clean | clean | release-6 (sign-off) |
| static IR drop, five feed points a rail | at most 1.6% at full-load power | 12.4 mV on VDD (1.03%), 12.7 mV on VSS (1.06%) | release-6 (sign-off) |
| power, full / partial / idle load | | 88.50 / 34.48 / 10.80 mW, of which SRAMs 3.12 / 1.00 / 0.002 mW (typical corner) | release-6 (`make workload-power`) |
| idle / partial-load standard-cell power | at most 15% / 45% of full load | 12.6% / 39.2% (10.79 and 33.48 of 85.38 mW) | release-6 |
| line macro enable duty, full load | at most 30% | 19.17% (even-line banks 20.79%); none enabled in idle | release-6 |
| flops behind a clock gate | at least 90% | 98.14% (12,447 of 12,683) | release-6 (`make gating-share`) |
| scan shift through all eight chains | no mismatch | 0 mismatches, chains of 1,664 (pix) and 1,350/1,349 (mem) | release-6 (`make scan-shift`) |
| control outputs known after reset (four-state) | none unknown | 0 of 16 | release-6 (`make fourstate`) |
| views against the routed block | within 10 ps | within 2 ps at both corners; every pin on its edge and layer | release-6 (`make integration-check`) |
| flow and sign-off run time | about five hours | 2 h 17 min: the flow 81 min (routing 19, the ECO stage 52 in three sessions, 12 threads), the sign-off 56 min at 8 jobs beside the project's checks | release-6 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; slack, electrical and clocks open, each in `signoff/pending` (the first run failed crossings on the configuration, since mended) | release-6 (second sign-off at cde15ac) |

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
status while any check misses its bar. In the release run (release-6)
synthesis took under a minute, placement 4 minutes (4 threads), the clock
stage 4, routing 19, and the ECO stage 52 in its three sessions with their
extractions (12 threads); in the sign-off at 8 jobs the DRC alone ran 50
minutes (runs/release-6). Other targets: `make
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

Release 1.3. The RTL is frozen at the sources of commit 69ed638
(specification, RTL freeze): the sources frozen at 78a3053 with the three
mends of function-4, each with its reason in its commit. Priming reads a line
of a record whose outcome is still due only after that line's write response.
A restart of a stopped previous path fetches from line 0. Frame and line
events reach the write packer behind the encoder's words, and a cut line sets
`stat_write_overrun` once. Each mend has a bench run that fails on the frozen
RTL (`prime_order`, `restart`, `line_events`; `write_stall` follows the new
priming rule), and the bench frame store makes write data visible only at its
response (runs/function-4).

The checkout builds release-6's flow. It is release-5's, with the ECO stage
in three sessions, and two changes: placement writes an empty congestion
report when the router writes none, and the final stage writes SPEFs at
sign-off's RC corners, from which the Liberty models and `make
clock-insertion` take their own corner's. The ECO stage's third session as
eco-10 and eco-11 ran it is kept in `runs/eco-10.tcl` and `runs/eco-11.tcl`,
outside the build and CI. They ran at commits ccd8731 and 7781578. The
committed views are release-6's, which its sign-off's `rebuilt` check held
equal to the ones it rebuilt.

Release-6's sign-off ends SIGNOFF OPEN: 27 checks pass, among them DRC with
the kit's extra rules (0 markers), LVS, routing, IR, power, antenna,
crossings, equivalence, gate-level simulation and the bench, and slack,
clocks and electrical stay open. Its first run had failed crossings on the
configuration (the outcome FIFO entry still named one-bit storage), which
b6b31c5 mended before the second. Of the
project's checks, the clock insertion check misses both caps at maximum RC,
and every other check meets its bar. It is not signed off.

What is open, each in `signoff/pending` with its figure and attempts:

- Setup: -0.003 ns in `func` at the slow corner on 1 endpoint,
  `u_previous.u_line_buffer.tap_words[271]_reg`. Its line-buffer gate
  `_14347_` (sg13g2_nand3_1) sits in a pin-channel row and drives that
  register alone, 329 um south across the line macros, unbuffered
  (runs/release-6).
- Slew and capacitance: 6 and 4 pins at the slow corner, none at the others.
  The worst are that gate's output and its register's D (2.64 ns against
  2.51 ns), a buffer at 303 fF against 300 fF, and a line macro's data
  output at 66.6 fF against 64 fF.
- Clock insertion and skew: `pix_clk` 2.401 to 3.026 ns and 0.625 ns at
  maximum RC, against 3.0 and 0.6 ns. The three latest sinks sit behind two
  clock leaf buffers of the ECO stage's third session. One is at the middle
  of a group spread over 460 um in y, and the legalizer put the other 350 um
  from its registers, beyond a full pin-channel row. After the second
  session the figure was 2.402 to 2.983 ns. Eco-11 took such buffers out and
  met both caps, but setup fell to -0.277 ns by the flow's extraction, so it
  was reverted.
- Clocks: 4 register clock pins over 150 ps of slew at the typical corner
  (242 ps, `u_input.u_config_registers.shadow_table[441]_reg`, behind the
  first of those buffers); port skew is met.
- The cell count is 45,641 against the planned 32,000. Most of the excess is
  FIFO and table storage in flops that the plan did not count.
- Three mutants over all modules and one of the control draw survive; each
  is argued equivalent at the ports in runs/function-3. No bench run reaches
  the frame controller's branch that drops the outcome of a buffer reopened
  before its old outcome arrived. The catch of the outcome FIFO's pointer
  mutant by `write_stall` rests on its entry count and a margin of two edges
  (runs/function-4).
- The vertical blanking that priming needs (interface, about 1,050 cycles at
  a width of 1920 and 300 at 512) is derived in the specification, not
  measured on the bench.
- An overflow of the write FIFO fails the record of the frame it abandons,
  through the buffer that the packer took at that frame's begin. Two written
  frames of about twelve cycles each (height 2, width 8) after a stall past
  the budget could reopen that buffer before the overflow is reported. No
  run covers this.
- The flow's RC corners scale the nominal extraction's resistance and
  capacitance by 1.11 and 0.89, while release-6's sign-off notes that its
  maximum and minimum RC for this kit's rules are the capacitance times 1.12
  and 0.88. The flow's corner figures, the insertion check's among them, can
  therefore differ a little from sign-off's. No run has measured by how much.
- `axi_rlast` is not used: the read master counts beats.
- The models' earliest clock-to-output is up to 135 ps later than the
  block's (`scan_out[1]` at the slow corner, release-6's integration check).
  The chip must allow for it in hold at the formatter and the memory
  controller.
