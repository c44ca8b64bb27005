eco-6: the ECO stage's second session as first written, on eco-5's result
==========================================================================

The second session of the two-session ECO stage as committed in 19216ac
(``flow/eco.tcl``), on eco-5's result (``5_round1.odb`` as ``5_eco1.odb``)
with eco-5's extraction of it. Scratch build folder, 3 threads at lower
priority beside release-4. In that version the session placed diodes on
the routed wires first, then ran the design repair (slew, capacitance,
fanout), a sizing-only setup repair and the hold repair, rerouted once for
all of them, and ran antenna rounds while nets remained.

- Diodes: 459 nets over the ratio, 803 diodes.
- Design repair: 57 slew, 42 fanout and 89 capacitance misses by its own
  count; 82 buffers on 185 nets, 1 cell resized. The fanout misses are new:
  eco-5's first repair, before any diode, found none.
- Setup (sizing only): 15 endpoints, 2 cells resized, pins swapped on 8.
  Hold: 8 endpoints, 7 buffers.
- 92 cells changed, 154 nets touched; incremental global route under 1 s;
  detailed route 8,222, 666, 499, 8 and 0 violations, 47 minutes.
- Antenna rounds: 29 nets, then 4, then 0.

.. list-table:: Flow's extraction at sign-off's RC corners
   :header-rows: 1

   * - Figure
     - eco-5 (first session)
     - eco-6 (after the second)
   * - ``pix_clk`` setup, slow (ns)
     - -0.167
     - -1.781
   * - ``mem_clk`` setup, slow (ns)
     - +0.191
     - -0.496
   * - ``pix_clk`` hold, slow / fast (ns)
     - +0.153 / +0.015
     - +0.154 / +0.041
   * - slew / capacitance misses, slow
     - 58 / 40
     - 62 / 43
   * - ``pix_clk`` late arrival, slow (ns)
     - 2.420 to 2.987
     - 2.426 to 2.997
   * - antenna nets (flow's check)
     - 459
     - 0

The worst ``pix_clk`` path runs from ``u_current.current_fraction[2]_reg``
through ``place33495`` (``sg13g2_buf_4``) and ``fanout40279``, a
``sg13g2_buf_1`` of the design repair's fanout trees, at 1.77 ns, into the
interpolator's ``upper_value[12]``. The fanout misses came from the
diodes, each a load on its net; the repair sized its trees with a wire-load
estimate (EST-0027), and nothing after it sees the routed wires until the
final extraction.

Consequence (8052006): the second session runs no design repair; it places
the diodes, sizes cells for setup, repairs hold, reroutes once, and runs
the antenna rounds. Release-4's first start of its second session ran the
19216ac version, with the same counts (84 buffers on 146 nets, 46 fanout
misses; antenna 459, 31, 5, 2 nets) and was stopped before its end, once
this run's result was read.
