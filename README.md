# tcon_od

`tcon_od` is the overdrive reference path of a 1080p120 TV timing controller,
in IHP SG13G2. Two RGB pixels a clock arrive at 148.5 MHz, meet the same
pixels of the previous frame in a 9x9 overdrive table, and leave bilinearly
overdriven six cycles later. The previous frame is kept as a compressed
half-height reference (adaptive quantization for luma, block truncation for
chroma, 96 bits per eight pixels) in an external frame store, written and read
over two AXI4 masters at 166 MHz. The block is one flat level with ten
256x48 line-buffer macros and two 256x64 even-line macros (`TAPS` = 4).

Release 1.4. The block is built from RTL to GDS and its hand-off views, and
it is not signed off: the misses below stand in `signoff/pending`, each with
its figure and run. The layout and the views are of the RTL at a7a7f6b. The
RTL has since been mended at 0e6da8e (function-6), and no layout of that RTL
exists yet (see Status).

![Routed layout](runs/release-7.png)

The released layout (run release-7) on the frozen outline of 2,544 x 1,696
um, cells coloured by unit: the line-buffer array in the north with rows for
its capture and driver cells in the pin channels and the corridor between
its two columns, the read and write paths with their FIFOs in the
north-west, the encoder above its two macros on the south edge with the
south pins in the gap between them, the decoders, filter and converter in
the band south of the array, and the overdrive table and interpolation along
the east edge.

## Targets and results

