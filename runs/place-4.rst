place-4: the frozen outline
===========================

The committed flow through placement on the outline fixed at RTL freeze,
2,544 x 1,696 um, with the scripts of place-3 and nothing else changed. This
is what CI builds.

.. code-block:: text

   Design area 1996527 um^2 48% utilization.       (floorplan, before scan)
   Design area 2285082 um^2 55% utilization.       (after repair)

   Worst slack at the slow corner, placement parasitics (flow view)
   pix_clk  setup   -0.158 ns
   mem_clk  setup    0.051 ns
   tns max -8.49

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          314591        163199           51.88%             1 /  4 / 350
   Metal3          530423        278929           52.59%             6 /  1 / 1082
   Metal4          773088        240720           31.14%             0 /  5 / 269
   Metal5          813081        214198           26.34%             6 /  0 / 497
   Total          2431183        897046           36.90%            13 / 10 / 2198

   region    cells_um2   rows_um2  density
   axi           29070      62996    46.1%
   encoder      119186     249307    47.8%
   band         136907     287031    47.7%
   table        306748     639613    48.0%

The floorplan check passes (utilization 54.7% after repair against 52%, six
pix chains of 1,643 flops and mem chains of 1,337 and 1,336). The overflow
is in the same places as in place-3, the outer ends of the pin channels, and
now also under the lowest row of the east column, where the table strip's
nets meet the read logic; it is 2,198 edges against 1,212, on a placement
that differs in every cell. The clock tree, routing and sign-off of this
outline have not been run: route-1 and signoff-1 are on place-3.

.. image:: place-4-congestion.png

.. image:: place-4.png
