release-4: the release run with the two-session ECO stage
==========================================================

``make signoff`` from a clean clone under ``/var/cache``, on a machine of
15 cores and 48 GB, started at 01:33 UTC on 2026-12-22, with experiments of
3 and 4 threads at lower priority beside it (eco-6 to eco-9) and two CI
runs. Its flow differs from release-3's in the ECO stage only: two
sessions, each reading an extraction made in a session of its own
(``flow/eco_repair.tcl``: late clock chains trimmed, buffers beside the
macro pins over their limits, repair of slew, capacitance, setup and hold,
incremental reroute; ``flow/eco.tcl``: diodes, sizing for setup, hold
repair, one reroute, then antenna rounds), with no overflow bar.

Starts
------

- Part 1: ``make -j2 route`` from a clean clone of 17739cd (release 1.1),
  01:33 to 03:08 UTC, 5,710 s. The ECO stage was being rewritten
  meanwhile; synthesis to routing have the same inputs at 17739cd and at
  the commits below, and ``5_route.odb`` equals release-3's byte for byte.
- Part 2, first start: the clone moved to 19216ac (the two-session ECO
  stage) and ``make -j2 signoff SIGNOFF_FLAGS=--record`` started at 03:09
  UTC in the same folder. Make's stage stamps (contents of each stage's
  inputs) left synthesis to routing standing. The first ECO session ran to
  its end (extraction 92 s, session 1,003 s); its ``5_eco1.odb`` equals
  eco-8's byte for byte. The second session, as 19216ac wrote it (design
  repair behind the diodes), was stopped after 3,167 s, in its last
  antenna round, once eco-6 had shown that its design repair took setup
  from -0.17 to -1.78 ns.
- Part 2, second start: the clone moved to 8052006 (no design repair in the
  second session), which changes only ``flow/eco.tcl``; ``make -j2
  signoff SIGNOFF_FLAGS=--record`` started again at 04:22 UTC and redid
  the second ECO session and everything after it.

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
     - 48
     - as release-3
   * - floorplan, scan, grid
     - 4
     - 22
     -
   * - placement
     - 4
     - 445
     - equal to release-3's ``3_place.odb``
   * - clock trees
     - 12
     - 469
     - as release-3
   * - routing
     - 12
     - 4,706
     - equal to release-3's ``5_route.odb``: first global route 5
       overflowing edges, second 41 (42 in all); the detailed route ends at
       0 violations
   * - ECO, first session
     - 12
     - 92 + 1,003
     - extraction of the routed database; 3 delay cells out of the chains
       of ``u_gate_video``'s clones ``u_cell_part_213`` and
       ``u_cell_part_217`` (latest 3.099 and 3.211 ns against the 99th
       percentile, 2.891 ns); 92 buffers beside macro pins (6 pins kept
       none for their slack); design repair 35 buffers on 179 nets, 6
       resized; setup repair 27 resized, pins swapped on 11; hold repair
       112 buffers; 271 cells changed, 566 nets touched; incremental global
       route 2 s; detailed route to 0 violations
   * - ECO, second session (first start, stopped)
     - 12
     - 122 + 3,167
     - as eco-6: 84 buffers on 146 nets behind the diodes; antenna rounds
       459 (467), 31, 5, 2 nets
   * - ECO, second session
     - 12
     - 105 + 3,322
     - extraction of ``5_eco1.odb``; 467 nets over the antenna ratio, 826
       diodes; setup sizing 2 resized, pins swapped on 9; hold repair 9
       buffers; 11 cells changed, 23 nets touched; detailed route to 0
       violations (20 minutes); antenna rounds: 25 nets, 32 diodes; 2 nets,
       2 diodes; 2 nets, 2 diodes; 2 nets left
   * - final
     - 12
     - 100
     - setup -0.76 ns (TNS -0.82 ns), hold +0.106 ns slow and +0.026 ns
       fast at nominal RC; design area 2,521,374 um2 (60%)
   * - GDS
     - 1
     - 13
     -

With the extraction scaled to sign-off's RC corners, the ECO stage read:

