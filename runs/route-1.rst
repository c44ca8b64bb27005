route-1: the first routed database
==================================

Global and detailed routing of cts-1 (place-3, outline 2,505 x 1,670 um),
signals on Metal2 to Metal5, with plain fill cells placed before the detailed
route, then the final stage: antenna check, netlist, one extraction and the
GDS streamed from the routed DEF with the kit's cell and SRAM layouts.

Three starts were stopped before the one that finished. The global router
restarts its congestion rounds each time it drops a clock root's
double-spaced rule (GRT-0273), and with 30 rounds it had not finished after
25 minutes; the clock nets now route with the default rule and the router
stops after five rounds. The first round of antenna repair then re-routed
the 1,711 nets with new diodes through the same congested channel mouths and
had not ended after 12 minutes, so antenna repair is left out of this pass.
The detailed router was stopped once after 13 rounds, at 505 violations from
round 10 on, and run again with an end at round 15.

.. code-block:: text

   global route, after the tree and hold buffers
   Metal2          301316        161100           53.47%             0 /  2 / 444
   Metal3          508301        280646           55.21%             6 /  1 / 1062
   Metal4          741886        262014           35.32%             1 /  5 / 247
   Metal5          777902        230170           29.59%             5 /  0 / 505
   Total          2329405        933930           40.09%            12 /  8 / 2258

   detailed route, violations after each round
   26584  4532  3814  730  666  657  622  616  602  579  505  505  505  502  496  496

   Viol/Layer      Metal4 Metal5
   Metal Spacing       41      8
   Short              441      6

   Total wire length = 6796283 um, vias = 596818, 00:56:43 at 13 threads

The 496 violations sit at the outer ends of the first pin channel (rows 0
and 1): 84 in the 100 um square at (1900, 1300) um, 70 at (1900, 1500) and
most of the rest within 200 um of the channel's two ends. Most are shorts on
Metal4 between the read-data nets of slots 0 and 1 and the macros' Metal4
supply pins, where the router left the channel over the macro's edge. These
are the places where the global route overflowed since place-3.

The final stage's timing with the extracted parasitics, in the flow view
(``scan_en`` and ``test_mode`` free, so the worst ``pix_clk`` paths are the
reset synchronizer's test bypass):

.. code-block:: text

   slow  pix_clk  setup   -5.738 ns      fast  pix_clk  hold   -0.252 ns
   slow  mem_clk  setup   -0.107 ns      fast  mem_clk  hold   -0.096 ns

The sign-off's own timing, in both modes, is in signoff-1. The hand-off views
(abstract LEF and Liberty at the slow and fast corners, each in a session of
its own) were written from this database; the GDS is 95 MB.

.. image:: route-1.png

