release-7: the outcome mend, moved clock registers and setup driver fixes
=========================================================================

Function-5's mend of the frame controller (a7a7f6b) changes the RTL, so the
layout is a new run from the RTL. The physical repair of release-6's clock
misses goes into the same run, in the ECO stage's third session:

- 5dcbfdb: a register whose clock pin slews late moves beside its leaf
  clock driver where its data paths keep 1.0 ns of setup slack and the
  driver's arrival keeps the sink inside the window that the ``pix_clk``
  caps leave. The others get leaf buffers, grouped in x and y, only where
  the group's latest arrival plus 0.2 ns stays in that window, and a buffer
  legalized more than 40 um from its place is taken out.
- 9f2e580: on the paths within 0.05 ns of setup, each driver output with an
  edge over 0.8 ns is sized up within its family, or buffered at its output
  where the family has no larger cell.

The third session's script as release-6 ran it is kept in
``runs/release-6-eco_close.tcl`` (it ran at a5f9fe4).

Runs, all in one folder under ``/var/cache`` on a machine of 15 cores and
48 GB, on 2026-12-23 (UTC):

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
   * - flow to the ECO stage's second session
     - a7a7f6b (the RTL), flow inputs as at bd3d2d0
     - ``make -j2 build/flow/5_eco2.odb`` (09:12 to 10:08)
   * - the ECO stage's third session, first run
     - 5dcbfdb
     - ``make build/flow/5_eco.odb`` (10:09 to 10:52)
   * - the ECO stage's third session again
     - 9f2e580
     - ``make build/flow/5_eco.odb`` (12:42 to 13:00)
   * - final stage, GDS and views
     - 9f2e580
     - ``make views``
   * - sign-off and the project's checks, stopped
     - 495222b (views committed)
     - ``make -j2 signoff SIGNOFF_FLAGS=--record`` (13:09 to 13:16)
   * - the ECO stage's third session, final stage and views again
     - d5aa7e9
     - ``make build/flow/5_eco.odb``, then ``make views`` (13:16 to 13:40)
   * - sign-off and the project's checks
     - f741915 (views committed)
     - ``make -j2 signoff SIGNOFF_FLAGS=--record`` (from 13:40)

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
   * - placement
     - 4
     - 222 (its global route: 4 gcells over by one track each)
   * - clock trees
     - 12
     - 244
   * - routing
     - 12
     - 1,051
   * - ECO, first session
     - 12
     - 50 + 505
   * - ECO, second session
     - 12
     - 50 + 954
   * - ECO, third session (first run, replaced)
     - 12
     - 45 + 1,258
   * - ECO, third session (second run, at 9f2e580, replaced)
     - 12
     - 44 + 1,047
   * - ECO, third session
     - 12
     - 45 + 970
   * - final, GDS
     - 12
     - 68 + 8

The flow to GDS took about 4,206 s on the path that the checkout builds,
besides the two replaced runs of the third session.

The first sign-off run failed ``grid`` at once: 14 supply pins and shapes of
``u_previous.u_line_buffer.word_phase_reg`` and one more register were cut
off from ``VDD`` and ``VSS``, and ``ir`` stopped since neither net was in
one piece. The clock step had tried both registers beside their driver,
where the legalizer put them in a row of the other orientation, and then
sent them back to their old place without their old orientation. With the
orientation restored (d5aa7e9) the third session gave the same slack,
arrivals and miss counts as before.

The flow's extraction at sign-off's RC corners, slow corner, ``func``
(``eco_timing.rpt``, ``eco_clock.rpt``, ``final_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - Database
     - ``pix_clk`` setup (ns)
     - ``mem_clk`` setup (ns)
     - hold, fast corner (ns)
     - slew / capacitance misses
     - ``pix_clk`` arrivals (ns)
   * - routed
     - -0.352
     - -0.123
     - -0.124
     - 74 / 63
     -
   * - after the first session
     - -0.246
     - -0.121
     - +0.046
     - 24 / 17
     -
   * - after the second session
     - -0.238
     - -0.088
     - +0.050
     - 22 / 17
     - 2.371 to 2.965
   * - after the third session, first run (5dcbfdb)
     - -0.189
     - -0.115
     - +0.050
     - 13 / 5
     - 2.373 to 2.995
   * - after the third session (9f2e580)
     - -0.188
     - -0.115
     - +0.049
     - 14 / 5
     - 2.366 to 2.992
   * - final (``final_timing.rpt``)
     - -0.188 (TNS -0.53)
     - -0.115
     - +0.049
     -
     -

Release-6 had -0.017 and -0.005 ns after its second session; this run's
routing and first two sessions left -0.238 and -0.088 ns.

The third session moved 8 of the 19 registers whose clock pins slewed over
0.19 ns at the slow corner, each to within 10 to 82 um of its driver. Of
the rest, 8 kept their place because their data paths had less than 1.0 ns
of setup slack (0.007 to 0.969 ns), two because the legalizer found room no
nearer than 329 and 339 um from the driver, and four groups had no leaf
buffer because their latest sink (2.921 to 2.965 ns) plus 0.2 ns would
pass 2.97 ns. The setup step buffered three drivers: the sg13g2_nand4_1
behind the clock gate of the previous path (2.06 ns edge, -0.238 ns), and
two sg13g2_nor3_2 at the read FIFO's clock gates.

What is left at the slow corner by the flow's extraction:

- ``pix_clk`` -0.188 ns at ``u_previous.u_line_buffer.tap_words[174]_reg``:
  its line-buffer gate ``_13881_`` (sg13g2_nand3_1) sits in a pin-channel
  row at (973.4, 1160.5) um and reaches the buffer that the electrical
  repair gave it over 0.217 pF (2.92 ns edge, 2.31 ns). The legalizer put
  that buffer at (974.9, 1500.7) um, 340 um from the gate, and the
  electrical repair's buffers, unlike the new step's, are not taken out
  when they land far.
- ``mem_clk`` -0.115 ns at ``u_write.u_axi_write_master.lines_before[3]_reg``,
  from ``axi_bvalid``, through the line-answer counters that function-4's
  mend added; after the first session its worst edge was 0.209 ns
  (release-6: +0.005 ns).
- ``pix_clk`` skew: the earliest sink is a line macro's clock pin at
  2.366 ns and the latest ``u_current.vout_data[9]_reg`` at 2.992 ns, on a
  leaf of the video clock gate that no step of the session touched; after
  the second session the span was 2.371 to 2.965 ns.

The clock step on release-6's database
--------------------------------------

Before the new run reached it, the third session of 5dcbfdb ran on a copy
of release-6's ``5_eco2.odb`` (3 threads, a folder of its own; not part of
any release). It moved 21 of 27 registers (the slowest, such as
``shadow_table[441]_reg`` at 0.342 ns, to within 42 um of its driver) and
gave the six whose driver arrives before the window two leaf buffers. By
the flow's extraction ``pix_clk`` spanned 2.406 to 2.964 ns (release-6:
2.401 to 3.026 ns), and setup was -0.312 ns on ``pix_clk`` (release-6's own
third session: -0.054 ns) with 9 slew and 7 capacitance misses.