.. list-table::
   :header-rows: 1

   * - Figure
     - routed
     - after the first session
     - after the ECO
   * - ``pix_clk`` setup, slow (ns)
     - -0.949
     - -0.156
     - -1.327
   * - ``pix_clk`` hold, slow / fast (ns)
     - +0.005 / -0.063
     - +0.144 / +0.016
     - +0.122 / +0.041
   * - ``mem_clk`` setup / hold, slow (ns)
     - +0.196 / +0.186
     - +0.191 / +0.222
     - +0.184 / +0.225
   * - slew / capacitance misses, slow
     - 82 / 76
     - 28 / 24
     - 29 / 21
   * - ``pix_clk`` late arrival, slow (ns)
     - 2.420 to 3.211
     - 2.420 to 2.977
     - 2.423 to 2.986

The antenna rounds undid most of the first session's setup gain: the net
of ``wire40149``, the last buffer before line macro ``g_slot[2].u_low``'s
``A_ADDR[6]``, took a diode and came back rerouted at 0.253 pF against
0.081 pF (runs/eco-9). A sizing round after the antenna rounds took the
flow's figure back to -0.177 ns in eco-9; it is not in this flow.

The abstract LEF equals the committed one; both Liberty models differ from
release-3's. The models carry ``pix_clk`` insertion 2.048 to 2.605 ns
(slow) and 0.936 to 1.305 ns (fast), ``mem_clk`` 1.327 to 1.719 ns and
0.592 to 0.772 ns.

Sign-off
--------

``signoff run signoff/tcon_od.toml -j 8 --record --out build/signoff/full``,
both modes, slow, typical and fast corners: SIGNOFF FAIL, 25 passed,
failed rebuilt, open antenna, slack, clocks and electrical (each on its
pending row); frozen, levels, faults and record not applicable (record
wrote 18 figures to ``runs/signoff.csv``). The DRC with the kit's extra
rules (862 rules) took 5,469 s of the run and ended at 0 markers. Part 2's
second start took 9,161 s; with part 1 (5,710 s) and the first ECO
session (1,095 s), a clean run of this flow takes 15,966 s, 4 h 26 min.
The stopped second ECO session took another 3,289 s.

Per clock and mode, from the sign-off's timing tables (worst slack; TNS
and the count of missing endpoints where negative):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``pix_clk`` setup
     - ``mem_clk`` setup
     - ``pix_clk`` hold
     - ``mem_clk`` hold
   * - func, slow
     - -1.185 ns (TNS -1.617, 2)
     - +0.236
     - +0.147
     - +0.268
   * - func, typical
     - +1.816
     - +1.127
     - +0.089
     - +0.146
   * - func, fast
     - +2.553
     - +1.656
     - +0.053
     - +0.078
   * - shift, slow / typical / fast
     - +3.433 / +4.488 / +5.076
     - +3.115 / +4.310 / +4.958
     - +0.147 / +0.089 / +0.053
     - +0.268 / +0.146 / +0.078

