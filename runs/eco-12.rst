Eco-12: a closing round after the third session, with neighbours free to shift (not adopted)
=============================================================================================

Release-7's electrical misses and its worst setup path sit in the pin
channels between the line macros. Those channels keep one row in three, and
after the third session their rows are full. We summed the cell widths in the
database's rows around the line-buffer gates of the worst path (x 900 to
1,060 um, y 1,126 to 1,172 um): 96.1 to 99.0% of each row
is cells, the rest fillers. In the rows around ``current_fraction[7]`` (x
1,650 to 1,800 um) it is 99.0 to 100%. The same five rows around the
line-buffer gates held 72 to 95% cells in release-7's ``3_place.odb``, 92 to
98.5% in its ``4_cts.odb`` and 96 to 98.5% in its ``5_route.odb``, so the
clock stage's buffers and repairs fill them. A cell that is sized up or added there
finds no free site while every other cell is locked, and the legalizer puts
it far away. Release-7's buffer for ``_13881_`` (``sg13g2_nand3_1``) in front
of ``tap_words[174]_reg`` landed at y = 1,502 um, 340 um from the gate and
further still from the register at y = 815 um.

The script in ``eco-12.tcl`` is one closing round on the third session's
result. It reads the third session's extraction, then:

- moves each register clock pin that slews over 0.17 ns at the slow corner,
  or arrives after what the ``pix_clk`` skew cap allows, to a nearer leaf of
  the same clock tree, where the change of its arrival fits the register's
  setup and hold slack;
- puts a buffer in front of each ``pix_clk`` sink that arrives more than the
  skew cap before the latest one, where its slack allows;
- sizes up, or buffers, the drivers of the slew and capacitance misses and
  the weak drivers of the paths within 0.05 ns of setup;
- legalizes the changed cells with every cell within 40 um of them free to
  shift, and takes out a new buffer that still lands more than 20 um from
  its place;
- reroutes every net on a cell that changed or moved, and runs the antenna
  rounds of the third session.

It ran on a copy of release-7's ``5_eco.odb`` and its ``eco`` extraction
(4 threads, a folder of its own under ``/var/cache``, about 85 minutes beside
another flow run), with ``FIX_IN=5_eco.odb FIX_SPEF=eco FIX_OUT=5_fix1.odb
FIX_NAME=fix1`` and the procedures of ``flow/eco_close.tcl``.

What it did
-----------

Nine register clock pins moved to nearer leaves (``current_fraction[7]``,
``[9]`` and ``[20]``, six ``tap_words`` registers). ``tap_words[365]`` kept its
leaf, since the move would have taken 0.25 ns of setup from a path with
0.03 ns. No leaf with room lay within 150 um of the other late-slewing pins.
The electrical step sized up nine drivers (three ``shadow_table`` registers to
``sg13g2_sdfrbpq_2``, five drivers of line-macro inputs) and buffered four.
Every new buffer landed within 2 um of its place:

.. code-block:: text

   legalizing 14 cell groups with 2143 neighbours free to shift
   0 buffers taken out, legalized too far from their places
   fix1: 327 cells changed or moved, 444 nets touched, 435 wires destroyed

Result
------

The flow's extraction at sign-off's RC corners (``eco_timing.rpt``,
``eco_clock.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-7's third session
     - after the closing round
   * - ``pix_clk`` setup, slow corner
     - -0.188 ns
     - -1.067 ns
   * - ``pix_clk`` hold, fast corner
     - +0.049 ns
     - -0.167 ns
   * - ``mem_clk`` setup, slow corner
     - -0.115 ns
     - -0.088 ns
   * - slew / capacitance misses, slow corner
     - 14 / 5
     - 21 / 12
   * - ``pix_clk`` arrivals, slow corner
     - 2.366 to 2.992 ns
     - 2.353 to 3.263 ns

The round made every ``pix_clk`` figure worse. From the round's database:

- The leaf that took ``current_fraction[7]`` (``clkbuf_2_3_0`` of the
  current path's gated clock) came back from the reroute with a 0.77 ns edge
  at its other sinks (``current_fraction[11]`` to ``[14]``, 3.0 ns), where
  they had 0.16 ns before.
- ``g_slot[2].u_high``'s clock pin arrives at 3.263 ns after its net was
  rerouted beside the shifted cells.
- The worst setup path, into ``vout_data[32]_reg``, now runs through two hold
  buffers that the round's hold repair added (``sg13g2_dlygate4sd3_1``, 1.02
  and 0.81 ns), behind a buffer on the channel's 8-pin net whose delay grew
  to 2.02 ns.

Moving sinks between leaves and shifting neighbours reroutes clock nets and
many signal nets in the full channels, and those routes came back worse than
the ones they replaced. The round is not part of the flow. The script stays
here with this record.
