eco-1: an ECO that routes to its end, on route-3's database
============================================================

Route-3's routed database (``build/flow6/5_route.odb``, no ECO) copied into
build folders of its own. Four starts; the fourth is the ECO stage of commit
3fe6900.

Incremental global reroute (``eco_inc``, 6 threads)
---------------------------------------------------

The database holds the guides of all 73,523 nets, and
``global_route -start_incremental`` took them up in 5 s. Repair with
extracted parasitics then changed 1,260 cells, and the wires of their 1,716
nets were destroyed. ``global_route -end_incremental`` was started three
times and stopped each time, with a stack sample in FastRoute's maze routing
(``mazeRouteMSMD`` under ``FastRouteCore::run``, ``updateDirtyRoutes``,
``endIncremental``):

.. list-table::
   :header-rows: 1

   * - Options of ``-end_incremental``
     - Stopped after
   * - none
     - 6 minutes
   * - ``-allow_congestion -congestion_iterations 5``
     - 6 minutes
   * - ``-allow_congestion -congestion_iterations 0``
     - 13 minutes

The route's 98 overflowing edges stand in the loaded guides, so the rerouted
nets meet overflow whatever the options. The routing stage had seen the same
three times before (runs/route-2, runs/route-3).

Extraction at sign-off's RC corners
-----------------------------------

Sign-off times the slow corner with the maximum RC of the kit flow's rules
and the fast corner with the minimum, each about 11% from nominal. The ECO
extracts once at nominal, scales the result by 1.11 and 0.89
(``adjust_rc``), and reads each SPEF for its corner. On route-3's database
this reads, against sign-off's figures of runs/route-3:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Flow, nominal RC (final stage)
     - ECO, scaled RC
     - Sign-off (route-3)
   * - ``pix_clk`` setup (ns)
     - -3.459
     - -4.415
     - -4.369
   * - hold (ns)
     - -0.077
     - -0.192
     - -0.159
   * - pins over the slew / capacitance limit
     - 151 / 88
     - 228 / 119
     - 228 / 98

Full reroute (``eco_full``, 7 threads)
--------------------------------------

Repair with the scaled parasitics: ``repair_design`` resized 49 cells and
added 69 buffers on 254 nets; setup repair found 211 endpoints and, with
every rebuffering refused (``RSZ-0075``), resized 50 cells and swapped pins
on 20; hold repair added 53 buffers for 58 endpoints. Every signal net was
then unrouted, routed globally (113 overflowing edges in the congestion
report, 13 minutes with the release run beside it) and in detail.

The detailed route ended at 0 violations after 43 minutes (7 threads, the
release run beside it). Antenna repair on the routed wires, with the fill
cells taken out for room and put back after, then ran twice, each round
followed by the detailed router:

.. code-block:: text

   check_antennas         496 nets, 543 pins
   round 1                845 diodes (346 cells legalized); detailed route 0 violations
   check_antennas          41 nets
   round 2                 52 diodes; detailed route
   check_antennas          10 nets

The detailed route after each round started again from its first pass over
the whole die (16,736 violations after it in round 1), about 25 minutes a
round.

.. list-table::
   :header-rows: 1

   * - Figure, extracted at sign-off's RC corners
     - route-3, before
     - after repair, full reroute and two antenna rounds
   * - ``pix_clk`` setup, slow (ns)
     - -4.415
     - -6.605
   * - ``mem_clk`` setup, slow (ns)
     - +0.092
     - -0.835
   * - hold, slow / fast (ns)
     - -0.192 / -0.052
     - -0.127 / -0.026
   * - pins over the slew / capacitance limit
     - 228 / 119
     - 290 / 166
   * - antenna nets
     - 496
     - 10

The worst path is route-3's, ``u_current.od_valid[5]_reg`` to
``vout_data[46]_reg``, but its ``a22oi_1`` now drives 0.574 pF where it
drove 0.098 pF: the cells moved by 33 um or not at all, and the new global
route (113 overflowing edges) and detailed route took that net a long way
round. A full reroute of this design is not repeatable enough to follow a
repair made on the old wires. Setup repair also refused every rebuffering
(``RSZ-0075``) with the extracted parasitics loaded, so it could only
resize.

The ECO stage was therefore cut back to what this run showed to work: the
antenna rounds on the routed wires, with no timing repair and no reroute
(``eco_ant``, next).
