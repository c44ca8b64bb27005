place-3: a wiring corridor and empty pin channels
=================================================

Place-2 left 7,634 overflowing edges in the global route, over the rows of
the second channel pair and over the upper even-line bank. The congestion map
showed why: a net from a pin channel has no vertical layer over a macro row,
so it must run along the channel to a gap between columns, and the cells that
the placer had put in the channels and in the corridor used the same tracks.
We tried four floorplans at global route before this one. Each is the
committed flow at that time, with the stated change, from the same netlist
(synth-1) and outline (2,505 x 1,670 um).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from place-2
     - Overflow
     - ``pix_clk`` WNS, flow view (ns)
   * - A
     - 60 um strips without rows along the array's outer sides; both
       even-line banks face north; global placement not timing-driven
     - 7,914
     - -1.73
   * - B
     - A, and no rows in the two pin channels
     - 8,672
     - -1.78
   * - C
     - no side strips; a 260 um corridor without rows between the columns;
       no rows in the pin channels; even-line banks side by side on the south
       edge; ``scan_en`` setup out of the flow view
     - 3,883
     - -0.91
   * - place-3
     - C with timing-driven global placement
     - 1,212
     - +0.056

The side strips of trial A took almost no nets: the router ran to the
corridor, which was closer, and overflowed at its mouths (trial B). Trial C
made the corridor wide enough and kept all cells out of the wiring, which
halved the overflow. The timing-driven placement, which packs each unit
tighter, halved it again. The even-line banks side by side put both pin rows
under the encoder, and their overflow is gone.

Timing-driven global placement stopped twice in the resizer (RSZ-2008, "wire
step options empty") on trials with rowless strips, on long nets of the
even-line store and the mem reset. Trials A to C therefore ran without it,
where repair left the filter's products 3.4 ns short: the fanout buffers of
the phase coefficients were the smallest buffer, four in a row. The same
timing-driven run on the place-3 floorplan went through. In the flow view
``scan_en`` and ``test_mode`` now have no setup paths (the func SDC, outside
``SIGNOFF_MODE``): repair had spent itself on 22,050 scan enables.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          301316        155511           51.61%             1 /  2 / 119
   Metal3          508301        266028           52.34%             4 /  1 / 615
   Metal4          741886        241117           32.50%             1 /  3 / 51
   Metal5          777902        212816           27.36%             5 /  0 / 427
   Total          2329405        875472           37.58%            11 /  6 / 1212

   Worst slack at the slow corner, placement parasitics (flow view)
   pix_clk  setup    0.056 ns
   mem_clk  setup    0.205 ns

   FUNC view (scan_en and test_mode at 0)
   FUNC pix_clk WNS -0.799   TNS -0.80
   u_previous.u_line_buffer.g_slot[2].u_low.u_macro/A_REN    4.93    5.73   -0.80 (VIOLATED)
   FUNC mem_clk WNS 0.206

   region    cells_um2   rows_um2  density
   axi           29255      62379    46.9%
   encoder      120872     249307    48.5%
   band         139789     287031    48.7%
   table        311803     639649    48.7%

The remaining overflow sits at the outer ends of the pin channels, where the
nets of the outer macros leave for the read path and the table strip
(horizontal, Metal3 and Metal5). A try with 40 um strips without rows beside
the array and 120 um channels diverged in global placement (its HPWL doubled
between iterations 247 and 384 and repair started at -10.9 ns) and was
stopped. The detailed router takes the 1,212 edges as they are.

Utilization after repair is 56% of the core (2.29 mm2 of cells and macros).
The scan chains hold 1,643 flops on each of the six pix chains and 1,337 and
1,336 on the two mem chains.

.. image:: place-3-congestion.png

.. image:: place-3.png
