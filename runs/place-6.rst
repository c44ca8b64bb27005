Place-6: the flow from the RTL of 0e6da8e, stopped at the clock stage
=====================================================================

Function-6's mend (0e6da8e) changes the write packer and the frame
controller, so its layout needs a new run from the RTL. We started it with
release-7's flow (``make -j2 build/flow/5_eco2.odb``, the checkout as at
a484ab9 apart from the flow) on 2026-12-23 and stopped it in the routing
stage. We then added one step to placement, the clock stage and routing and
ran those two stages again, and stopped again. No layout of 0e6da8e exists.

First run, release-7's flow
---------------------------

Synthesis gave 1,074,026 um2 of cells (release-7: 1,073,764 um2). The regions
of the floorplan filled as before (table 47.5%, band 48.1%, encoder 48.4%,
axi 46.9%; release-7 48.1, 48.2, 48.6 and 46.6%). The placement came out
much worse:

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - release-7
     - first run
   * - setup after placement, ``pix_clk`` / ``mem_clk`` (``place_timing.rpt``)
     - +0.018 / +0.066 ns
     - -0.883 / -0.067 ns
   * - overflow in placement's global route (``place.log``)
     - 4
     - 207
   * - setup after the clock stage, ``pix_clk`` / ``mem_clk`` (``cts_timing.rpt``)
     - -0.152 / -0.077 ns
     - -1.222 / -0.748 ns
   * - overflow in routing's global route (``route.log``)
     - 0
     - 4,005 (3,207 edges, so its antenna repair was skipped)

The placement's worst path runs through the vertical filter
(``u_filter.product[66]_reg`` to ``out_samples[22]_reg``) and a series of
17 ``sg13g2_buf_1`` rebuffer cells that the placement's repair strung along
one net (3.54 to 5.38 ns), ahead of an ``sg13g2_xnor2_1`` of 1.22 ns. We
counted rebuffer cells in series with a short odb script:

.. list-table::
   :header-rows: 1

   * - Database
     - rebuffer cells
     - series of 4 or more
   * - release-7, ``3_place.odb``
     - 4
     - none
   * - release-7, ``4_cts.odb``
     - 99
     - one of 24
   * - first run, ``3_place.odb``
     - 90
     - one of 17
   * - first run, ``4_cts.odb``
     - 342
     - 16, 21, 22, 25, 30 and 31

Second run, with the rebuffer series taken out
----------------------------------------------

``flow/rebuffer.tcl`` now follows each setup repair of placement, the clock
stage and routing: it takes out every series of four or more rebuffer cells
and repairs setup again without buffering. Placement removed 17 cells and the
clock stage 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - first run
     - second run
   * - setup after placement, ``pix_clk`` / ``mem_clk``
     - -0.883 / -0.067 ns
     - -0.775 / +0.003 ns
   * - overflow in placement's global route
     - 207
     - 207
   * - setup after the clock stage, ``pix_clk`` / ``mem_clk``
     - -1.222 / -0.748 ns
     - -1.041 / -0.666 ns

The step helps, but the placement itself is the problem. After the clock
stage the worst ``pix_clk`` path still ends at ``out_samples[22]_reg``,
through an ``sg13g2_a221oi_1`` of 1.81 ns, with its clock 0.28 ns earlier at
the capture than at the launch. The worst ``mem_clk`` path ends at a clock
gate's enable in the read FIFO, whose clock arrives 0.77 ns before the
launching register's. Release-7's run had lost 0.2 ns from the clock stage
to the ECO stage's second session; from -1.04 ns this run could not have
reached release-6's or release-7's setup, so we stopped it before routing.

Times (``times.txt``): placement 287 and 320 s at 4 threads, the clock stage
1,140 and 817 s at 12 threads (the first beside eco-12's run at 4 threads).

Open
----

- We found no cause for the different placement besides the RTL change
  itself; the two synthesized netlists differ by 262 um2 of cells. No run
  tried another placement setting.
- The rebuffer step has been judged at placement and the clock stage only.
