release-6: the layout of the mended RTL
=======================================

The RTL mends of function-4 (priming behind the write responses, restarts of
a stopped previous path, frame and line events behind the encoder's words)
went through a new run from the RTL, since they change the write master, the
write path and the frame controller. The flow is release-5's but for two
changes. Placement writes an empty congestion report when the global router
writes none (66891e2), which it does only when a gcell overflows, and this
placement had none. The final stage also writes SPEFs at sign-off's RC
corners, and the Liberty models and ``make clock-insertion`` read the SPEF of
their own corner (82fca14).

Runs, all in one folder under ``/var/cache`` on a machine of 15 cores and
48 GB, on 2026-12-23 (UTC):

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
   * - flow to the ECO stage's second session
     - 69ed638, with the placement change of 66891e2
     - ``make -j2 build/flow/5_eco2.odb`` (04:39 to 05:30)
   * - the ECO stage's third session
     - a5f9fe4
     - ``make -o build/flow/5_eco2.odb build/flow/5_eco.odb``
   * - final stage, GDS and views
     - 59e4983
     - ``make -o build/flow/5_eco2.odb views``
   * - sign-off and the project's checks
     - ef8bc3c (views committed)
     - ``make -j2 signoff SIGNOFF_FLAGS=--record`` (06:19 to 07:15)
   * - crossings alone
     - b6b31c5
     - ``signoff run signoff/tcon_od.toml --only crossings``
   * - sign-off again
     - cde15ac
     - ``make signoff-run SIGNOFF_FLAGS=--record``

The ``-o`` keeps the flow's databases standing while ``design.json`` gains
bench runs, which synthesis does not read. Commit ccb66f6 then took the
whole file out of the synthesis stamp, which holds the RTL files one by one.
Because the stamp changed form, ``make -t views`` marked the databases up to
date before the sign-off. No stage input that a database depends on differs
between the run and cde15ac, and ``make views`` there does nothing.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Result
   * - synthesis
     - 1
     - 25
     - 48,548 cells, 45,641 without buffers and ties (sign-off ``size``)
   * - floorplan, scan, grid
     - 4
     - 10
     -
   * - placement
     - 4
     - 250
     - no gcell overflow in its global route (release-5: 26 entries)
   * - clock trees
     - 12
     - 250
     -
   * - routing
     - 12
     - 1,111
     - global route without overflow; the detailed route ends at 0 violations
   * - ECO, first session
     - 12
     - 45 + 398
     -
   * - ECO, second session
     - 12
     - 44 + 977
     -
   * - ECO, third session
     - 12
     - 50 + 1,615
     - 12 clock leaf buffers, antenna rounds to 0 nets
   * - final, GDS
     - 12
     - 89 + 9
     -

The flow took 4,872 s, besides 236 s of a first placement that stopped on
the missing congestion report.

The flow's extraction at sign-off's RC corners, slow corner, ``func``:

.. list-table::
   :header-rows: 1

   * - Database
     - ``pix_clk`` setup (ns)
     - ``mem_clk`` setup (ns)
     - hold, fast corner (ns)
     - slew / capacitance misses
   * - routed
     - -0.443
     - +0.005
     - -0.062
     - 71 / 49
   * - after the first session
     - -0.791
     - +0.017
     - +0.006
     - 26 / 12
   * - after the second session
     - -0.017
     - -0.005
     - +0.050
     - 26 / 13
   * - after the third session
     - -0.054
     - +0.005
     - +0.006
     - 6 / 3
   * - final (``final_timing.rpt``)
     - -0.038 (TNS -0.06)
     - +0.005
     - +0.006
     -

Sign-off
--------

The first sign-off ended at SIGNOFF FAIL: 26 checks passed, crossings
failed, and slack, clocks and electrical were open. Crossings failed on the
configuration, not on the design: its qualified entry for the outcome FIFO
still named one-bit storage, and the FIFO is two bits wide now. With the
entry mended (b6b31c5) the check passes alone.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 220 s
        fail setup/func/slow_1p08V_125C: -0.002689 ns (at least 0), u_previous.u_line_buffer.tap_select[3]_reg/Q
             to u_previous.u_line_buffer.tap_words[271]_reg/D; 1 of 26711 endpoints miss
   OPEN  clocks       14 of 16 items passed, 401 s
        fail slew/func/typ_1p20V_25C: 241.52 ps (at most 150), u_input.u_config_registers.shadow_table[441]_reg/CLK; 4 of 12683 pins over
   OPEN  electrical   15 of 19 items passed, 203 s
        fail slew/func/slow_1p08V_125C: 6 pins over; worst u_previous.u_line_buffer.tap_words[271]_reg/D 2.636 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place31134/X 303 fF (at most 300)
   PASS  drc          3 of 3 items passed, 3019 s
   PASS  lvs          11 of 11 items passed, 880 s
   PASS  ir           2 of 2 items passed, 834 s

.. list-table::
   :header-rows: 1

   * - Figure
     - release-6
     - release-5
   * - setup, ``func``, slow / typical / fast (ns)
     - -0.003 / +1.035 / +1.577
     - -0.315 / +1.127 / +1.656
   * - setup, ``shift``, slow / typical / fast (ns)
     - +3.173 / +4.341 / +4.996
     - +3.115 / +4.310 / +4.958
   * - hold, both modes, slow / typical / fast (ns)
     - +0.250 / +0.120 / +0.021
     - +0.190 / +0.124 / +0.053
   * - slew and capacitance misses, slow corner
     - 6 and 4 (none at typical and fast)
     - 7 and 2 (1 capacitance at typical)
   * - register clock pins over 150 ps, typical corner
     - 4, worst 242 ps
     - 1, 208 ps
   * - port skew, worst corner (ns)
     - 0.160
     - 0.33 (release-4)
   * - IR drop, VDD / VSS
     - 12.4 mV (1.03%) / 12.7 mV (1.06%)
     - 12.73 / 12.93 mV
   * - DRC markers, antenna nets
     - 0, 0
     - 0, 0
   * - design area, utilization
     - 2,519,673 um2 (cells 1,624,813, macros 894,860), 60.3%
     - 2,522,087 um2, 60%
   * - wire length, vias
     - 6,106,398 um, 558,014
     -

The setup miss and the worst slew miss share one line-buffer gate in a
pin-channel row: ``_14347_`` (sg13g2_nand3_1) at (960.5, 1137.8) um drives
``tap_words[271]_reg`` alone at (948.0, 808.9) um, 329 um south across the
line macros, unbuffered.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-insertion`` (slow scene on the SPEF at maximum RC, fast on minimum)
     - FAIL: ``pix_clk`` 2.401 to 3.026 ns, skew 0.625 ns (caps 3.0 and 0.6 ns); fast 1.000 to 1.252 ns, skew 0.252 ns; ``mem_clk`` 1.726 to 1.931 ns, skew 0.205 ns (fast 0.718 to 0.799 ns)
   * - ``make workload-power`` (typical corner)
     - pass: 88.502 / 34.484 / 10.796 mW full, partial and idle; standard cells 85.383 / 33.480 / 10.794 mW, ratios 12.64% and 39.21%; line macro duty 19.17% (even-line banks 20.79%), none enabled in idle
   * - ``make gating-share``
     - pass: 98.14% (12,447 of 12,683 flops)
   * - ``make scan-shift``
     - pass: 0 mismatches over eight chains (six of 1,664 on ``pix_clk``, 1,350 and 1,349 on ``mem_clk``)
   * - ``make fourstate``
     - pass: 0 of 16 control outputs unknown
   * - ``make integration-check``
     - pass: models within 2 ps of the block at both corners; the models' earliest clock-to-output is up to 135 ps later than the block's (``scan_out[1]``, slow corner)
   * - the failing-input runs of each check
     - each failed on its bad input

The three latest ``pix_clk`` sinks sit behind two of the third session's
clock leaf buffers. The session grouped a net's pins by x only, so one group
spread in y got its buffer 460 um from ``shadow_table[441]_reg`` (3.026 ns),
and the legalizer put another 350 um from ``tap_words[277]_reg`` and
``tap_words[176]_reg`` (3.016 and 3.015 ns). After the second session the
figure was 2.402 to 2.983 ns. Eco-11 took such buffers out and met both caps
but lost 0.24 ns of setup. It was reverted.

Second sign-off
---------------

``make signoff-run SIGNOFF_FLAGS=--record`` at cde15ac, with the crossing
entry mended and the pending rows of release-6, took 43 minutes (DRC again
the longest). A first start at bdf1612 stopped at once with SIGNOFF ERROR,
because the sign-off command takes a ``tcon_od`` key in ``signoff/pending``
only for one of its own checks. The project's insertion row now has a key of
its own (``project:clock-insertion``).

.. code-block:: text

   PASS  crossings    5 of 5 items passed
   OPEN  electrical   15 of 19 items passed
   OPEN  slack        35 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   SIGNOFF OPEN tcon_od (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, levels, faults, record

The open items' figures equal the first run's, and so do the 18 figures
that ``record`` wrote to ``runs/signoff.csv``. The drop by feed point
(``scripts/ir_by_feed.py``), in mV:

.. code-block:: text

   feed point            VDD at (um)  drop (mV)          VSS at (um)  drop (mV)
   south-west       72.06,    19.90       7.74     34.26,    19.90       7.73
   south-east     2491.26,    19.90      12.09   2453.46,    19.90      12.38
   north-west       72.06,  1673.54       8.33     34.26,  1673.95       8.14
   north-east     2491.26,  1673.54      11.81   2453.46,  1673.95      12.27
   centre         1281.66,   848.00      12.37   1243.86,   848.00      12.66