Each figure names the run that made it; runs/ has the records. Release-7 is
the release run, on the RTL as function-5 mended it (commit a7a7f6b), not on
the RTL of this checkout: the
flow to `5_eco2.odb` from the RTL, the ECO stage's third session at d5aa7e9
(registers with late-slewing clock pins moved beside their clock drivers,
leaf clock buffers only within the clock's arrival window, slow-edged drivers
on near-failing paths sized up or buffered), the final stage and the views,
then `make -j2 signoff SIGNOFF_FLAGS=--record` at f741915 (runs/release-7
gives each step). The flow of this checkout is the run's with one more step
(see Status). The function-level rows are of this checkout's RTL.
Release-7 meets the `pix_clk` insertion cap that release-6 missed, but it is
worse than release-6 in setup, slew and capacitance, register clock slew and
`mem_clk` skew, and it still misses the `pix_clk` skew cap (see Status).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained rate, full load | 2.0 pixels a clock | 2.000 | function-6 (bench `full_load`); release-7 (sign-off `goals`) |
| latency, input to output | at most 6 cycles | 6 | function-6; release-7 |
| bench runs against the model | all pass | 12 of 12, with the overdrive rule checked over the frame | function-6 (sign-off `bench` 16 of 16) |
| line and branch coverage | 90% each | 99.72% and 99.03% | function-6 |
| mutants caught, all modules / control | 85% / 70% | 90.0% / 95% (27 of 30, 19 of 20) | function-6 |
| cells at synthesis (`TAPS` 4) | about 32,000 | 48,554 cells, 45,648 without buffers and ties, 43% over | release-7 (sign-off `size`) |
| outline | 3:2, at most 4,314,624 um2 | 2,544 x 1,696 um, 4,314,624 um2 | release-7 (sign-off `goals`) |
| design area | | 2,522,052 um2 (cells 1,627,192, macros 894,860), 60.3% of the core | release-7 |
| global route overflow | none before detailed routing | none at routing; 4 gcells over by one track each in placement's estimate | release-7 |
| router violations | none | 0, after each of the ECO stage's detailed routes too | release-7 |
| setup slack, slow corner, `func` | not negative | -0.131 ns on 4 of 26,717 endpoints (-0.246 ns in all), worst `u_previous.u_line_buffer.tap_words[174]_reg` on `pix_clk`, `u_write.u_axi_write_master.lines_before[3]_reg` at -0.078 ns on `mem_clk`; +0.941 ns typical, +1.514 ns fast; `shift` met (+2.995 ns slow) | release-7 (sign-off `slack`) |
| hold slack, all corners and modes | not negative | met: worst +0.058 ns at the fast corner, +0.119 ns typical, +0.166 ns slow, both modes | release-7 (sign-off timing tables) |
| slew and capacitance | kit limits | 13 pins over the slew limit and 5 over the capacitance limit at the slow corner, 3 over the capacitance limit at the typical corner | release-7 (sign-off `electrical`) |
| `pix_clk` insertion delay, slow corner (maximum RC) | at most 3.0 ns | 2.366 to 2.992 ns | release-7 (`make clock-insertion`) |
| `pix_clk` skew, slow corner (maximum RC) | at most 0.6 ns | 0.626 ns: missed (0.302 ns at the fast corner, minimum RC) | release-7 |
| `mem_clk` insertion and skew, slow corner | | 1.714 to 2.073 ns, skew 0.359 ns | release-7 |
| register clock slew, typical corner | at most 150 ps | 234 ps (7 pins) | release-7 (sign-off `clocks`) |
| port skew | at most 0.5 ns | 0.36 ns at most (release-6: 0.16 ns) | release-7 (sign-off `clocks`) |
| antenna | no violation | none | release-7 (sign-off `antenna`) |
| DRC, kit deck with its extra rules | no marker | 0 markers (40 minutes) | release-7 (sign-off) |
| LVS | clean | clean | release-7 (sign-off) |
| static IR drop, five feed points a rail | at most 1.6% at full-load power | 12.9 mV on VDD (1.08%), 12.9 mV on VSS (1.08%) | release-7 (sign-off) |
| power, full / partial / idle load | | 88.45 / 34.53 / 10.63 mW, of which SRAMs 3.12 / 1.00 / 0.002 mW (typical corner) | release-7 (`make workload-power`) |
| idle / partial-load standard-cell power | at most 15% / 45% of full load | 12.5% / 39.3% (10.63 and 33.52 of 85.33 mW) | release-7 |
| line macro enable duty, full load | at most 30% | 19.17% (even-line banks 20.79%); none enabled in idle | release-7 |
| flops behind a clock gate | at least 90% | 98.09% (12,446 of 12,688) | release-7 (`make gating-share`) |
| scan shift through all eight chains | no mismatch | 0 mismatches, chains of 1,665 and 1,664 (pix) and 1,350 and 1,349 (mem) | release-7 (`make scan-shift`) |
| control outputs known after reset (four-state) | none unknown | 0 of 16 | release-7 (`make fourstate`) |
| views against the routed block | within 10 ps | within 1 ps at both corners; every pin on its edge and layer | release-7 (`make integration-check`) |
| flow and sign-off run time | about five hours | the flow about 70 min (routing 18, the ECO stage 43 in three sessions, 12 threads), the sign-off 41 min at 8 jobs beside the project's checks | release-7 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; slack, electrical and clocks open, each in `signoff/pending` (a first run at 495222b failed grid on two registers left flipped by the ECO stage, since mended) | release-7 |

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
status while any check misses its bar. In the release run (release-7)
synthesis took under a minute, placement 4 minutes (4 threads), the clock
stage 4, routing 18, and the ECO stage 43 in its three sessions with their
extractions (12 threads); in the sign-off at 8 jobs the DRC alone ran
40 minutes (runs/release-7). Other targets: `make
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

Release 1.4. The RTL is frozen at the sources of commit 0e6da8e
(specification, RTL freeze): the sources frozen at 78a3053 with the three
mends of function-4 and those of function-5 and function-6, each with its
reason in its commit. Priming reads a line of a record whose outcome is still due only
after that line's write response. A restart of a stopped previous path
fetches from line 0. Frame and line events reach the write packer behind the
encoder's words, and a cut line sets `stat_write_overrun` once. When a
buffer is opened again before the outcome of the frame that last used it
arrives, that outcome and its line answers are dropped, however many are
due, and each record is judged by its own frame's responses. Each mend has a
bench run that fails on the RTL before it (`prime_order`, `restart`,
`line_events`; `write_stall` follows the new priming rule), and the bench
frame store makes write data visible only at its response (runs/function-4,
runs/function-5). A frame that ends behind a waiting frame end mark gets no
mark of its own, and the frame controller expects no outcome for it, so a
write stall over any number of frames leaves the pairing of outcomes with
records exact. The last part of `write_stall`, a write stall of 19.2 us over
13 frames of 8 x 2, fails on the RTL before that mend (runs/function-6).

That mend is in no layout. A run from 0e6da8e with release-7's flow placed
the block much worse than release-7 (-0.883 ns of setup after placement
against +0.018 ns, 207 overflowing gcells against 4, -1.222 ns after the
clock stage against -0.152 ns) and was stopped in routing. Its placement had
strung 17 rebuffer cells along one path and its clock stage series of up to
31; with those taken out the placement and clock stage reached -0.775 and
-1.041 ns, and the run was stopped again (runs/place-6). The layout, the
committed views and every layout figure in this file are therefore
release-7's, of the RTL at a7a7f6b, whose write packer still loses frame end
marks in a write stall over four or more frames. `make signoff` on this
checkout builds a new layout from 0e6da8e, whose figures no run has
measured.

The checkout builds release-7's flow with one step added: after each setup
repair of placement, the clock stage and routing, every series of four or
more rebuffer cells is taken out and setup is repaired again without
buffering (`flow/rebuffer.tcl`, runs/place-6). No run has taken it past the
clock stage. Release-7's flow is release-6's with a new third session of the
ECO stage. A register whose clock pin slews late moves beside
its leaf clock driver where its data paths keep 1.0 ns of setup slack and
the driver's arrival keeps the sink inside the window that the `pix_clk`
caps leave; the others get leaf clock buffers only where the group's latest
arrival plus 0.2 ns stays in that window, and a buffer legalized more than
40 um from its place is taken out. Drivers with edges over 0.8 ns on paths
within 0.05 ns of setup are sized up or buffered. The third session as
release-6, eco-10 and eco-11 ran it is kept in `runs/release-6-eco_close.tcl`,
`runs/eco-10.tcl` and `runs/eco-11.tcl`, outside the build and CI; they ran
at commits a5f9fe4, ccd8731 and 7781578. A closing round after the third
session, which moved late clock pins to nearer leaves and let neighbours
shift for sized and added cells in the full pin channels, made every
`pix_clk` figure worse on release-7's database and is not in the flow
(`runs/eco-12.tcl`, runs/eco-12). The committed views are
release-7's, which its sign-off's `rebuilt` check held equal to the ones it
rebuilt.

Release-7's sign-off ends SIGNOFF OPEN: 27 checks pass, among them DRC with
the kit's extra rules (0 markers), LVS, grid, routing, IR, power, antenna,
crossings, equivalence, gate-level simulation and the bench, and slack,
clocks and electrical stay open. A first run had failed grid on two
registers that the ECO stage's clock step left flipped in their rows,
which d5aa7e9 mended before the layout was rebuilt. Of the project's checks, the clock
insertion check meets the insertion cap and misses the skew cap at maximum
RC, and every other check meets its bar. It is not signed off.

Release-7 holds neither release-6's setup, electrical and clock slew figures
nor release-5's register clock slew, and misses the `pix_clk` skew cap, and
no later layout repairs that. The
RTL mend needed a new
run from the RTL, whose routing and first two ECO sessions left -0.238 ns
of setup where release-6's had left -0.017 ns, and the third session's new
steps fixed the worst of that path but not the line-buffer gates in the
full pin-channel rows. What is open, each in `signoff/pending` with its
figure and attempts:

- Setup: -0.131 ns in `func` at the slow corner on 4 endpoints (release-6:
  -0.003 ns on 1). The worst, `u_previous.u_line_buffer.tap_words[174]_reg`,
  is behind line-buffer gate `_13881_` (sg13g2_nand3_1) in a pin-channel
  row, whose repair buffer the legalizer put 340 um away, since those rows
  have no free site. The `mem_clk` path from `axi_bvalid` through the write
  master's line-answer counters misses too (-0.078 ns at sign-off, -0.115 ns
  by the flow's extraction; release-6 met).
- Slew and capacitance: 13 and 5 pins at the slow corner and 3 capacitance
  pins at the typical corner (release-6: 6 and 4, none at typical). The worst
  slew is that buffer's input (2.94 ns against 2.507 ns). Two of the
  capacitance misses are shadow-table registers, one of them moved by the
  clock step, whose move checks setup slack but not the load it adds.
- Clock insertion and skew: `pix_clk` 2.366 to 2.992 ns at maximum RC, so
  the 3.0 ns cap is met, but the skew is 0.626 ns against 0.6 ns. The
  earliest sink is a line macro's clock pin and the latest a `vout_data`
  register on the video clock gate's leaf, which the third session did not
  touch. After the second session the span was already 2.371 to 2.965 ns.
  `mem_clk` has no cap; its skew rose to 0.359 ns (release-6: 0.205 ns).
- Clocks: 7 register clock pins over 150 ps of slew at the typical corner,
  worst 234 ps at `u_current.current_fraction[20]_reg` (release-6: 4 pins,
  242 ps; release-5: 1 pin, 208 ps). Six of them have too little setup slack
  to move beside their driver, two found no room nearer than 329 um, and a
  leaf buffer would take their late sinks past the insertion window. Port
  skew is met.
- The cell count is 45,648 against the planned 32,000. Most of the excess is
  FIFO and table storage in flops that the plan did not count.
- Three mutants over all modules and one of the control draw survive; each
  is argued equivalent at the ports in runs/function-3. The catch of the
  outcome FIFO's pointer mutant by `write_stall` rests on its entry count
  and a margin of two edges (runs/function-4). The count of outcomes to be
  dropped rests on a derived bound of at most 40 due frames (one frame end
  mark in the packer, 32 in the write FIFO, one in the write master, four in
  the outcome FIFO and two open records) against its limit of 63, and no
  run drives it near that bound (runs/function-5, runs/function-6).
- The pin-channel rows between the line macros are 96 to 100% full after
  release-7's third ECO session (runs/eco-12). No ECO can size up or add a
  cell there without shifting its neighbours, which rerouted clock and
  signal nets worse than before. The same rows held 72 to 95% after
  release-7's placement and 92 to 98.5% after its clock stage. The misses
  in those channels need room kept there through the clock stage, which no
  run has tried.
- In a copy of the bench built at `TAPS` 6 outside the project, `late_fetch`
  fails with one flag mismatch (cycle 8778: the model expects
  `stat_late_fetch`, the design reports `stat_overdrive`), with and without
  function-6's change. The project's bench runs at `TAPS` 4 only, since
  sign-off does not let it override the design's parameters. The cause has
  not been looked into (runs/function-6).
- The vertical blanking that priming needs (interface, about 1,050 cycles at
  a width of 1920 and 300 at 512) is derived in the specification, not
  measured on the bench.
- An overflow of the write FIFO fails the record of the frame it abandons,
  through the buffer that the packer took at that frame's begin. Two written
  frames of about twelve cycles each (height 2, width 8) after a stall past
  the budget could reopen that buffer before the overflow is reported. No
  run covers this.
- The flow's RC corners scale the nominal extraction's resistance and
  capacitance by 1.11 and 0.89, while the sign-off notes that its
  maximum and minimum RC for this kit's rules are the capacitance times 1.12
  and 0.88. The flow's corner figures, the insertion check's among them, can
  therefore differ a little from sign-off's. No run has measured by how much.
- `axi_rlast` is not used: the read master counts beats.
- The models' earliest clock-to-output is up to 132 ps later than the
  block's (`scan_out[1]` at the slow corner, release-7's integration check).
  The chip must allow for it in hold at the formatter and the memory
  controller.
