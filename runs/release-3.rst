release-3: the release run with the leaf-tree step, Metal5 and the ECO stage's extraction
========================================================================================

One ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
dfe4987 under ``/var/cache``, started at 20:13 UTC on 2026-12-21, on a
machine of 15 cores and 48 GB, with experiments of 3 threads beside it
(eco-2 to eco-5) and two CI runs. Its flow differs from release-2's in
three places: the clock stage puts each leaf tree's first buffer at its
gate (runs/cts-4), the routing stage's repairs estimate Metal5 at the
extraction's capacitance (runs/rc-1), and the ECO stage extracts the routed
database, repairs timing when the route leaves at most 10 overflowing
edges, and runs up to three antenna rounds.

Starts
------

- A first start from a clean clone of ca6132e (the clock and Metal5
  changes) was stopped 27 minutes in, during its routing stage, when the
  ECO stage's change was committed. Its placement and clock stage had
  rebuilt cts-4b's databases: ``3_place.odb`` and ``4_cts.odb`` equal
  cts-4b's byte for byte, though the clock stage ran at 12 threads here and
  at 3 there.
- The run proper, from a clean clone of dfe4987, stopped in its ECO stage
  after 582 s: the first antenna round's detailed route ended on
  ``DRT-1010`` (69 non-orthogonal wires, at the macro pins). The stage had
  extracted the routed database in its own session, and the extraction
  reorders each net's wire in the database (``net1435`` read ``PATH
  (49.10,133.77) (49.10,134.40) PATH (48.96,134.40) ...`` before
  ``extract_parasitics`` and ``PATH (48.96,161.28) ... (49.10,133.77)``
  after it, one session each on the same database).
- Commit 7ce24b7 moves that extraction into a session of its own
  (``flow/extract.tcl``); it changes only the ECO stage's inputs
  (``flow/eco.tcl``, ``flow/extract.tcl``, ``flow/flow.mk``). The clone was
  moved to it and ``make -j2 signoff SIGNOFF_FLAGS=--record`` started again
  in the same folder at 22:12 UTC. Make's stage stamps (contents of each
  stage's inputs) left synthesis to routing standing and redid the ECO
  stage and all after it; those earlier stages have the same inputs at
  dfe4987 and at 7ce24b7.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Result
   * - synthesis
     - 1
     - 54
     - as release-2
   * - floorplan, scan, grid
     - 4
     - 13
     -
   * - placement
     - 4
     - 459
     - equal to release-2's and cts-4b's ``3_place.odb``
   * - clock trees
     - 12
     - 512
     - 155 leaf-tree buffers moved to their gates, 555 delay cells;
       ``pix_clk`` 2.590 to 2.998 ns with placement parasitics; equal to
       cts-4b's ``4_cts.odb``
   * - routing
     - 12
     - 4,425
     - first global route 5 overflowing edges, second 41 (42 in all, at
       most one track over), so the stage's antenna repair was skipped;
       repair at the global route with Metal5 at 1.83e-4 pF/um: 98 slew
       and 60 capacitance misses, 186 buffers; setup repair 201 buffers,
       384 resized; hold repair 15 buffers; setup -0.784 ns, hold
       -0.125 ns (slow) and -0.294 ns (fast) at the second global route;
       the detailed route ends at 0 violations, 6,362,758 um of wire
   * - ECO, first start
     - 12
     - 582
     - stopped on ``DRT-1010`` (above)
   * - extraction of the routed database
     - 12
     - 106
     - ``eco_routed_slow.spef``, ``eco_routed_fast.spef``
   * - ECO
     - 12
     - 3,174
     - timing repair skipped (41 edges against the bar of 10); antenna
       rounds: 457 nets, 758 diodes; 20 nets, 26 diodes; 4 nets, 5
       diodes; 1 net left; the router ends at 0 violations each round
   * - final
     - 12
     - 125
     - setup -0.308 ns (TNS -1.97 ns), hold -0.015 ns slow and -0.096 ns
       fast at nominal RC; design area 2,517,872 um2 (60%)
   * - GDS
     - 1
     - 16
     -

With the extraction scaled to sign-off's RC corners, the ECO stage read on
the routed database ``pix_clk`` setup -0.949 ns, hold +0.005 ns (slow) and
-0.063 ns (fast), ``mem_clk`` setup +0.196 ns, and 82 pins over the slew
limit and 76 over the capacitance limit; after its antenna rounds -0.719
ns, +0.012 and -0.064 ns, +0.187 ns, 72 and 67. On cts-4c, the same clock
stage with release-2's routing stage, the routed database had read -2.139
ns and 159 and 88 misses: the Metal5 estimate took 1.2 ns off the worst
path before any ECO.

The abstract LEF equals the committed one; both Liberty models differ from
release-1's. The models carry ``pix_clk`` insertion 2.053 to 2.839 ns
(slow) and 0.939 to 1.328 ns (fast), ``mem_clk`` 1.327 to 1.721 ns and
0.592 to 0.772 ns.

Sign-off
--------

