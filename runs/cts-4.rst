cts-4: leaf-tree buffers beside their gates
===========================================

The fourth attempt at the clock insertion, skew and slew misses, and the one
that reads the cause most directly. It ran on place-5e's database with the
clock stage of commit 9fede5c plus one step, after release-1 had passed its
clock stage, so the release does not carry it. The step is committed as
``runs/cts-4.tcl``, with the lines that source it into a copy of
``flow/cts.tcl``; it is not part of the flow.

Cause, read from route-3's routed database with its SPEF (slow corner), the
clock path of the latest sink, ``u_read.u_unpacker.slot_write_data[53]_reg``
(3.831 ns), cell by cell:

.. code-block:: text

   arrival   cell
     0.085   pix_clk_trunk_276                  sg13g2_buf_16   trunk
     0.278   pix_clk_trunk_278                  sg13g2_buf_16
     0.452   u_read.u_gate_fetch.u_cell         sg13g2_slgcp_1  root gate
     0.619   clock_pad_974                      sg13g2_buf_1    padding
     0.792   u_read.u_gate_fetch.u_cell_root_284 sg13g2_buf_16  root buffer
     1.028   ..._branch_292, 1.200 ..._branch_293 sg13g2_buf_16  branch
     1.379   clkbuf_0 / 1.621 clkbuf_1_1 of the branch           region tree
     1.855   u_read.u_unpacker._12510_          sg13g2_slgcp_1  leaf gate
     2.978   clkbuf_0__30387_                   sg13g2_buf_16   leaf tree
     3.511   clkbuf_2_0_0__30387_               sg13g2_buf_16
     3.710   clkbuf_3_0__f__30387_              sg13g2_buf_16
     3.831   slot_write_data[53]_reg

The leaf gate takes 1.12 ns to the first buffer of its leaf tree, which
stands 306 um away: the weak gate drives the whole wire. The specification's
clock structure (and review finding DR-23) has each gate drive a buffer
beside it.

The step (``gate_buffers_beside``), after the legalization that follows the
tree builder and before the fanout limit and the padding: a clock gate whose
output drives one buffer gets that buffer placed at the gate, if it stood
20 um or more away. It moved 155 buffers.

Where the distance comes from, read in this session's rerun: right after
``clock_tree_synthesis`` the tree builder has put the root buffer of this
gate's leaf tree 1.9 um from the gate, at (1002.7, 1323.3) um. The
``detailed_placement`` that follows, in the channel rows where one row in
three is open, moved the gate to y = 1479.9 um and the buffer to
y = 1173.7 um. A first rerun that sourced the step before that legalization
found the buffers already beside their gates and moved 12; its clock stage
gave cts-2's arrivals within 0.05 ns (2.739 to 3.096 ns), and its route was stopped.

.. code-block:: text

   openroad flow/cts.tcl    (3 threads, with the step)
   openroad flow/route.tcl  (3 threads)
   clock arrivals with global-route parasitics on 5_global.odb, slow corner

The first run's build folder and its copy of the step were lost with its
machine before they were committed, so the columns below that are marked
"first run" come from its logs as they were read then. The step was then
written again as ``runs/cts-4.tcl`` and run again from release-2's placed
database, which equals place-5e (cts-4b, below).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2 / route-3
     - cts-4, first run
   * - delay cells from the padding
     - 621
     - 555
   * - ``pix_clk`` late arrival, placement parasitics (ns)
     - 2.785 to 3.063 (spread 0.278)
     - 2.590 to 2.998 (spread 0.409)
   * - ``pix_clk`` late arrival, second global route (ns)
     - 2.751 to 3.733; 99% of sinks by 3.399
     - 2.498 to 3.849; 99% of sinks by 2.982
   * - clock-pin slew, second global route, slow (ns)
     - 0.570 worst, 1 pin over 0.2
     - 0.212 worst, 5 pins over 0.2
   * - overflow, first / second global route (edges)
     - 1 / 76
     - 5 / 8
   * - setup / hold at the second global route, slow (ns)
     - -2.197 / -0.129
     - -0.840 / -0.483

The bulk of the tree comes in 0.4 ns earlier, the leaf trees no longer load
the second pin channel (8 overflowing edges after repair, against 76), and
setup at the global route improves by 1.36 ns. The latest sinks are now the
``vout_data`` registers behind the clones of ``u_gate_video`` alone
(3.85 ns), the group that sign-off already held 0.66 ns from the mean in
route-3: their clock comes over a free feed chain from the trunk to the
gates beside the registers at the east edge, padded at placement to the
domain's target and routed longer than estimated. Hold at the global route
is worse (-0.48 ns), with the branches now closer in time and the hold
repair of the routing stage leaving it within its margin unmet.

cts-4b: the committed step, run again
-------------------------------------

