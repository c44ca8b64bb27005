release-1: the first make signoff from a clean checkout, cut off in sign-off
===========================================================================

``make -j2 signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` in a clean clone
under ``/var/cache``, in two parts:

- commit 3fe6900, from synthesis through the routing stage; make was then
  stopped, since the ECO stage of that commit (repair with a full reroute)
  had made setup worse on route-3's database (runs/eco-1);
- commit 4a5a0e7 in the same clone (the ECO stage as antenna rounds only;
  synthesis to routing unchanged, so make kept their databases), from the
  ECO stage to the end.

The machine was shut down while the sign-off command was still running (DRC,
power, drop and gate-level checks not finished), and its build folder went
with it. The figures below were read from the run's logs and reports before
that; runs/signoff.csv was not renewed by it. Its views, picture and
integrator's check were copied out in time: ``views/`` (the committed
views), the layout picture and runs/integration-1. The release run that
replaces it is release-2.

Flow, times at the pinned thread counts (4 for placement, 12 later):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 63
     - 45,269 cells before scan, as synth-1
   * - placement
     - 612
     - equal to place-5e
   * - clock trees
     - 494
     - equal to cts-2
   * - routing
     - 5,396
     - first global route 1 overflowing edge, second 76 (98 in all);
       antenna repair skipped by the stage, router ends clean
   * - ECO (antenna rounds)
     - 2,628
     - 483 nets over the ratio, 814 diodes; then 26 nets, 34 diodes; 4 nets
       left
   * - final
     - 185
     - design area 2,516,763 um2 (60% of the core)
   * - GDS
     - 24
     -

The ECO stage's own timing with the extraction scaled to sign-off's RC
corners: ``pix_clk`` setup -2.96 ns, hold -0.235 ns (slow) and -0.085 ns
(fast), ``mem_clk`` setup +0.073 ns; 204 pins over the slew limit, 110 over
the capacitance limit. The final stage at nominal RC: setup -2.184 ns (TNS
-9.09 ns), hold -0.109 ns slow and -0.191 ns fast.

Sign-off checks that had ended when the machine stopped:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - lock, design, size, bench, structure, placement, crossings, grid,
       parasitics, corners, equiv, exceptions, sdc, coverage, lvs (11 of 11)
   * - OPEN (pending row)
     - antenna: 4 nets, worst ``u_previous.u_line_buffer.tap_select[4]`` on
       Metal2 at a ratio of 354
   * - OPEN (pending row)
     - electrical: slow corner 203 pins over the slew limit (worst
       ``place29637/A``, 3.619 ns) and 92 over the capacitance limit (worst
       553.6 fF); typical 46 and 65; fast 24 and 32
   * - OPEN (pending row)
     - slack: ``func`` setup at the slow corner -2.883 ns over 30 endpoints,
       TNS -16.32 ns; worst path ``u_current.od_valid[5]_reg`` through two
       ``sg13g2_buf_1`` placement buffers (146 and 313 fF), an ``a22oi_1``
       and an ``inv_1`` driving 483 fF to ``vout_data[46]_reg``; hold -0.200 ns
       at the slow corner (10 endpoints, the unpacker's ``slot_write_data``
       scan inputs), -0.105 ns typical (13), -0.104 ns fast (22), in both
       modes
   * - not ended
     - clocks, drc, routing, power, ir, gatesim, mutants and the rest

The project's checks, run beside the sign-off:

- ``make scan-shift``: 0 mismatches over the 8 chains (1,643, 1,337 and
  1,336 flops);
- ``make fourstate``: 0 of 16 outputs unknown;
- ``make gating-share``: 98.12% of register clock pins gated (``pix_clk``
  98.66%, ``mem_clk`` 96.11%);
- ``make workload-power`` (typical corner, SPEF): full load 89.41 mW (cells
  86.29, SRAMs 3.12, clock tree 42.84, leakage 0.025), partial load 34.30 mW
  (33.30, 1.00, 18.82), idle 11.31 mW (11.31, 0.002, 9.09); idle 13.1% and
  partial load 38.6% of full-load standard-cell power; line macros enabled
  on 19.17% of full-load cycles at most, even-line macros on 20.79%, none in
  idle;
- ``make clock-insertion`` read no SPEF in this run, since the target took
  its parasitics from placement unless given one (2.765 to 3.305 ns, not a
  routed figure). Run again by hand with the final SPEF: ``pix_clk`` slow
  2.512 to 3.821 ns (skew 1.309 ns), fast 1.144 to 1.801 ns (0.657 ns);
  ``mem_clk`` slow 1.664 to 2.025 ns (0.361 ns), fast 0.737 to 0.891 ns
  (0.154 ns). The target now reads the final SPEF by default;
- every mutant target failed as it must.

The layout picture of the final database is ``release-2.png``: release-2
rebuilt the same final database, and its picture and views are equal to
release-1's byte for byte.