Recovery and removal are met (``pix_clk`` recovery +0.006 ns at the slow
corner, from ``u_pix_reset.stage_2_reg``); the output ports meet setup and
hold with 0.094 ns or more.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -1.1846 ns in func at the slow corner, 2 of 26,390 endpoints,
       TNS -1.617 ns: ``u_read.u_unpacker.slot_write_slot[1]_reg`` to
       line macro ``g_slot[2].u_low``'s ``A_ADDR[6]`` (-1.185 ns) and
       ``A_ADDR[4]`` (-0.433 ns); the next endpoint has +0.046 ns
       (``tap_words[180]``); hold met at every corner in both modes
   * - electrical
     - slow: 28 slew pins (worst ``g_slot[2].u_low`` ``A_ADDR[6]``, 2.141 ns
       against 0.595 ns), 15 capacitance pins (``wire40161/X``, 368.3 fF
       against 300); typical 4 and 4; fast 2 and 0; no fanout miss
   * - clocks
     - 17 register clock pins over 150 ps at the typical corner (worst
       ``u_input.u_config_registers.shadow_table[585]_reg``, 250 ps); port
       skew met: ``pix_clk`` 0.327 ns at the slow corner (release-3 0.583
       ns), ``mem_clk`` 0.175 ns, no port register over 0.5 ns
   * - antenna
     - 2 nets: ``u_current.stage_valid[2]`` on Metal3 at
       ``u_current._24619__part_154/GATE`` (ratio 235.53) and ``net29826``
       on Metal2 at ``place29825/A`` (214.52), against 200
   * - rebuilt
     - failed: the abstract LEF equals the committed one; the committed
       Liberty models (release-3's) differ from the rebuilt ones in 353
       (slow) and 333 (fast) entries, since the layout changed. The
       models of this run are committed after it.
   * - routing, LVS
     - pass; LVS clean (the SRAMs black boxes)
   * - ir
     - 12.7 mV on VDD (1.06%), 12.9 mV on VSS (1.07%), at most 1.6%
   * - drc
     - 0 markers, 862 rules, 5,469 s; the GDS holds every shape and cell of
       the database
   * - power
     - 88.67 mW (the sign-off's own figure, bench activity)

Project checks
--------------

Run by ``make signoff`` beside the sign-off, on the final netlist and SPEF:

- ``make scan-shift``: 0 mismatches through the 8 chains (longest 1,643);
- ``make fourstate``: 0 of 16 control outputs unknown after reset;
- ``make gating-share``: 98.12% (``pix_clk`` 98.66%, ``mem_clk`` 96.11%);
- ``make workload-power`` (typical corner): full load 89.09 mW (cells
  85.97, SRAMs 3.12, clock network 42.60, leakage 0.026), partial load
  34.12 mW (33.12, 1.00, 18.66), idle 11.08 mW (11.08, 0.002, 8.86); idle
  12.9% and partial load 38.5% of full-load standard-cell power; line macros
  on 19.17% (slots 0 and 1) and 17.54% of the full-load cycles, even-line
  macros on 20.79%, none in idle;
- ``make clock-insertion`` on the final SPEF: ``pix_clk`` slow 2.358 to
  2.870 ns (skew 0.512 ns), fast 1.074 to 1.417 ns (0.343 ns); ``mem_clk``
  slow 1.647 to 1.999 ns (0.352 ns), fast 0.723 to 0.878 ns (0.154 ns).
  PASS: the caps of 3.0 and 0.6 ns are met;
- ``scripts/ir_by_feed.py`` on the sign-off's drop maps: VDD 8.14 / 12.47 /
  8.02 / 11.96 / 12.73 mV, VSS 7.82 / 12.73 / 8.03 / 12.50 / 12.90 mV
  (south-west, south-east, north-west, north-east, centre);
- ``make integration-check``: PASS at both corners; every pin on its edge
  and layer, the models' clock insertion equal to the block's to the
  picosecond, the largest judged difference 3 ps (``mem_rst_n`` setup); the
  earliest clock-to-output up to 98 ps later in the model (``scan_out[5]``,
  not judged); its mutant and ``scan-shift``'s mutant failed as they must,
  and the sign-off's ``mutants`` check passed.

Before and after, class by class
--------------------------------

Sign-off figures at the slow corner unless marked.

.. list-table::
   :header-rows: 1

   * - Class
     - release-2
     - release-3
     - release-4
   * - setup, func
     - -2.88 ns, 30 endpoints, TNS -16.32
     - -0.61 ns, 14 endpoints, TNS -2.44
     - -1.18 ns, 2 endpoints, TNS -1.62
   * - hold, worst of both modes
     - -0.20 ns slow, -0.10 ns fast
     - met slow and typical, -0.064 ns fast
     - met, +0.053 ns fast
   * - slew / capacitance pins
     - 203 / 92
     - 73 / 56
     - 28 / 15
   * - register clock slew, typical
     - 22 pins, 256 ps
     - 16 pins, 227 ps
     - 17 pins, 250 ps
   * - ``pix_clk`` port skew
     - 0.66 ns, 19 registers
     - 0.58 ns, 10 registers
     - 0.33 ns, none
   * - ``pix_clk`` insertion / skew (project script)
     - 2.51 to 3.82 ns / 1.31 ns
     - 2.36 to 3.12 ns / 0.75 ns
     - 2.36 to 2.87 ns / 0.51 ns
   * - antenna nets
     - 4
     - 1
     - 2
   * - power full / idle / partial, standard cells (project script)
     - 86.29 / 11.31 / 33.30 mW
     - 85.89 / 11.09 / 33.05 mW
     - 85.97 / 11.08 / 33.12 mW

What release-4 leaves open, and why: the first ECO session met hold,
brought the late clock chains within the caps and cut the electrical
misses by two thirds, and left setup at -0.16 ns by the flow's extraction.
The antenna rounds then rerouted two macro address nets with a diode each
at three times their load, and nothing after them repairs timing, so
setup came out at -1.18 ns on those two pins. A sizing round after the
antenna rounds, with its own extraction, is the next step (runs/eco-9:
-1.33 to -0.18 ns by the flow's extraction); the clock slew of the
configuration registers and the two antenna nets are unchanged causes.
