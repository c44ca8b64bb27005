place-5: rows in the pin channels and the corridor
===================================================

place-4 left the pin channels and the corridor between the line-macro
columns without rows. Every net on a macro pin crossed up to 700 um of empty
space to its first cell, which gave route-1 its 472 fF loads, its 5.4 ns slews
and its worst setup path, and the global route overflowed at the channel
ends where those nets met the macros' Metal4 supply pins. The SRAM's Metal4
is half covered by its own obstructions; the rest of the lower 39 um on its
pin edge is supply pins, which the global router does not count, so it sent
nets over the macro edge there and the detailed router shorted them to the
pins.

Three changes, all in the floorplan and placement scripts:

- One row in three stays in the channels and the corridor
  (``FLOW_BAND_ROWS``), so the cells that belong beside the pins can sit
  there at a low density.
- The SRAMs' Metal4 supply pins become routing obstructions (0.2 um larger
  than the pins), kept in the database for the routing stages.
- The east even-line macro moves under the east end of the array. The south
  pins (``pix_clk``, ``pix_rst_n``, the scan ports and ``test_mode``) stood
  behind that macro in place-4, where nothing can route north. They now sit
  in the gap between the two macros, within 190 um of the middle of the
  edge. A new floorplan check, ``pins clear of macros``, fails on place-4
  (20 pins behind ``g_bank[1]``) and passes here.

Four trials, each from the same netlist, 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Rows kept
     - Even-line macros
     - Overflow
     - pix / mem setup (ns)
     - Place time (s)
   * - place-4
     - none
     - side by side
     - 2,198
     - -0.158 / +0.051
     -
   * - 5a
     - one in three
     - side by side
     - 3
     - +0.015 / +0.069
     - 589
   * - 5b
     - one in two
     - side by side
     - 53
     - +0.009 / +0.229
     -
   * - 5c
     - one in three
     - gap at 820 to 1,319 um, pins at 908 to 1,208
     - not reached
     - -10.8 at the start of repair
     - stopped
   * - 5e
     - one in three
     - gap at 820 to 1,319 um, pins at 1,082 to 1,319
     - 32
     - +0.002 / +0.098
     - 394

Trial 5c was stopped in timing repair. Its global placement had pulled the
cells of one interpolator (``u_current.g_interp[1]``) apart, so that each gate
of its adder drove 0.05 to 0.11 pF of wire (1 ns a stage) and the worst path
was 16.7 ns long. Only the pin span differs from 5e, and 5e's same interpolator
is compact, so we take 5c for a chaotic outcome of the timing-driven global
placement rather than a property of the floorplan. This was not
investigated further.

5e is the committed floorplan. Its reports:

.. code-block:: text

   Design area 2280944 um^2 55% utilization.

   Worst slack at the slow corner, placement parasitics (flow view)
   pix_clk  setup    0.002 ns
   mem_clk  setup    0.098 ns
   tns max 0.00

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          313415        160357           51.16%             1 /  2 /  5
   Metal3          530404        266862           50.31%             2 /  0 / 16
   Metal4          771927        195573           25.34%             0 /  0 /  0
   Metal5          811966        165714           20.41%             2 /  0 / 11
   Total          2427712        788506           32.48%             5 /  2 / 32

   region    cells_um2   rows_um2  density
   axi           29052      62996    46.1%
   encoder      120155     247592    48.5%
   band         140144     287031    48.8%
   table        307281     639613    48.0%

Every floorplan, scan and constraint check passes on 5e, and the early
sign-off (``signoff run --early``) passes lock, constrained, exceptions and
sdc with the constraints of this commit.

The picture shows the channel and corridor rows holding the capture and
driver cells (brown and blue) beside the macro pins.

.. image:: place-5.png

.. image:: place-5-congestion.png

Reproducing 5e
--------------

A CI run from a clean checkout at commit 8ed2c36, whose func SDC held
``test_mode`` at 0 and bounded the reset ports in the flow view too, placed
the same netlist differently from round 260 of global placement on. Its table
region diverged without the placer noticing, as in 5c, and timing repair
started at -18.6 ns with 4,247 violating endpoints. 5e had noticed the
divergence of two regions and gone back to its snapshot of round 388. The
flow view of the func SDC is now the one 5e was placed with (``test_mode``
free, reset ports false paths), and only the sign-off view differs. Run
``build/flow7`` (commit 1cfcc90, 4 threads) then repeats 5e round for round,
reverts at round 388 and ends at the same +0.002 ns. The cause of the
undetected divergence was not found; a placement made from other
constraints or another thread count may meet it again.
