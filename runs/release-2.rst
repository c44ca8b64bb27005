release-2: the release run
==========================

One ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
f677643 under ``/var/cache``, started at 14:04 UTC on 2026-12-21, on a
machine of 15 cores and 48 GB with a second flow run of 3 threads beside it
(runs/cts-4, cts-4b) and, for its first 20 minutes, a CI run. Make ran the
sign-off command (8 jobs) and the project's checks side by side once the
views were built. Its flow inputs are those of release-1's (synthesis to
routing at 3fe6900, the ECO stage at 4a5a0e7), and it rebuilt the same
databases: every stage's timing and antenna figures, the layout picture and
the three committed views are equal to release-1's (the sign-off's
``rebuilt`` check passed on the views).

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
     - 51
     - 45,269 cells before scan
   * - floorplan, scan, grid
     - 4
     - 15
     -
   * - placement
     - 4
     - 552
     - equal to place-5e
   * - clock trees
     - 12
     - 531
     - 621 delay cells; ``pix_clk`` 2.785 to 3.063 ns with placement
       parasitics, as cts-2
   * - routing
     - 12
     - 4,701
     - first global route 1 overflowing edge; second 76 edges (98 in all),
       so the stage's antenna repair was skipped; setup -2.197 ns and hold
       -0.129 ns (slow), -0.282 ns (fast) at the global route; the detailed
       route ends at 0 violations
   * - ECO, two antenna rounds
     - 12
     - 1,958
     - 483 nets over the ratio, 814 diodes; 26 nets, 34 diodes; 4 nets
       left; the router ends at 0 violations each round
   * - final
     - 12
     - 99
     - setup -2.184 ns (TNS -9.09 ns), hold -0.109 ns slow and -0.191 ns
       fast at nominal RC; design area 2,516,763 um2 (60%)
   * - GDS
     - 1
     - 13
     -

With the extraction scaled to sign-off's RC corners, the ECO stage read
``pix_clk`` setup -2.96 ns, hold -0.235 ns (slow) and -0.085 ns (fast),
``mem_clk`` setup +0.073 ns, and 204 pins over the slew limit and 110 over
the capacitance limit.

Sign-off
--------

``signoff run signoff/tcon_od.toml -j 8 --record --out build/signoff/full``,
both modes, slow, typical and fast corners: SIGNOFF OPEN, 26 passed, open
antenna, slack, clocks and electrical (each on its pending row); frozen,
levels, faults and record not applicable (record wrote 18 figures to
``runs/signoff.csv``). The DRC with the kit's extra rules (862 rules) took
5,874 s of the run and ended at 0 markers. The views stage and the
sign-off's ``rebuilt`` check found the three committed views equal to the
rebuilt ones.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -2.883 ns in func at the slow corner, 30 of 26,390 endpoints,
       TNS -16.32 ns, worst ``u_current.od_valid[5]_reg`` to
       ``vout_data[46]_reg``; hold -0.200 ns slow (10 endpoints,
       ``u_read.u_unpacker.carry[20]_reg`` to ``slot_write_data[52]_reg/SCD``),
       -0.105 ns typical (13), -0.104 ns fast (22,
       ``u_read.u_read_fifo.rd_data[2]_reg`` to ``slot_write_data[34]_reg/D``),
       the same in shift; ``mem_clk`` met
   * - electrical
     - slow: 203 slew pins (worst ``place29637/A``, 3.619 ns against 2.507),
       92 capacitance pins (``place29649/X``, 553.6 fF against 300); typical
       46 and 65 (line macro ``A_ADDR[2]`` at 0.80 ns); fast 24 and 32
   * - clocks
     - 22 register clock pins over 150 ps at the typical corner (worst
       ``u_input.u_config_registers.shadow_table[585]_reg``, 256 ps);
       ``pix_clk`` port skew 0.665 ns, 19 of 162 port registers over 0.5 ns
   * - antenna
     - 4 nets, worst ``u_previous.u_line_buffer.tap_select[4]`` on Metal2,
       ratio 354.5 against 200
   * - drc, lvs, routing
     - 0 markers; clean (0 opens, 0 shorts); 0 violations, 6,404,497 um of
       wire
   * - ir
     - 12.8 mV on VDD (1.064%) and on VSS (1.068%), at most 1.6%
   * - power
     - 88.99 mW at full load, typical corner (internal 63.61, switching
       25.35, leakage 0.025)
   * - goals
     - die 4,314,624 um2; 2 pixels a clock; latency 6 cycles

Project checks
--------------

Run by ``make signoff`` beside the sign-off, on the final netlist and SPEF:

