eco-10: cells of the ECO stage's third session placed by script (failed, reverted)
==================================================================================

Why: release-5 missed setup on one endpoint (-0.315 ns) and slew on seven
pins because the legalizer of the ECO stage's third session moved two of
the buffers that ``driver_fixes`` had put at the outputs of line-buffer
``sg13g2_nand3_1`` gates about 340 um from them (runs/release-5). Read on
this run's ``3_place.odb``: ``u_previous.u_line_buffer._14603_`` sits in
a pin-channel row at (884.2, 1137.8) um and drives a single register,
``tap_words[367]_reg``, at (881.7, 814.8) um, 323 um south across the line
macros; ``_13705_`` drives ``tap_words[180]_reg`` the same way. The
channel rows there are full: over the 630 isolated channel and corridor
row stretches of 50 um, 127 are 90% or more occupied at ``3_place.odb``,
so the legalizer found its nearest free site in the band south of the
macros, beside the register.

What was tried: ``flow/eco_close.tcl`` at commits 1b8eafa and ccd8731
(both reverted; the file is release-5's again). Each cell that the
session adds or resizes went to the nearest free row position from where
the edit put it, by a script of its own, and stayed locked through the
legalizer. Where nothing was free within 60 um, cells moved out of the
way first ("make room"); a resized cell with no room kept its old size.

Runs, each from a clean checkout on this machine (15 cores, 48 GB; the
flow's stages are slower here than on release-5's machine: routing 4,659 s
against 2,091 s at the same 12 threads). ``make -j2 build/flow/5_eco2.odb``
at 88ca837 rebuilt the first two ECO sessions with release-4's and
release-5's figures to the picosecond (-0.949, -0.156 and -1.327 ns of
setup after routing and each session), then ``make -j2 views``:

- First try (1b8eafa), make room by single cells, each to the free spot
  nearest the middle of its own nets' pins: the moves freed no gap wide
  enough; ``driver_buf_440317`` and ``driver_buf_240315`` still went 306
  and 328 um from their gates, and two clock leaf buffers 217 and 242 um
  from their sink groups. Stopped in the third session's detailed route.
- Second try (ccd8731), make room by clearing one row segment of the cell's
  width: the third session took 4,611 s (extraction included). Placed
  cells: the buffers of ``_14603_``, ``_14144_`` and ``_13722_`` 55, 42
  and 24 um from their gates, ``_14582_``'s 99 um, ``_13705_``'s still
  312 um (no segment near it could be cleared); three resized registers
  went back to their old size; of the nine clock leaf buffers (bound
  lowered from 0.19 to 0.18 ns at the slow corner), eight went within 40 um
  of their sink groups and one 150 um away.

.. list-table:: Flow's extraction at sign-off's RC corners (``eco_timing.rpt``)
   :header-rows: 1

   * - Figure
     - release-5, after the third session
     - eco-10, second try
   * - ``pix_clk`` setup, slow (ns)
     - -0.372
     - -0.849
   * - ``pix_clk`` hold, slow / fast (ns)
     - +0.149 / +0.018
     - +0.147 / +0.025
   * - ``mem_clk`` setup / hold, slow (ns)
     - +0.184 / +0.227
     - +0.184 / +0.227
   * - slew / capacitance misses, slow
     - 7 / 4
     - 7 / 10
   * - nets over the antenna ratio (flow's check)
     - 0
     - 3

Cause of the loss, from ``eco_paths.rpt``: the new worst path runs from
``tap_select[0]_reg`` through ``_14598_`` (``sg13g2_nand3_1``, 2.41 ns)
to ``tap_words[368]_reg`` (-0.85 ns). To make room for
``driver_buf_340316`` the script had moved ``place29454``
(``sg13g2_buf_2``, 0.73 ns of slack), the buffer that ``_14598_`` drives,
from the channel row to (959.5, 699.3) um beside its register, about 430
um away: the wire of its net grew shorter in half-perimeter (-29.9 um),
which the script took as the cost, but the weak gate now drives the whole
of it. A cost in wire length does not see which cell drives the wire.

Decision: reverted; no sign-off ran on this result, and release-5 stays
the release. A next attempt needs the cost of a move in delay (the driver
of each net that a moved cell is on, timed with the new wire), or room in
the channel rows kept from placement on: a trial of one row in two there
(``FLOW_BAND_ROWS`` = 2, 4 threads, to ``3_place.odb``) left 118 of 940
stretches 90% or more occupied and gave 340 entries in the placement's
congestion report against 26 with one row in three, as place-5's trial
5b had shown (53 overflowing edges against 3).
