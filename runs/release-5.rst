release-5: the release run with the ECO stage in three sessions
===============================================================

``make -j2 views`` from a clean clone of 865a811 under ``/var/cache``, on a
machine of 15 cores and 48 GB, started at 09:49 UTC on 2026-12-22, with one
CI run beside it; then ``make -j2 signoff SIGNOFF_FLAGS=--record`` in the
same folder at f66414e (the views of the first part committed), started at
14:10 UTC. Its flow differs from release-4's in the ECO stage only: the
second session (``flow/eco.tcl``) now ends at ``5_eco2.odb``, and a third
session (``flow/eco_close.tcl``), on an extraction made in a session of its
own, buffers late-slewing register clock groups, sizes up or buffers the
drivers of the electrical misses, sizes for setup, repairs hold, reroutes
and ends with antenna rounds (diodes, then gate area).

The second part took 2,823 s and ended at SIGNOFF FAIL: 26 checks passed;
antenna failed only because its pending row was still there (no net over
the ratio; the row is removed); slack, clocks and electrical open;
``record`` wrote 18 figures to ``runs/signoff.csv``. Every project check
that ``make signoff`` runs passed. The clean run took 8,416 s, 2 h 20 min
(part 1 5,593 s, part 2 2,823 s).

Flow
----

Times from the flow's ``times.txt``; part 1 took 5,593 s in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Result
   * - synthesis
     - 1
     - 27
     -
   * - floorplan, scan, grid
     - 4
     - 9
     -
   * - placement
     - 4
     - 226
     -
   * - clock trees
     - 12
     - 235
     -
   * - routing
     - 12
     - 2,091
     - the detailed route ends at 0 violations
   * - ECO, first session
     - 12
     - 48 + 388
     - extraction of the routed database, then ``flow/eco_repair.tcl``
   * - ECO, second session
     - 12
     - 46 + 1,394
     - extraction of ``5_eco1.odb``, then ``flow/eco.tcl`` to
       ``5_eco2.odb``
   * - ECO, third session
     - 12
     - 44 + 942
     - extraction of ``5_eco2.odb``; 8 clock buffers (``sg13g2_buf_8``)
       at the middle of late-slewing register groups on six leaf nets, up
       to 0.325 ns of slew at the slow corner before; 35 drivers of
       electrical misses sized up, 7 buffered (``sg13g2_a22oi_1``
       ``u_current._24622_`` and five ``sg13g2_nand3_1`` tap-selection
       gates of the line buffer); 2 buffers beside macro pins; setup
       sizing 3 resized, pins swapped on 8; hold repair 12 buffers; 62
       cells changed, 148 nets touched; detailed route 4 minutes to 0
       violations; antenna rounds: 10 nets (diodes), 1 net (``net29826``
       at ``place29825/A``: ``sg13g2_buf_2`` to ``sg13g2_buf_4``), 0 nets
   * - final
     - 12
     - 58
     - setup -0.025 ns, hold +0.073 ns slow and +0.014 ns fast at nominal
       RC (``final_timing.rpt``); design area 2,522,087 um2 (60%)
   * - GDS
     - 1
     - 8
     -

With the extraction scaled to sign-off's RC corners (``eco_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - after the second session
     - after the third session
   * - ``pix_clk`` setup, slow (ns)
     - -1.327
     - -0.372
   * - ``pix_clk`` hold, slow / fast (ns)
     - +0.122 / +0.041
     - +0.149 / +0.018
   * - ``mem_clk`` setup / hold, slow (ns)
     - +0.184 / +0.225
     - +0.184 / +0.227
   * - slew / capacitance misses, slow
     - 29 / 21
     - 7 / 4
   * - ``pix_clk`` late arrival, slow (ns)
     - 2.423 to 2.986
     - 2.425 to 2.996

The figures after the second session equal release-4's after its ECO stage
to the picosecond, as the first two sessions' inputs are release-4's.

The abstract LEF equals the committed one; both Liberty models differ from
release-4's and were committed at f66414e, before the sign-off started.

Sign-off
--------