- ``make scan-shift``: 0 mismatches through the 8 chains (6 of 1,643 flops,
  1,337 and 1,336);
- ``make fourstate``: 0 of 16 control outputs unknown after reset;
- ``make gating-share``: 98.12% (``pix_clk`` 98.66%, ``mem_clk`` 96.11%);
- ``make workload-power`` (typical corner): full load 89.41 mW (cells
  86.29, SRAMs 3.12, clock network 42.84, leakage 0.025), partial load
  34.30 mW (33.30, 1.00, 18.82), idle 11.31 mW (11.31, 0.002, 9.09); idle
  13.1% and partial load 38.6% of full-load standard-cell power; line macros
  on 19.17% (slots 0 and 1) and 17.54% of the full-load cycles, even-line
  macros on 20.79%, none in idle;
- ``make clock-insertion``, now on the final SPEF: ``pix_clk`` slow 2.512 to
  3.821 ns (skew 1.309 ns), fast 1.144 to 1.801 ns (0.657 ns); ``mem_clk``
  slow 1.664 to 2.025 ns (0.361 ns), fast 0.737 to 0.891 ns (0.154 ns). It
  fails on insertion and skew, the two pending rows, which makes
  ``make signoff`` end with exit status 2;
- ``make integration-check``: PASS at both corners, its report equal to
  runs/integration-1;
- ``build/signoff/ir_by_feed.txt``: the worst drop by feed point, in the
  integration notes;
- every mutant target failed on its bar, as it must.

The whole run took 13,982 s (3 h 53 min) on this machine.

Before and after, class by class
--------------------------------

Sign-off figures at the slow corner unless marked; signoff-1 is the first
pass on the earlier outline.

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-1 (route-1)
     - signoff-2 (route-2)
     - route-3
     - release-2
   * - setup, func
     - -6.84 ns, 453 endpoints
     - -2.57 ns, 186 endpoints
     - -4.37 ns, 37 endpoints (no ECO)
     - -2.88 ns, 30 endpoints
   * - hold, worst of both modes
     - -0.42 ns func, -2.10 ns shift
     - -0.99 ns, 478 endpoints
     - -0.16 ns slow, -0.07 ns fast
     - -0.20 ns slow, -0.10 ns fast
   * - recovery
     - -2.08 ns
     - -2.24 ns
     - met
     - met
   * - slew / capacitance pins
     - up to 5.4 ns / 472 fF
     - 318 / 138
     - 228 / 98
     - 203 / 92
   * - register clock slew, typical
     - 11 pins, 203 ps
     - 30 pins, 403 ps
     - 21 pins, 254 ps
     - 22 pins, 256 ps
   * - clock fanout over 8
     - 10 buffers
     - 8 pins
     - none
     - none
   * - ``pix_clk`` port skew
     - not measured
     - 0.56 ns
     - 0.66 ns, 29 registers
     - 0.66 ns, 19 registers
   * - ``pix_clk`` insertion / skew (project script)
     - not measured (5.04 ns stock tree, route-1)
     - not measured
     - 2.51 to 3.83 ns / 1.32 ns
     - 2.51 to 3.82 ns / 1.31 ns
   * - antenna nets
     - 632
     - 31
     - 490 (repair skipped)
     - 4
   * - routing / LVS
     - 502 markers, 66 shorts / 1 short
     - clean / clean
     - clean / clean
     - clean / clean
   * - DRC, 862 rules
     - not finished
     - 0 markers
     - not run
     - 0 markers
   * - IR drop VDD / VSS
     - 1.03% / 1.04%
     - 1.03% / 1.06%
     - not run
     - 1.06% / 1.07%
   * - power full / idle / partial, standard cells (project script)
     - 88.77 / 16.31 / 38.24 mW
     - as route-1
     - 86.31 / 11.32 / 33.31 mW
     - 86.29 / 11.31 / 33.30 mW

What the release leaves open, and why: the routing stage repairs at the
global route, and the second global route still overflows in the second pin
channel (76 edges), so nets there are routed longer than their repair saw,
and antenna repair waits for the ECO stage. No timing repair runs after the
detailed route (eco-1: a repair with a full reroute made setup worse, and an
incremental reroute stalls while overflow stands). Run cts-4 reaches the
cause: the leaf gates' first buffers, placed by the tree builder at their
gates, are legalized up to 300 um away; moved back, the second global route
overflows on 2 edges and the routed block (cts-4b, no ECO) has setup
-2.02 ns, no hold miss and ``pix_clk`` 2.35 to 3.09 ns. It came after the
release's flow was fixed and is the next step.
