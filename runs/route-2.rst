route-2: the frozen outline routed with the first pass's tree
==============================================================

place-5 (trial 5e) taken through the clock stage of cts-1 (the stock tree
below a scripted trunk), the routing stage with antenna repair, and the final
stage, to see the new floorplan route before the new clock tree was ready.
The flow stages read the constraints as they stood when the run was started
(``build/flow5e/tcon_od_func.sdc``), which differ from the committed ones
only in how the flow view treats the reset ports and ``test_mode``.

The first start of the routing stage was stopped. After the tree and 2,733
hold buffers the global route ended with 268 overflowing edges, at the ends
of the second pin channel, and the incremental reroute of the 2,079 nets that
antenna repair touched had not ended after 20 minutes: a stack sample showed
it in FastRoute's maze routing, round after round, around the overflow.
With Metal2 at 0.6 and Metal3 at 0.45 and up to 30 congestion rounds the
global route ends with no overflow, and three rounds of antenna repair took
under two minutes:

.. code-block:: text

   Metal2          326571        183680           56.25%             0 /  0 /  0
   Metal3          578804        309330           53.44%             0 /  0 /  0
   Metal4          771927        211410           27.39%             0 /  0 /  0
   Metal5          811966        170037           20.94%             0 /  0 /  0
   Total          2489268        874457           35.13%             0 /  0 /  0

   [INFO GRT-0012] Found 454 antenna violations.   (round 1, 421 diodes)
   [INFO GRT-0012] Found 39 antenna violations.    (round 2, 38 diodes)
   [INFO GRT-0012] Found 1 antenna violations.     (round 3, 1 diode)

The detailed route ends clean for the first time, at 6 threads:

.. code-block:: text

   violations after each round   23334  3443  2605  31  1  1  0
   Total wire length = 6361809 um, vias = 570014, 00:43:47 for the detailed route
   routing stage 3,713 s in all

The ECO stage was started on this database and stopped. Its session read the
routed database, repaired 283 slew and 107 capacitance misses and the hold
misses with extracted parasitics (4,589 cells new, resized or moved), and its
incremental reroute of 6,151 nets again sat in maze routing for over 12
minutes. The repair now runs in the routing stage instead, on the global
route of the same session, where the incremental reroutes were fast; the ECO
stage is left for what the detailed route leaves behind. So route-2's final
stage was run on the routed database without an ECO.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, flow view)
     - route-1
     - route-2
   * - outline (um)
     - 2,505 x 1,670
     - 2,544 x 1,696
   * - global route overflow
     - 2,258
     - 0
   * - router violations
     - 496
     - 0
   * - wire length (um)
     - 6,796,283
     - 6,361,809
   * - nets over the antenna ratio (final check)
     - 632 (signoff-1)
     - 31
   * - slow ``pix_clk`` setup (ns)
     - -5.74
     - -1.96
   * - slow / fast ``pix_clk`` hold (ns)
     - -0.25 (fast)
     - -0.84 / -0.49
   * - slew / capacitance misses
     - 501 / 366
     - 283 / 107

The worst setup path is the one that DR-18 predicts: ``vin_valid`` into the
enable of the root gate ``u_gate_video``, which the stock tree clocks 1.2 ns
after the port while the port budget counts from a mean register arrival of
4.8 ns. The hold misses at the slow corner are the SRAM data and address
inputs (hold of 0.85 to 1.03 ns in the macro's slow view) behind a free
macro clock (DR-21). Neither is repaired here, since this run has no ECO.

signoff-2 runs the whole sign-off on this database, for the routing, DRC,
LVS, antenna and grid figures of the new floorplan.

.. image:: route-2.png
