cts-1: clock trees on place-3
=============================

The clock tree script (``flow/cts.tcl``) builds each clock's trunk itself and
hands the rest to the tree builder. We tried four structures on the place-3
database, each judged by the insertion script (``make clock-insertion``) on
the tree alone, with placement parasitics and the slow corner.

.. list-table::
   :header-rows: 1

   * - Try
     - Structure
     - ``pix_clk`` insertion (ns)
     - Skew (ns)
   * - 1
     - trunk of 250 um stages to the centre, root gates moved there, and a
       scripted branch of six stages from each root gate (and each unit's
       free-running registers) to its region; the tree builder given the
       branch ends and every leaf gate's net
     - 1.50 to 3.59
     - 2.09
   * - 2
     - trunk to the centre, root gates there, the tree builder given only the
       trunk's last net
     - 1.43 to 21.6
     - 20.2
   * - 3
     - as 2, the tree builder finding the clocks from the ports
     - 4.44 to 5.18
     - 0.74
   * - 4 (cts-1)
     - trunk of two stages to the centre, root gates left beside their units,
       the tree builder finding the clocks from the ports
     - 3.86 to 4.65
     - 0.79

Try 1 is the structure of the plan. The tree builder treats every net that
it is given as a root of its own, so the branches could not be balanced
against each other: free-running registers arrived at 1.5 ns and the table's
registers, three gating levels down, at 3.6 ns. Given only the trunk's end
(try 2), it builds no tree below a clock gate, and the gated nets stayed
unbuffered. Found from the ports (try 3), it skips the trunk's one-sink nets,
takes the centre net as the root of every gated tree, and pads the shallow
branches with delay buffers: the skew came down to 0.74 ns, but every branch
is padded to the deepest one. With the root gates at the centre, the weak
``sg13g2_slgcp_1`` drove a long wire to its region (a slew of 1.05 ns at
``u_gate_table``), so in try 4 the gates stay beside their units.

The deepest branch of try 4 is the table bank behind ``u_gate_table`` and a
leaf gate: two trunk stages (0.35 ns), four levels of the root tree to the
gate (0.7 ns), the gate (0.5 ns), four levels to the leaf gate (0.6 ns), the
leaf gate (0.35 ns) and seven levels of its H-tree (0.9 ns). The 3.0 ns cap
is missed by 1.65 ns at the slow corner.

.. code-block:: text

   pix_clk, slow corner
   sinks        count    max_ns    min_ns   skew_ns
   all           9870     4.646     3.858     0.788
   gated         9726     4.646     3.858     0.788
   free           132     4.512     4.340     0.172
   macro           12     4.362     4.097     0.265
   pix_clk, fast corner: 1.901 to 2.237 ns, skew 0.336 ns
   mem_clk, slow corner: 2.178 to 2.432 ns, skew 0.254 ns

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port budgets follow the new mean arrival, and repair runs for setup (half
the violating endpoints) and then hold at both corners. It inserted 2,320
hold buffers. Utilization is 63% after repair (2.53 mm2).

.. code-block:: text

   slow  pix_clk  setup   -1.271 ns      fast  pix_clk  hold  0.05 ns
   slow  mem_clk  setup   -0.153 ns      fast  mem_clk  hold  0.05 ns

   FUNC view (scan_en and test_mode at 0), placement parasitics
   u_previous.u_line_buffer.g_slot[2].u_low.u_macro/A_REN    8.98   10.22   -1.23 (VIOLATED)
   u_previous.u_fifo.head[5]_reg/D                           9.82   10.59   -0.78 (VIOLATED)
   u_write.u_write_fifo._3589_/GATE                          7.27    7.42   -0.15 (VIOLATED)

The flow view's worst paths (-1.27 ns) run from ``pix_rst_n`` through the
reset synchronizer's test bypass, which only the flow view times, since it
leaves ``test_mode`` free. The functional misses are a line macro's read
enable, whose launching register sits south of the array 600 um away, and the
prefetch FIFO's head, both now measured against a propagated clock.

One more try ran on the frozen outline (place-4), with every clock gate moved
to the centroid of the clock pins that it drives before the tree and
``test_mode`` held at 0 in the flow view: ``pix_clk`` insertion 3.58 to
4.43 ns, skew 0.86 ns. Shorter gate wires took 0.2 ns off the deepest
branch, not enough to change the verdict, so the committed script keeps the
gates where placement put them. What the deepest branch needs is fewer
levels: fewer buffers on the H-tree's segments, or a table bank split over
more leaf gates.