Sign-off
--------

``make -j2 signoff SIGNOFF_FLAGS=--record`` at f741915:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 13 pins over; worst driver_buf_243974/A 2.94 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_input.u_config_registers.shadow_table[1]_reg/Q 366.5 fF (at most 300)
        fail capacitance/func/typ_1p20V_25C: 3 pins over; worst u_input.u_config_registers.shadow_table[1]_reg/Q 328.2 fF (at most 300)
   OPEN  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.13093 ns (at least 0), u_previous.u_line_buffer.tap_select[6]_reg/Q
             to u_previous.u_line_buffer.tap_words[174]_reg/D; 4 of 26717 endpoints miss, by 0.2462 ns in all
   OPEN  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 234.41 ps (at most 150), u_current.current_fraction[20]_reg/CLK; 7 of 12688 pins over
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2425 s
   SIGNOFF OPEN tcon_od (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release-7
     - release-6
   * - setup, ``func``, slow / typical / fast (ns)
     - -0.131 / +0.941 / +1.514
     - -0.003 / +1.035 / +1.577
   * - setup, ``shift``, slow / typical / fast (ns)
     - +2.995 / +4.255 / +4.934
     - +3.173 / +4.341 / +4.996
   * - hold, both modes, slow / typical / fast (ns)
     - +0.166 / +0.119 / +0.058
     - +0.250 / +0.120 / +0.021
   * - slew and capacitance misses, slow corner
     - 13 and 5 (3 capacitance at typical)
     - 6 and 4
   * - register clock pins over 150 ps, typical corner
     - 7, worst 234 ps
     - 4, worst 242 ps
   * - IR drop, VDD / VSS
     - 12.9 mV (1.08%) / 12.9 mV (1.08%)
     - 12.4 mV (1.03%) / 12.7 mV (1.06%)
   * - port skew, worst corner (ns)
     - 0.363
     - 0.160
   * - design area, utilization
     - 2,522,052 um2 (cells 1,627,192, macros 894,860), 60.3%
     - 2,519,673 um2 (cells 1,624,813, macros 894,860), 60.3%
   * - cells, without buffers and ties
     - 48,554, 45,648
     - 48,548, 45,641
   * - wire length, vias
     - 6,120,403 um, 560,812
     - 6,106,398 um, 558,014

The ``mem_clk`` endpoint that misses at sign-off is
``u_write.u_axi_write_master.lines_before[3]_reg`` (-0.078 ns).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-insertion`` (slow scene on the SPEF at maximum RC, fast on minimum)
     - FAIL: ``pix_clk`` 2.366 to 2.992 ns, skew 0.626 ns (caps 3.0 and 0.6 ns); fast 0.937 to 1.239 ns, skew 0.302 ns; ``mem_clk`` 1.714 to 2.073 ns, skew 0.359 ns (fast 0.715 to 0.853 ns)
   * - ``make workload-power`` (typical corner)
     - pass: 88.445 / 34.527 / 10.633 mW full, partial and idle; standard cells 85.326 / 33.523 / 10.631 mW, ratios 12.46% and 39.29%; line macro duty 19.17% (even-line banks 20.79%), none enabled in idle
   * - ``make gating-share``
     - pass: 98.09% (12,446 of 12,688 flops)
   * - ``make scan-shift``
     - pass: 0 mismatches over eight chains (longest 1,665)
   * - ``make fourstate``
     - pass: 0 of 16 control outputs unknown
   * - ``make integration-check``
     - pass: models within 1 ps of the block at both corners; the models' earliest clock-to-output is up to 132 ps later than the block's (``scan_out[1]``, slow corner)
   * - the failing-input runs of each check
     - each failed on its bad input

Open
----

- The third session's register moves check setup slack but not the load
  that a move adds to the register's output. ``shadow_table[592]_reg``, one
  of the moved registers, now misses the capacitance limit (364.8 fF).
- The electrical repair's buffers are not taken out when the legalizer puts
  them far from their driver, and the channel rows near the line-buffer
  gates have no free site (``driver_buf_243974``, 340 um from ``_13881_``).
- The video clock gate's leaf and a line macro's clock pin set the
  ``pix_clk`` skew, and the third session has no step for either.
