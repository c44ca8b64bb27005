route-3: the planned clock trees, routed
=========================================

place-5e (copied from ``build/flow5e``; the stamps were written for the
committed scripts, so ``make`` took it as up to date) through the clock stage
of cts-2 with the gates fed from ``vin_valid`` kept with their registers,
then the routing stage and the final stage, in ``build/flow6``:

.. code-block:: text

   make FLOW_BUILD=build/flow6 FLOW_THREADS=8 gds      (clock stage, 493 s)
   make FLOW_BUILD=build/flow6 FLOW_THREADS=10 route   (third start, 4,220 s)
   openroad flow/final.tcl on 5_route.odb, no ECO      (FLOW_SDC of commit f014e2f)

Place-5e was placed with the constraints of commit 8e56763, whose flow view
differs from the committed one in how the reset ports and ``test_mode`` are
treated. The first two starts of the routing stage were stopped:

- With the global route at 0.6 and 0.45 on Metal2 and Metal3, the cts-2
  trees left 698 overflowing edges after 30 rounds, in the east column's
  second pin channel, and the incremental reroute after repair sat in
  FastRoute's maze routing (a stack sample showed ``mazeRouteMSMD`` under
  ``endIncremental``).
- At 0.5, 0.35 and 0.1 the route left one edge. The incremental reroute after
  ``repair_design`` finished, the one after setup and hold repair (about 650
  cells changed) had not ended after 10 minutes.

The third start repairs on the first global route, routes in full again, and
repairs antennas only on a route without overflow. The second route left 98
edges, so antenna repair was skipped (``FLW-0050``).

.. code-block:: text

   global route 1: overflow 1, 7:37;   repair: setup -1.16 to -0.38 ns, 13 hold buffers
   global route 2: overflow 98, 6:26;  antenna repair skipped
   detailed route: 26084  5719  4617  114  0 violations, wire 6,414,024 um
   final stage (flow view, extracted):
     slow pix setup -3.459 ns (TNS -22.6 ns), slow / fast pix hold -0.077 / -0.148 ns
     slow mem setup +0.154 ns, fast mem hold +0.051 ns
     ANT-0002 Found 490 net violations.
   Design area 2512185 um^2 60% utilization.

Sign-off, checks of the layout and timing only (``--only slack, electrical,
clocks, antenna, equiv, routing, lvs, structure, crossings, placement``,
8 jobs, ``build/route3/tcon_od.toml`` with ``[files]`` on ``build/flow6``),
and the project's checks on the routed netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 / signoff-2
     - route-3
   * - setup, func, slow (ns)
     - -2.57, 186 endpoints
     - -4.37, 37 endpoints, TNS -33.9
   * - hold, worst (ns)
     - -0.99, 478 endpoints
     - -0.16 slow, 7 endpoints; -0.07 fast, 22 endpoints
   * - recovery
     - -2.24 ns
     - met
   * - slew / capacitance, slow
     - 318 / 138 pins
     - 228 / 98 pins
   * - fanout over 8
     - 8 pins
     - none
   * - register clock slew, typical
     - 30 pins, 403 ps
     - 21 pins, 254 ps
   * - port skew, ``pix_clk``, slow
     - 0.56 ns, 2 of 162 port registers
     - 0.66 ns, 29 of 162 (``vout_data`` behind the clones of
       ``u_gate_video``)
   * - antenna nets
     - 31
     - 490 (repair skipped)
   * - ``pix_clk`` insertion, slow (ns)
     - not measured
     - 2.507 to 3.831
   * - ``pix_clk`` skew, slow / fast (ns)
     - not measured
     - 1.324 / 0.665
   * - ``mem_clk`` insertion, slow (ns)
     - not measured
     - 1.668 to 2.034, skew 0.366
   * - gated flop share
     - 98.12%
     - 98.12% (pix 98.66%, mem 96.11%)
   * - scan shift, eight chains
     -
     - 0 mismatches (127 s)
   * - equivalence, structure, crossings, placement
     - pass
     - pass

The worst setup path runs from ``u_current.od_valid[5]_reg`` through the
interpolation to ``vout_data``, where two ``sg13g2_buf_1`` placement
buffers drive long wires (0.91 and 2.23 ns): the second global route moved
those nets around the overflow, and without an ECO nothing resized their
drivers. The latest ``pix_clk`` sinks are the unpacker's
``slot_write_data`` registers in the channel rows at the north of the array
(3.83 ns, 3.06 ns with placement parasitics in cts-2); their leaf trees
were routed through the same congested channel. The extraction left 1,476
drivers without parasitics, which the insertion script counts and reports;
that was not looked into.

What this run shows: the planned tree routes and keeps hold close to met
(7 endpoints at the slow corner against 478 with the stock tree), but it
adds enough clock wiring to the channels that the global route no longer
ends clean, and every repair after the route then depends on an ECO that
can route in full. Not run on this database: the DRC and the rest of the
sign-off (signoff-2 covers them on route-2), the ECO stage, ``make views``.

.. image:: route-3.png