``signoff run signoff/tcon_od.toml -j 8 --record --out build/signoff/full``:
lock, rebuilt (the abstract LEF and both Liberty models equal to the
committed ones), design, size, bench, coverage, mutants, rtl, gatesim,
structure, grid, crossings, equiv, parasitics, placement, corners, macros,
routing, sdc, constrained, exceptions, power, ir, drc (3 of 3 items, 2,812
s, the kit's deck with its extra rules), lvs (11 of 11) and goals passed;
frozen, levels, faults and record not applicable. IR drop by feed point
(``scripts/ir_by_feed.py``): VDD at most 12.73 mV and VSS at most 12.93 mV,
both at the centre feed point. Open or failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.315 ns in func at the slow corner, 1 of 26,390 endpoints:
       ``u_previous.u_line_buffer.tap_select[0]_reg/Q`` to
       ``u_previous.u_line_buffer.tap_words[367]_reg/D``; 35 of 36 items
       met. Release-4's misses at line macro ``g_slot[2].u_low``'s
       address pins are gone
   * - electrical
     - slow: 7 slew pins (worst ``driver_buf_640318/A``, 3.254 ns against
       2.507, the buffer at the output of line-buffer gate ``_14603_``,
       which slews at 3.242 ns itself), 2 capacitance pins
       (``u_current.g_interp[1].u_interp.result[5]_reg/Q`` 313.8 fF
       against 300; line macro ``g_slot[3].u_low`` ``A_DOUT[32]`` 72.3 fF
       against 64); typical: 1 capacitance pin (the same macro pin, 65.2
       fF); 13 of 19 items met
   * - clocks
     - 1 register clock pin over 150 ps at the typical corner,
       ``u_input.u_config_registers.shadow_table[9]_reg/CLK`` at 208 ps
       (release-4: 17 pins, 250 ps); 14 of 16 items met
   * - antenna
     - no net over the ratio; the check failed only because the pending
       row was still there, and the row is removed

Worst slack of each mode and corner, from the sign-off's timing tables
(``timing/MODE/CORNER/sta.tsv``, its ``worst`` rows, over both clocks):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow / typical / fast
     - -0.315 / +1.127 / +1.656
     - +0.190 / +0.124 / +0.053
   * - shift, slow / typical / fast
     - +3.115 / +4.310 / +4.958
     - +0.190 / +0.124 / +0.053

Project checks, run by ``make signoff`` on the final netlist and SPEF; all
passed:

- ``make scan-shift``: 0 mismatches through the 8 chains (longest 1,643);
- ``make fourstate``: 0 of 16 control outputs unknown after reset;
- ``make workload-power`` (typical corner): full load 89.107 mW (cells
  85.990, SRAMs 3.117), partial load 34.137 mW (33.133, 1.004), idle
  11.080 mW (11.078, 0.002); idle 12.88% and partial load 38.53% of
  full-load standard-cell power; line macros on 19.17% of the full-load
  cycles, even-line macros on 20.79%, none in idle;
- ``make gating-share``: 98.12% (12,295 of 12,531);
- ``make clock-insertion``: ``pix_clk`` slow 2.359 to 2.886 ns (skew 0.527
  ns), fast 1.075 to 1.410 ns (0.335 ns); ``mem_clk`` slow 1.647 to 1.999
  ns (0.352 ns), fast 0.723 to 0.878 ns (0.154 ns);
- ``make integration-check`` and the mutants of these checks: passed (the
  mutants failed as they must).

Before and after, class by class
--------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - release-4
     - release-5
   * - setup, func, slow
     - -1.18 ns, 2 endpoints, TNS -1.62
     - -0.315 ns, 1 endpoint
   * - slew / capacitance pins, slow
     - 28 / 15
     - 7 / 2
   * - register clock slew, typical
     - 17 pins, 250 ps
     - 1 pin, 208 ps
   * - antenna nets
     - 2
     - 0

What is open, and why: the worst setup path and the worst slew sit on the
line buffer's tap-selection gates (``sg13g2_nand3_1``), whose family has no
larger cell. The third session put a buffer at each such gate's output, but
the legalization after it moved them far off: in ``5_eco.odb`` (read after
the run), ``_14603_`` stands at (884.2, 1137.8) um and its buffer
``driver_buf_640318`` (an ``sg13g2_buf_8`` after setup sizing) at (885.6,
801.4) um, 336 um south; ``_13705_`` at (912.0, 1160.5) and
``driver_buf_240314`` at (913.4, 1500.7), 340 um north. So the gate now
drives 240 fF of wire to its buffer (3.24 ns of slew), and the path
``tap_select[0]_reg`` to ``tap_words[367]_reg`` takes 2.59 ns in that gate
alone. The next step is to place such a buffer where a legal site lies
near the gate (or on the way to its loads) and to check the distance after
legalization. The last late clock pin is a shadow-table register that no
group buffer took (208 ps typical, under the session's slow-corner bound of
0.19 ns).
