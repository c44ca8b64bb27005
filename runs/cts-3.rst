cts-3: buffers for far clock loads (not adopted)
================================================

The third attempt at the clock slew and insertion misses of route-3. It was
run on place-5e's database (``build/flow6/3_place.odb``) with the clock stage
of commit 9fede5c plus one step, and routed as far as the second global
route; the step was then taken out again and is not in the committed flow.

Cause, read from route-3's routed database (``6_final.odb`` with its SPEF,
slow corner):

- The unpacker's clock gate ``u_read.u_unpacker._12510_``
  (``sg13g2_slgcp_1``) sat at (1001, 1478) and the first buffer of its leaf
  tree at (994, 1172): 306 um of wire on the gate's weak output, 1.28 ns of
  slew at the buffer. Its registers, the ``slot_write_data`` captures, are
  route-3's latest sinks (3.83 ns).
- 172 clock nets had a load more than 250 um from the driver, 82 more than
  400 um. The worst drive the configuration shadow registers: one
  ``sg13g2_buf_16`` at (1803, 813) clocks six of them at y = 1115 to 1126
  and x = 1344 to 1803, up to 790 um away (0.28 ns of slew at the slow
  corner; sign-off's worst typical-corner pin, 254 ps, is on this net).

The step (``limit_span``), after the leaf trees and before the padding: a
clock net whose driver is weaker than ``sg13g2_buf_8`` and whose farthest
load lies more than 60 um away gets a ``sg13g2_buf_16`` beside the driver; a
net whose farthest register or gate load lies more than 200 um away gets an
``sg13g2_buf_8`` at each group of far loads (groups of at most 8 and
150 um). It added 172 buffers in ``pix_clk`` and 31 in ``mem_clk``.

.. code-block:: text

   openroad flow/cts.tcl   (8 threads, build cts6, 9 minutes)
   openroad flow/route.tcl (8 threads; stopped after the second global route)
   clock arrivals with global-route parasitics: 5_global.odb, slow corner

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2 / route-3
     - cts-3
   * - delay cells from the padding
     - 621
     - 948
   * - ``pix_clk`` late arrival, placement parasitics (ns)
     - 2.785 to 3.063 (spread 0.278)
     - 2.690 to 3.232 (spread 0.542)
   * - ``pix_clk`` late arrival, second global route (ns)
     - 2.751 to 3.733
     - 2.676 to 4.087
   * - clock-pin slew, second global route, slow (ns)
     - 0.570 worst, 1 pin over 0.2
     - 0.112 worst, none over 0.2
   * - overflow, first / second global route (edges)
     - 1 / 76 (98 in total)
     - 38 / 135 (179 in total)
   * - setup / hold at the second global route, slow (ns)
     - -2.197 / -0.129
     - -1.799 / -0.271

The step did what it was for: no clock pin over 0.2 ns of slew at the slow
corner, against 0.57 ns before. But the latest sinks moved to the
``vout_data`` registers behind the clones of ``u_gate_video`` (4.09 ns),
which sign-off already held 0.66 ns from the mean arrival in route-3, so the
port skew and insertion misses grew; and the global route overflowed more.
It was not adopted for the release run. The far loads come from where the
tree builder's buffers land after legalization (on macros and full channel
rows) and from registers that the placer spreads over the table region;
neither was changed here.
