eco-7 and eco-8: buffers beside the macro pins in the ECO stage's first session
===============================================================================

Both runs are the ECO stage's first session (``flow/eco_repair.tcl``) on
release-3's routed database (``5_route.odb``, byte for byte the same as
release-4's), with release-3's extraction of it (``eco_routed_slow.spef``,
``eco_routed_fast.spef``): delay cells out of the late clock chains, a
buffer beside each macro pin that misses its limit, the repair (design,
setup, hold), the incremental reroute and the detailed route. Scratch
build folders, 4 threads at lower priority beside release-4. Each result
was then extracted by ``flow/extract.tcl`` in a session of its own and
measured in another (slack, clock arrivals, ``report_check_types
-violators`` at the slow scene).

Why: after eco-5, 58 slew and 40 capacitance misses stood. Of the 98 that
the timer listed on eco-5's result, 40 were line-macro data inputs
(``A_DIN``), 22 line-store and line-macro outputs (``A_DOUT``, 64 fF limit)
and 7 other line-macro inputs. The data inputs are nets of one buffer to
the same bit of three stacked macros: ``net30868``, a ``sg13g2_buf_4`` at
(1051, 1480) um to ``A_DIN[31]`` of slots 2, 3 and 4 at y = 839 to 1198
um, 640 um apart by its pins and extracted at 0.317 pF, 0.80 ns of slew
against 0.60 ns. The repair, which buffers by its own Steiner estimate of
the wire, left them.

- eco-7: a ``sg13g2_buf_2`` 4 um beside every macro pin on the list (98
  buffers): beside an input it drives that pin alone, beside an output it
  takes over the net's loads.
- eco-8: as eco-7, but only where the worst path through the pin keeps
  1.5 ns of setup slack at the slow corner (pins that no path reaches, the
  BIST inputs held in both modes, take theirs): 92 buffers; six pins of
  slot 2 and slot 1 low (``A_REN``, ``A_MEN``, ``A_ADDR[1,5,6]``) with 0.09
  to 1.17 ns got none.

.. list-table:: Flow's extraction at sign-off's RC corners, slow corner unless named
   :header-rows: 1

   * - Figure
     - release-3 route
     - eco-5 (no macro buffers)
     - eco-7
     - eco-8
   * - ``pix_clk`` setup (ns)
     - -0.949
     - -0.167
     - -3.214
     - -0.156
   * - ``pix_clk`` hold, slow / fast (ns)
     - +0.005 / -0.063
     - +0.153 / +0.015
     - +0.143 / +0.012
     - +0.144 / +0.016
   * - ``mem_clk`` setup / hold (ns)
     - +0.196 / +0.186
     - +0.191 / +0.222
     - +0.191 / +0.222
     - +0.191 / +0.222
   * - slew / capacitance misses
     - 82 / 76
     - 58 / 40
     - 33 / 25
     - 28 / 24
   * - ``pix_clk`` late arrival (ns)
     - 2.420 to 3.211
     - 2.420 to 2.987
     - 2.420 to 2.985
     - 2.420 to 2.977
   * - detailed route (violations by pass)
     -
     - 2,683, 290, 258, 0
     - 4,175, 367, 300, 0
     - ends at 0

eco-7's worst three paths all end on slot 2 low's macro through a new
buffer: the read enable ``A_REN`` at -3.21 ns, where
``u_line_buffer.g_slot[2].u_low._13192_`` (``sg13g2_nor2b_1``) drives the
long wire with a 1.95 ns edge and the buffer behind it takes 1.25 ns; two
more at -1.29 and -0.99 ns. The buffer does not shorten the wire, and
behind a weak gate it adds its own slow stage; hence eco-8's slack guard.
eco-8's worst paths end on ``vout_data`` (-0.16, -0.12, -0.11 ns), as in
eco-5.

Of eco-8's 52 remaining misses, 13 are line-macro inputs (the six pins
that the guard kept, and data inputs at 0.62 to 0.63 ns whose buffers
themselves see the long wire), 1 a line-store output at 0.07 pF, the rest
register outputs and buffers just over the 300 fF limit (up to 0.44 pF at
a ``shadow_table`` register) and gate outputs in the line buffer's tap
selection at 2.5 to 3.4 ns of slew. The second session's repair reads
these with a new extraction (runs/eco-6, release-4).

eco-8's database is byte for byte release-4's ``5_eco1.odb`` (12 threads
there, 4 here), so these figures are release-4's first session.