``runs/cts-4.tcl`` sourced after the legalization that follows the tree
builder (its header gives the lines), on release-2's ``3_place.odb``, then
``flow/route.tcl`` of the release commit, both at 3 threads. The clock stage
repeats the first run's figures exactly; the routing stage's global routes
do not, and the rerun's are the ones that rebuild from committed files:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2 / route-3
     - cts-4, first run
     - cts-4b
   * - leaf-tree buffers moved beside their gates
     - none
     - 155
     - 155
   * - delay cells from the padding
     - 621
     - 555
     - 555
   * - ``pix_clk`` late arrival, placement parasitics (ns)
     - 2.785 to 3.063
     - 2.590 to 2.998
     - 2.590 to 2.998
   * - overflow, first / second global route (edges)
     - 1 / 76
     - 5 / 8
     - 5 / 2
   * - ``pix_clk`` setup at the second global route, slow (ns)
     - -2.197
     - -0.840
     - -0.545
   * - ``pix_clk`` hold at the second global route, slow / fast (ns)
     - -0.129 (slow)
     - -0.483 (slow)
     - -0.105 / -0.100
   * - ``mem_clk`` setup / hold, slow (ns)
     -
     -
     - -0.005 / +0.201

Both runs agree that the step takes setup at the global route from about
-2.2 ns to between -0.5 and -0.9 ns and leaves the second global route
within a few overflowing edges of clean, since the leaf trees of the
unpacker no longer hang in the second pin channel. With overflow left, the
routing stage skipped its antenna repair in both.

The rerun's routing stage went on to the detailed route (8,734 s for the
stage at 3 threads), which ended at 0 violations. No ECO stage ran on it.
Sign-off's layout-timing checks on that routed database
(``signoff run build/cts4/tcon_od.toml --only slack,clocks,electrical,antenna
-j 4 --out build/signoff/cts4b``, the configuration with ``[files]`` on
``build/cts4/5_route.odb``) and ``make clock-insertion`` with the sign-off's
typical-corner SPEF (nominal RC, which gives release-2 the same figures as
its final SPEF), against release-2, which had the ECO's two antenna rounds:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (no ECO)
     - release-2 (antenna ECO)
     - cts-4b (no ECO)
   * - setup, func, slow (ns)
     - -4.37, 37 endpoints
     - -2.88, 30 endpoints, TNS -16.3
     - -2.02, 29 endpoints, TNS -13.5 (``od_valid[5]`` to ``vout_data[47]``)
   * - hold, all corners and modes (ns)
     - -0.16 slow, -0.07 fast
     - -0.20 slow, -0.10 fast
     - met
   * - slew / capacitance pins, slow
     - 228 / 98
     - 203 / 92
     - 151 / 83
   * - register clock slew, typical
     - 21 pins, 254 ps
     - 22 pins, 256 ps
     - 11 pins, 278 ps
   * - ``pix_clk`` port skew, slow
     - 0.66 ns, 29 registers
     - 0.66 ns, 19 registers
     - 0.56 ns, 10 registers
   * - ``pix_clk`` insertion, slow (ns)
     - 2.507 to 3.831
     - 2.512 to 3.821
     - 2.348 to 3.087
   * - ``pix_clk`` skew, slow / fast (ns)
     - 1.324 / 0.665
     - 1.309 / 0.657
     - 0.740 / 0.346
   * - ``mem_clk`` insertion, slow (ns)
     - 1.668 to 2.034
     - 1.664 to 2.025
     - 1.641 to 1.989
   * - antenna nets
     - 490
     - 4
     - 477

Routed, the step halves the ``pix_clk`` skew, brings the latest sink to
within 0.09 ns of the 3.0 ns cap, clears every hold miss and takes setup
2.35 ns better than the same stage without it (route-3). The insertion and
skew caps are still missed, and the setup miss stands on the same
interpolation path to ``vout_data``. It came after the release's flow was
fixed, so the release does not carry it; it is the first change for the
next pass, followed by the ECO's antenna rounds.

cts-4c: the ECO and final stages on cts-4b
------------------------------------------

``flow/eco.tcl`` (the release's two antenna rounds) and ``flow/final.tcl``
on cts-4b's routed database, 12 threads (2,033 s for the ECO stage), then
the same four sign-off checks (``--out build/signoff/cts4c``, ``[files]`` on
``build/cts4/6_final.odb``) and ``make clock-insertion`` on the final SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - cts-4c
   * - antenna: nets before the rounds, diodes, nets left
     - 483; 814 + 34; 4
     - 477; 810 + 64; 8
   * - setup, func, slow (ns)
     - -2.883, 30 endpoints, TNS -16.32
     - -2.104, 27 endpoints, TNS -13.09
   * - hold (ns)
     - -0.200 slow, -0.104 fast, both modes
     - met at slow and typical; -0.030 fast (3 endpoints, a line macro's
       ``A_ADDR``), both modes
   * - slew / capacitance pins, slow
     - 203 / 92
     - 148 / 78
   * - register clock slew, typical
     - 22 pins, 256 ps
     - 11 pins, 286 ps
   * - ``pix_clk`` port skew, slow
     - 0.665 ns, 19 registers
     - 0.568 ns, 10 registers
   * - ``pix_clk`` insertion / skew, slow (ns)
     - 2.512 to 3.821 / 1.309
     - 2.348 to 3.092 / 0.744
   * - ``pix_clk`` skew, fast (ns)
     - 0.657
     - 0.307
   * - design area
     - 2,516,763 um2 (60%)
     - 2,516,424 um2 (60%)

With the release's own ECO, the step improves every open class but the
antenna count and the clock slew's worst pin, and meets hold at the slow
corner. Setup stays on the interpolation path to ``vout_data``
(``od_valid[5]`` to ``vout_data[47]``), and insertion and skew stay over
their caps by 0.09 ns and 0.14 ns. Only these four checks ran; DRC, LVS and
the rest of the sign-off did not run on cts-4c.
