eco-9: a sizing round after the antenna rounds, on release-4's ECO result
==========================================================================

Scratch script in the build folder (4 threads, lower priority, beside
release-4's sign-off) on release-4's ``5_eco.odb`` with the ECO stage's
final extraction of it (``eco_slow.spef``, ``eco_fast.spef``): the fill
cells out, ``global_route -start_incremental``, ``repair_timing -setup``
with sizing only (``-skip_buffering -skip_gate_cloning
-skip_buffer_removal``), ``repair_timing -hold``, the ECO stage's reroute
(legalization with unchanged cells locked, incremental global route,
detailed route), then the flow's extraction in the same session (nothing
is routed after it).

Why: release-4's sign-off missed setup on two endpoints only, the address
inputs ``A_ADDR[6]`` and ``A_ADDR[4]`` of line macro ``g_slot[2].u_low``
(-1.18 and -0.43 ns). After the ECO stage's first session (runs/eco-7,
eco-8) the path to ``A_ADDR[6]`` had +0.50 ns. In the antenna rounds the
net of its last buffer (``wire40149``, ``sg13g2_buf_1``) took a diode and
was rerouted at 0.253 pF against 0.081 pF before, so the buffer's delay
went from 0.49 to 1.22 ns and the slew at the pin from 0.69 to 2.13 ns,
which raises the macro's setup time from 0.20 to 1.08 ns. No repair runs
after the antenna rounds.

- Setup repair: 16 endpoints, 7 cells sized up, pins swapped on 10; hold
  repair 12 buffers. 19 cells changed, 38 nets touched.
- Detailed route: 361, 42, 46 and 0 violations, 31 minutes.
- Antenna: 3 nets over the ratio afterwards (2 before), by the flow's
  check.

.. list-table:: Flow's extraction at sign-off's RC corners
   :header-rows: 1

   * - Figure
     - release-4, after its ECO stage
     - eco-9
   * - ``pix_clk`` setup, slow (ns)
     - -1.327 (``A_ADDR[6]``)
     - -0.177 (the filter's ``product[146]`` to ``out_samples``);
       ``A_ADDR[6]`` +0.420, ``A_ADDR[4]`` +0.838
   * - ``pix_clk`` hold, slow / fast (ns)
     - +0.122 / +0.041
     - +0.169 / +0.050
   * - ``mem_clk`` setup / hold, slow (ns)
     - +0.184 / +0.225
     - +0.184 / +0.227
   * - slew / capacitance misses, slow
     - 29 / 21
     - 29 / 21

The next ECO stage: after the antenna rounds, an extraction in a session of
its own and this sizing round, with one more antenna check; not yet in the
flow, and not in release-4.
