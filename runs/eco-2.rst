eco-2: repair on the extracted routed database, incremental reroute
===================================================================

Does a timing and electrical repair on the routed database, with the routed
wires extracted, reroute in a few minutes once the global route has nearly
no overflow? eco-1 (route-3, 98 overflowing edges) had stalled in the
incremental global reroute and detoured nets in the full one.

Database: cts-4c's ``5_eco.odb`` (cts-4b's route with the release's two
antenna rounds), with the scaled extractions that its ECO stage wrote
(``eco_slow.spef``, ``eco_fast.spef``, nominal RC times 1.11 and 0.89).
Scratch script in the build folder, 3 threads, beside release-3; its steps
became the repair part of ``flow/eco.tcl`` at commit dfe4987 (there with a
setup and hold margin of 0.05 ns where eco-2 had 0.02 and 0.03, and only
on a route with at most 10 overflowing edges):

.. code-block:: text

   remove_fillers; global_route -start_incremental
   repair_design -slew_margin 10 -cap_margin 10
   repair_timing -setup -setup_margin 0.02 -repair_tns 100
   repair_timing -hold -hold_margin 0.03
   cells not added or resized LOCKED; detailed_placement; PLACED again
   wires of every net on an added, resized or moved cell destroyed
   global_route -end_incremental -allow_congestion
   filler_placement; global_connect; detailed_route
   extraction at nominal RC, scaled by 1.11 and 0.89, one SPEF a corner

Results
-------

- Repair: ``repair_design`` found 92 slew, 42 fanout and 141 capacitance
  misses and inserted 147 buffers on 261 nets (15 resized); setup repair
  resized 33 cells and swapped pins on 11, its own figure -2.139 to
  +0.023 ns; hold repair inserted 40 buffers (-0.081 to +0.031 ns). New
  nets are timed with wire load models until extracted (``EST-0027``).
- 263 cells changed (the legalization moved one 373 um), 277 nets unrouted.
- The incremental global reroute took 7 s.
- The detailed route took 47 minutes at 3 threads: 4,572 violations after
  the first pass, then 481, 360, 6 and 0.

.. list-table:: Scaled extraction, the flow's figures (not sign-off's)
   :header-rows: 1

   * - Figure
     - cts-4c (before)
     - eco-2 (after)
   * - ``pix_clk`` setup, slow (ns)
     - -2.139
     - -2.244
   * - ``pix_clk`` hold, slow / fast (ns)
     - -0.023 / -0.083
     - +0.174 / +0.007
   * - ``mem_clk`` setup / hold, slow (ns)
     - +0.157 / +0.192
     - +0.157 / +0.192
   * - slew / capacitance misses, slow
     - 159 / 88
     - 137 / 45

The flow's antenna check found 23 nets over the ratio after the reroute
(8 on cts-4c); no antenna round followed.

Hold is met, and the electrical misses fall, but setup gets worse: the
worst path (``od_valid[5]`` to ``vout_data[46]``) now runs through two
``sg13g2_buf_1`` that ``repair_design`` added for fanout
(``fanout40023``, ``fanout40022``, 1.42 and 1.85 ns), sized for nets that
it timed without wire. A repair on extracted parasitics sizes its own new
buffers blind to their wires; eco-4 tries a second, sizing-only round on
the extracted result.

The route's reroute no longer stalls: what eco-1 met came from the
overflow standing in the route, not from the incremental reroute itself.