``signoff run signoff/tcon_od.toml -j 8 --record --out build/signoff/full``,
both modes, slow, typical and fast corners: SIGNOFF FAIL, 25 passed, failed rebuilt, open antenna, slack, clocks and electrical (each on its pending row); frozen, levels, faults and record not applicable (record wrote 18 figures to ``runs/signoff.csv``). The DRC with the kit's extra rules (862 rules) took 5,566 s of the run and ended at 0 markers. The second part of the run (from the ECO stage on) took 9,135 s; the first, to the stopped ECO start, 6,065 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.6125 ns in func at the slow corner, 14 of 26,390 endpoints,
       TNS -2.436 ns, worst ``u_current.od_valid[5]_reg`` to
       ``vout_data[15]_reg``; hold met at the slow and typical corners,
       -0.0636 ns at the fast corner (15 endpoints,
       ``u_current.stage_data[161]_reg`` to ``current_fraction[11]_reg``),
       the same in shift; ``mem_clk`` met
   * - electrical
     - slow: 73 slew pins (worst line macro ``g_slot[2].u_low`` ``A_ADDR[4]``,
       1.695 ns against 0.595 ns), 56 capacitance pins
       (``u_current.vout_data[46]_reg/Q``, 445.5 fF against 300); typical 8
       and 25; fast 2 and 7
   * - clocks
     - 16 register clock pins over 150 ps at the typical corner (worst
       ``u_input.u_config_registers.shadow_table[161]_reg``, 227 ps);
       ``pix_clk`` port skew 0.583 ns, 10 of 162 port registers over 0.5 ns
       (``vout_data[47]_reg`` at 3.043 ns, mean 2.46)
   * - antenna
     - 1 net, ``net29826`` on Metal2 at ``place29825/A``, ratio 214.52
       against 200
   * - rebuilt
     - failed: the abstract LEF equals the committed one; the committed
       Liberty models (release-1's) differ from the rebuilt ones in 1,432
       (slow) and 1,337 (fast) entries, since the layout changed. The
       models of this run are committed after it.
   * - routing, LVS
     - pass; LVS clean (the SRAMs black boxes)
   * - ir
     - 12.7 mV on VDD (1.06%), 12.9 mV on VSS (1.07%), at most 1.6%
   * - drc
     - 0 markers, 862 rules, 5,566 s; the GDS holds every shape and cell of the database

Project checks
--------------

Run by ``make signoff`` beside the sign-off, on the final netlist and SPEF:

- ``make scan-shift``: 0 mismatches through the 8 chains (longest 1,643);
- ``make fourstate``: 0 of 16 control outputs unknown after reset;
- ``make gating-share``: 98.12% (``pix_clk`` 98.66%, ``mem_clk`` 96.11%);
- ``make workload-power`` (typical corner): full load 89.01 mW (cells
  85.89, SRAMs 3.12, clock network 42.59, leakage 0.025), partial load
  34.05 mW (33.05, 1.00, 18.63), idle 11.09 mW (11.09, 0.002, 8.88); idle
  12.9% and partial load 38.5% of full-load standard-cell power; line macros
  on 19.17% (slots 0 and 1) and 17.54% of the full-load cycles, even-line
  macros on 20.79%, none in idle;
- ``make clock-insertion`` on the final SPEF: ``pix_clk`` slow 2.364 to
  3.116 ns (skew 0.752 ns), fast 1.077 to 1.441 ns (0.365 ns); ``mem_clk``
  slow 1.647 to 2.001 ns (0.354 ns), fast 0.723 to 0.879 ns (0.155 ns). It
  fails on insertion and skew, the two pending rows;
- ``scripts/ir_by_feed.py`` on the sign-off's drop maps: VDD 8.13 / 12.46 /
  8.01 / 11.99 / 12.66 mV, VSS 7.82 / 12.73 / 8.02 / 12.55 / 12.87 mV
  (south-west, south-east, north-west, north-east, centre);
- ``make integration-check``: PASS at both corners; every pin on its edge
  and layer, the models' clock insertion equal to the block's within 1 ps,
  the largest judged difference 3 ps (``mem_rst_n`` setup); the earliest
  clock-to-output up to 99 ps later in the model (``scan_out[5]``, not
  judged); its mutant and ``scan-shift``'s mutant failed as they must, and
  the sign-off's ``mutants`` check passed.

Before and after, class by class
--------------------------------

Sign-off figures at the slow corner unless marked.

.. list-table::
   :header-rows: 1

   * - Class
     - release-2
     - cts-4b / cts-4c (no ECO / release-2's ECO)
     - release-3
   * - setup, func
     - -2.88 ns, 30 endpoints, TNS -16.32
     - -2.02 / -2.10 ns
     - -0.61 ns, 14 endpoints, TNS -2.44
   * - hold, worst of both modes
     - -0.20 ns slow, -0.10 ns fast
     - met / -0.03 ns fast
     - met slow and typical, -0.064 ns fast
   * - slew / capacitance pins
     - 203 / 92
     - 151 / 83 and 148 / 78
     - 73 / 56
   * - register clock slew, typical
     - 22 pins, 256 ps
     - 11 pins, 278 ps / 11 pins, 286 ps
     - 16 pins, 227 ps
   * - ``pix_clk`` port skew
     - 0.66 ns, 19 registers
     - 0.56 / 0.57 ns
     - 0.58 ns, 10 registers
   * - ``pix_clk`` insertion / skew (project script)
     - 2.51 to 3.82 ns / 1.31 ns
     - 2.35 to 3.09 ns / 0.74 ns (both)
     - 2.36 to 3.12 ns / 0.75 ns
   * - antenna nets
     - 4
     - 477 / 8
     - 1
   * - power full / idle / partial, standard cells (project script)
     - 86.29 / 11.31 / 33.30 mW
     - not run
     - 85.89 / 11.09 / 33.05 mW

What release-3 leaves open, and why: the Metal5 estimate made the routing
stage's repairs see the load of long Metal5 nets, and took 1.2 ns off the
worst path before any ECO, but the added buffers left the second global
route with 41 overflowing edges, over the ECO stage's bar of 10, so the
ECO's timing repair did not run. eco-5 shows that the incremental reroute
takes 1 s with those edges standing; with the trim of late clock chains,
the repair, an extraction in a session of its own and a sizing round
(eco-3, eco-4), the ECO stage is the next step.
