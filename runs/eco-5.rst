eco-5: late clock chains trimmed and the repair, on release-3's route
=====================================================================

eco-3's first round (delay cells out of late clock chains, then the repair
with the routed wires extracted, the incremental reroute and the detailed
route) on release-3's routed database (``5_route.odb``), whose second
global route had left 41 overflowing edges (42 in all, at most one track
over on any edge), with the extraction that release-3's ECO stage read
(``eco_routed_slow.spef``, ``eco_routed_fast.spef``). Scratch script in the
build folder, 3 threads, beside release-3's ECO stage. No sizing round and
no antenna round followed.

- Trim: 3 delay cells out, from the chains of ``u_gate_video``'s clones
  ``u_cell_part_213`` (latest 3.099 ns) and ``u_cell_part_217`` (3.211 ns),
  against the 99th percentile of ``pix_clk``, 2.891 ns.
- Repair: 67 slew and 138 capacitance misses, 57 buffers on 200 nets, 6
  resized; setup repair resized 27 cells and swapped pins on 11; hold
  repair inserted 110 buffers.
- 199 cells changed (largest move 370 um), 452 nets touched; the
  incremental global reroute took 1 s with the route's 41 edges standing,
  so the ECO stage's bar of 10 edges, which skipped the repair in
  release-3, is not needed for the reroute.
- Detailed route: 2,683 violations after the first pass, then 290, 258
  and 0, in 49 minutes at 3 threads.

.. list-table:: Scaled extraction, the flow's figures (not sign-off's)
   :header-rows: 1

   * - Figure
     - release-3, routed
     - release-3, after its ECO (antenna rounds only)
     - eco-5
   * - ``pix_clk`` setup, slow (ns)
     - -0.949
     - -0.719
     - -0.167 (the filter's ``product[146]`` to ``out_samples[9]``)
   * - ``pix_clk`` hold, slow / fast (ns)
     - +0.005 / -0.063
     - +0.012 / -0.064
     - +0.153 / +0.015
   * - ``mem_clk`` setup / hold, slow (ns)
     - +0.196 / +0.186
     - +0.187 / +0.186
     - +0.191 / +0.222
   * - slew / capacitance misses, slow
     - 82 / 76
     - 72 / 67
     - 58 / 40
   * - ``pix_clk`` late arrival, slow (ns)
     - 2.420 to 3.211 (p99 2.891)
     -
     - 2.420 to 2.987 (p99 2.873)
   * - antenna nets (flow's check)
     - 457
     - 1
     - 459

The next ECO stage, from eco-2 to eco-5: the routed database extracted in a
session of its own; delay cells out of late clock chains; the repair; the
incremental reroute and detailed route; a second extraction in a session
of its own; the sizing round; the reroute; then the antenna rounds, with
no overflow bar.
