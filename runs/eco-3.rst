eco-3 and eco-4: delay cells out of late clock chains after routing, then a sizing round
=========================================================================================

The clock stage pads each branch to its domain's target with placement
parasitics; routed, the ``vout_data`` registers behind the clones of
``u_gate_video`` arrive last (runs/cts-4: 3.09 ns at sign-off on cts-4b,
the rest of ``pix_clk`` by about 2.85 ns). eco-3 asks whether taking delay
cells out of the late chains on the routed database, with the routed wires
extracted, brings ``pix_clk`` within 3.0 ns and 0.6 ns of skew, and what
it costs in setup.

eco-3
-----

Database and parasitics as eco-2 (cts-4c's ``5_eco.odb`` with its scaled
extractions), 3 threads, beside release-3; scratch script in the build
folder, with the clock stage's procedures (``late_arrival``,
``sinks_below``, ``own_pads``, ``trim_pads``):

- late arrival of every register and macro clock pin of each clock at the
  slow corner;
- for each element below a chain of delay cells (the first cell under a
  ``clock_pad_*`` cell): if its latest sink is above the clock's 99th
  percentile, take delay cells out of its own chain for the excess, kept so
  that its earliest sink stays above the clock's 1st percentile
  (``trim_pads``: a cell goes only when its nominal delay fits what is left
  of the excess);
- then eco-2's repair, legalization, incremental reroute (the nets of the
  trimmed chains as well), detailed route and extraction.

Two earlier starts were stopped: one on an error in the script's report
line, and one that judged ``mem_clk``'s elements against the ``pix_clk``
sinks below them and so took delay cells out of ``pix_clk`` chains. The
third start, with the arrivals kept by clock, is the one recorded.

Taken out: 4 delay cells, for 3 elements over the 99th percentile of
``pix_clk`` (2.840 ns): two of the three in the chain of
``u_current.u_gate_video.u_cell_part_217`` (latest 3.204 ns), one in that
of line macro ``g_slot[1].u_low`` and one above
``u_previous.u_gate_previous.u_cell_branch_303`` (both 3.002 ns). None in
``mem_clk``.

The repair then made the same kind of changes as eco-2 (147 buffers on 261
nets, 44 cells resized, 103 hold buffers); 306 cells changed, 380 nets
rerouted (incremental global route 8 s, detailed route 42 minutes at 3
threads, 4,967 violations after the first pass, then 486, 381, 4 and 0).

.. list-table:: Scaled extraction, the flow's figures (not sign-off's)
   :header-rows: 1

   * - Figure
     - cts-4c (before)
     - eco-2
     - eco-3
   * - ``pix_clk`` late arrival, slow (ns)
     - 2.412 to 3.204 (p1 2.429, p99 2.840)
     -
     - 2.414 to 2.910 (p1 2.430, p99 2.803)
   * - ``mem_clk`` late arrival, slow (ns)
     - 1.675 to 2.040
     -
     - 1.675 to 2.041
   * - ``pix_clk`` setup, slow (ns)
     - -2.139
     - -2.244
     - -2.771
   * - ``pix_clk`` hold, slow / fast (ns)
     - -0.023 / -0.083
     - +0.174 / +0.007
     - +0.185 / +0.004
   * - ``mem_clk`` setup / hold, slow (ns)
     - +0.157 / +0.192
     - +0.157 / +0.192
     - +0.156 / +0.232
   * - slew / capacitance misses, slow
     - 159 / 88
     - 137 / 45
     - 128 / 50

With the scaled (slow) extraction, ``pix_clk``'s spread falls from 0.79 to
0.50 ns and its latest sink from 3.20 to 2.91 ns. Sign-off's insertion
figure (``make clock-insertion``) reads the nominal extraction, on which
cts-4c's range was 2.348 to 3.092 ns; eco-3 was not measured so.

Setup gets worse. The ``vout_data`` registers now take their clock about
0.3 ns earlier, and the worst path moved to the unpacker's
``slot_write_reg`` into the line buffer, through a hold buffer
(``hold40178``, ``sg13g2_dlygate4sd3_1``, 0.69 ns), two fanout buffers
and two wire buffers that the repair added as ``sg13g2_buf_1`` (1.26 and
1.79 ns on their routed nets): as in eco-2, a repair on extracted
parasitics sizes its own new buffers for nets that it times without wire.

eco-4
-----

On eco-3's result with its extraction: ``repair_timing -setup`` with
buffering, cloning and buffer removal turned off (sizing and pin swaps
only, so no net is new), then legalization, the incremental reroute of the
nets of every resized or moved cell, detailed route and extraction.

Resized: 46 (all up), pins swapped on 16; 34 cells differ in master or
place after the legalization (largest move 160 um). The script found no
wire left on their nets to destroy (the resizer's swaps had already taken
them off), and the detailed router rerouted them: 1,205 violations after
the first pass, then 41, 29 and 0, in 41 minutes at 3 threads.

.. list-table:: Scaled extraction, the flow's figures (not sign-off's)
   :header-rows: 1

   * - Figure
     - eco-3
     - eco-4
   * - ``pix_clk`` setup, slow (ns)
     - -2.771
     - -0.090 (``od_valid[5]`` to ``vout_data[15]``; then the filter's
       ``product[146]`` to ``out_samples``, -0.07)
   * - ``pix_clk`` hold, slow / fast (ns)
     - +0.185 / +0.004
     - +0.184 / +0.003
   * - ``mem_clk`` setup / hold, slow (ns)
     - +0.156 / +0.232
     - +0.156 / +0.232
   * - slew / capacitance misses, slow
     - 128 / 50
     - 128 / 43
   * - ``pix_clk`` late arrival, slow (ns)
     - 2.414 to 2.910
     - 2.409 to 2.914

Together, eco-3 and eco-4 take cts-4c's routed database from setup
-2.139 ns, hold -0.083 ns, 159 / 88 electrical misses and a ``pix_clk``
spread of 0.79 ns to -0.090 ns, met, 128 / 43 and 0.51 ns, with the flow's
scaled extraction. Sign-off was not run on either, and no antenna round
ran after them: the flow's antenna check found 27 nets over the ratio after
eco-3 and 29 after eco-4, against 8 on cts-4c (23 after eco-2).

What it gives the ECO stage: delay cells out of late clock chains, the
repair, the incremental reroute, an extraction in a session of its own
(see runs/release-3: an extraction followed by a detailed route in one
session stops the router), the sizing round, the incremental reroute, then
the antenna rounds. It is not in the ECO stage of release-3.
