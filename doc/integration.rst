tcon_od integration notes
=========================

``tcon_od`` is one hardened block with a west video input, an east video
output to the panel formatter, and two AXI4 masters towards the memory
controller's frame-store ports on its north edge. It runs on two asynchronous
clocks, ``pix_clk`` at 148.5 MHz and ``mem_clk`` at 166 MHz, and has one
supply pair on TopMetal1. This note is what the chip level needs to place,
feed, clock and time it. Port behaviour is in the interface specification,
and the design itself in the specification.

The block is not signed off: the items that miss stand in the last section.
Unless a paragraph names another run, the figures below come from
release-7, the layout of the RTL as frozen at a7a7f6b on the outline of
2,544 x 1,696 um, its views and its sign-off (run release-7). The RTL has
since been mended at 0e6da8e (run function-6) and has no layout yet, so the
views describe a block whose write packer can still lose frame end marks in
a write stall over four or more frames. The ports and their timing are not
expected to change with the new layout, but no run has confirmed that.

Views
-----

``make views`` writes the hand-off views from the final database, each in an
openroad session of its own. The GDS and SPEFs are those of the flow's final
stage, and each Liberty model is written with the SPEF of its own corner.
The abstract LEF and the two Liberty models are committed in ``views/`` as
generated files, copied from release-7; the sign-off configuration
lists them under ``[[rebuilt]]``, so that every sign-off run holds them
equal to the views it has just rebuilt (Liberty figures within 1%). The
GDS, netlist, SPEFs and mode SDCs are built, never committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``build/flow/6_final.gds``
     - layout with the kit's cell and SRAM layouts
   * - LEF
     - ``tcon_od.lef``
     - abstract: outline, signal pins, supply straps, obstructions on every
       layer the block uses (Metal1 to TopMetal1)
   * - Liberty
     - ``tcon_od_slow.lib``, ``tcon_od_fast.lib``
     - timing model of the functional mode at the slow (1.08 V, 125 C) and
       fast (1.32 V, -40 C) corners
   * - netlist
     - ``tcon_od.v``
     - gate-level netlist with the scan chains stitched
   * - SDC
     - ``tcon_od_func.sdc``, ``tcon_od_shift.sdc``
     - each mode as the tools read it, with the port delays resolved to
       their reference registers
   * - SPEF
     - ``build/flow/6_final.spef``, ``6_final_slow.spef``,
       ``6_final_fast.spef``
     - one extraction at the nominal rules for the typical corner, and the
       same scaled to sign-off's RC corners: 1.11 times for the slow corner
       (maximum RC) and 0.89 times for the fast one (minimum RC)
   * - power
     - ``power_table.json`` of ``make workload-power``
     - power of the three bench workloads, by part

The models are written from the functional constraints with
``scan_en`` and ``test_mode`` held low, and without the ports' driving cells
(``constraints/tcon_od_views.sdc``). A driving cell would be counted into
every arc, the clock insertion included. On route-1 the ``sg13g2_buf_4`` of
the functional SDC made the slow ``pix_clk`` insertion 0.27 ns longer
(3.75 to 4.80 ns against 3.48 to 4.53 ns), so the chip must apply its own
drivers at the block's inputs. The models carry no derate either, and the chip
applies its own 5% on cells and nets.

Outline and pins
----------------

The outline is 2,544 x 1,696 um. Signal pins on the north and south edges
are on Metal2, those on the west and east edges on Metal3. Nothing of the
chip may route over the block below TopMetal2.

.. image:: integration_pins.png

The pin map is drawn by ``scripts/pin_map.py`` from the committed abstract
LEF (``$PYTHON_EXE scripts/pin_map.py views/tcon_od.lef
doc/integration_pins.png``), which every release since release-1 has
rebuilt byte for byte. Each pin is drawn as a 40 um mark so that it shows
at this scale. Pin centres:

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Span (um)
   * - ``vin_*``
     - west
     - 51
     - y = 807.2 to 849.2
   * - ``vout_*``, ``stat_*``
     - east
     - 51 and 6
     - y = 841.7 to 888.7
   * - AXI write channels, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - north
     - 126
     - x = 15.4 to 307.2
   * - ``mem_clk``, ``mem_rst_n``
     - north
     - 2
     - x = 312.5 and 314.9
   * - AXI read channels, ``axi_ar*``, ``axi_r*``
     - north
     - 116
     - x = 317.8 to 610.6
   * - ``pix_clk``, ``pix_rst_n``, ``scan_*``, ``test_mode``
     - south
     - 20
     - x = 1082.9 to 1277.8 (``pix_clk`` at 1277.8, ``pix_rst_n`` at 1274.9)

The views stage checks that every signal pin of the LEF lies on its group's
edge and layer and that both supply pins are on TopMetal1 alone, and stops
otherwise. On release-7's views it found 372 signal pins and 2 supply pins
in place.

Supplies and static drop
------------------------

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``: vertical,
7.56 um wide, 75.6 um apart for each net and alternating, over the whole core.
Metal5 straps (1.89 um, 37.8 um pitch for each net) run across them and over
every SRAM. The chip feeds each rail from TopMetal2 at five points, the strap
nearest each corner of the core and the one nearest its centre.

The sign-off drop analysis feeds each rail at exactly those five points at
the full-load power of the bench. ``make signoff`` then groups its voltage
maps by the nearest feed point (``scripts/ir_by_feed.py``, which writes
``build/signoff/ir_by_feed.txt`` and judges nothing), to give the worst drop
in the area that each point serves (release-7):

.. list-table::
   :header-rows: 1

   * - Feed point
     - VDD at (um)
     - VDD drop (mV)
     - VSS at (um)
     - VSS drop (mV)
   * - south-west
     - 72.06, 19.90
     - 7.59
     - 34.26, 19.90
     - 7.56
   * - south-east
     - 2491.26, 19.90
     - 12.23
     - 2453.46, 19.90
     - 12.65
   * - north-west
     - 72.06, 1673.54
     - 7.67
     - 34.26, 1673.95
     - 7.64
   * - north-east
     - 2491.26, 1673.54
     - 12.28
     - 2453.46, 1673.95
     - 12.94
   * - centre
     - 1281.66, 848.00
     - 12.91
     - 1243.86, 848.00
     - 12.94

The sign-off's ``ir`` check gives the worst drop as 12.9 mV on VDD (1.08%
of 1.2 V) and 12.9 mV on VSS (1.08%) at the bench's full-load activity
(typical corner, release-7). The requirement allows 2% at 1.25 times
full-load power, which is 1.6% (19.2 mV) at full-load power since static
drop scales with the current. The block therefore takes 67% of the drop
budget, and the chip's grid from its pads to the five TopMetal2 taps may
drop at most 6.2 mV at full-load power (7.8 mV at 1.25 times) on each rail
for the sum to hold. The centre and the two east feed points see the most
drop, the east ones nearest the overdrive table and its clock gates.

Clocks
------

Both clocks enter on Metal2 pins and are buffered inside the block by a
scripted trunk to the centre of their registers. The Liberty models give the
insertion delay from the clock pin to the registers as ``min_clock_tree_path``
and ``max_clock_tree_path``.

The figures are those of the committed models, which release-7 wrote from
the SPEF of each corner (maximum RC at the slow corner, minimum at the
fast one):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min to max (ns)
     - Skew (ns)
   * - ``pix_clk``
     - slow
     - 2.060 to 2.702
     - 0.642
   * - ``pix_clk``
     - fast
     - 0.821 to 1.136
     - 0.315
   * - ``mem_clk``
     - slow
     - 1.428 to 1.811
     - 0.383
   * - ``mem_clk``
     - fast
     - 0.608 to 0.765
     - 0.157

These are without derates. The specification caps ``pix_clk`` insertion at
3.0 ns and skew at 0.6 ns at the slow corner, because the formatter's clock
is balanced against this block. With sign-off's 5% derates, at every sink
and on the same SPEFs, ``make clock-insertion`` measures 2.366 to 2.992 ns
and a skew of 0.626 ns at the slow corner (0.937 to 1.239 ns and 0.302 ns
at the fast one), so release-7 meets the insertion cap, with 8 ps to spare,
and misses the skew cap by 26 ps. The port
budgets below count from the mean clock arrival at the block's registers,
so the chip's tree must deliver the receiver's and the formatter's clocks
at that mean. The integration check uses the midpoint of the model's
insertion for it (2.38 ns slow, 0.98 ns fast on ``pix_clk``; 1.62 and
0.69 ns on ``mem_clk``). ``mem_clk`` has no cap (``make
clock-insertion`` gives 1.714 to 2.073 ns, skew 0.359 ns, at the slow
corner and 0.715 to 0.853 ns at the fast one), but the memory controller's
frame-store ports see the same budgets against it.

Port budgets and loads
----------------------

Each budget is the external part of the cycle: the delay that the neighbour
may take before an input reaches the pin, or after an output leaves it,
counted from the mean clock arrival at the block's registers. The holds are
against zero external delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ns)
     - Driver and load assumed
   * - ``vin_*``
     - ``pix_clk``
     - 2.7 input
     - ``sg13g2_buf_4``
   * - ``vout_*``
     - ``pix_clk``
     - 2.7 output
     - 10 fF
   * - ``axi_*`` inputs
     - ``mem_clk``
     - 3.3 input
     - ``sg13g2_buf_4``
   * - ``axi_*`` outputs
     - ``mem_clk``
     - 3.3 output
     - 20 fF
   * - ``stat_*``
     - ``pix_clk``
     - 40% of the period (2.69) output
     - 10 fF
   * - ``pix_rst_n``, ``mem_rst_n``
     - own domain
     - none in the functional mode (asynchronous, released inside)
     - ``sg13g2_buf_4``
   * - ``scan_*``, ``test_mode``
     - ``pix_clk`` (chains 0 to 5, ``scan_en``, ``test_mode``) or
       ``mem_clk`` (chains 6 and 7)
     - 40% of the 40 ns shift period
     - ``sg13g2_buf_4``, 10 fF

Timing model check
------------------

``make integration-check`` is the chip level's view of these figures. It
builds a wrapper from the tech LEF, the block's abstract LEF and the Liberty
model of one corner: a Verilog top (written to the build folder) that
instances the block, a die 50 um larger on every side with the block in its
middle, and each top port on the die edge beside its block pin. In one
session for each corner it times every port through the model, then times the
routed netlist with that corner's SPEF on the same terms (no derates, no port
drivers, the loads above) and compares the two port by port. It fails on a view that
cannot be read, a port missing from the LEF or the Liberty, a pin off its edge
or layer, a difference above 10 ps in a setup or hold time at an input, in a
clock-to-output delay or in the clock insertion, and on a negative slack of a
port budget through the model. ``make integration-check-mutant`` feeds it a
LEF without ``vin_data[3]`` and a slow model whose ``vin_data[47]`` asks
0.2 ns more setup, and must see it fail on both.

On release-7's views the check passed at both corners. Every pin was on
its edge and layer, the model's clock insertion equalled the block's to the
picosecond, and the largest difference at one port in a judged figure was
1 ps (``axi_araddr[21]`` latest clock-to-output, slow corner). The worst
figures by group, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Group
     - Slow, block / model
     - Fast, block / model
   * - setup at input
     - ``vin_*``
     - 1.080 / 1.080
     - 0.446 / 0.446
   * - hold at input
     - ``vin_*``
     - 1.435 / 1.435
     - 0.701 / 0.701
   * - setup at input
     - AXI inputs
     - 0.747 / 0.747
     - 0.237 / 0.237
   * - hold at input
     - AXI inputs
     - 1.053 / 1.053
     - 0.482 / 0.482
   * - clock-to-output, latest
     - ``vout_*``
     - 4.742 / 4.741
     - 1.758 / 1.758
   * - clock-to-output, latest
     - AXI outputs
     - 3.269 / 3.268
     - 1.224 / 1.223
   * - clock-to-output, earliest
     - ``vout_*``
     - 3.128 / 3.199
     - 1.259 / 1.300
   * - clock-to-output, earliest
     - AXI outputs
     - 1.980 / 2.048
     - 0.827 / 0.864

The setup and hold times count from the clock edge at the block's clock pin,
so they hold the insertion delay: ``vin_*`` needs its data held 1.44 ns after
the ``pix_clk`` edge at the pin at the slow corner, which a receiver clocked
at the block's mean register arrival provides.

Slack of the budgets through the model, from the midpoint of the model's
insertion (see Clocks) and without derates:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow, setup / hold
     - Fast, setup / hold
   * - ``vin_*``
     - 0.373 / 0.896
     - 2.410 / 0.228
   * - ``vout_*``
     - 1.474 / 0.768
     - 3.055 / 0.271
   * - ``stat_*``
     - 1.935 / 1.177
     - 3.191 / 0.421
   * - AXI inputs
     - 0.177 / 0.517
     - 1.621 / 0.154
   * - AXI outputs
     - 0.896 / 0.378
     - 2.007 / 0.128

Every budget holds through the model at both corners. AXI inputs keep the
least setup, 0.18 ns at the slow corner before the 5% derate that sign-off
applies.

The model writer keeps only the latest clock-to-output of each output, one
figure for a rising and one for a falling output, so the chip's hold check at
an output sees the earlier of those two where the earliest path applies. That
is up to 132 ps late at one port (``scan_out[1]``, slow corner). On the
functional outputs it is up to 88 ps (``stat_*``), 79 ps (``vout_*``) and
70 ps (AXI) at the slow corner, and 49, 45 and 39 ps at the fast one (the
earliest rows, which the check lists and does not judge). The chip must
allow for it in hold at the formatter and the memory controller. With it,
the AXI outputs keep about 90 ps of hold at the fast corner. The setup and
hold times at the inputs are scalars taken at an ideal input edge, so a
slow input slew at the chip level is not seen in them.

Resets
------

``pix_rst_n`` and ``mem_rst_n`` are active low and asynchronous. Each is
released inside the block through a two-flop synchronizer in its own domain,
so the chip needs no timing between a reset and its clock, and may assert
either at any time, alone or together. A ``pix_rst_n`` while ``mem_clk`` is
stopped must be accompanied or followed by ``mem_rst_n`` before references
are written and read again, because the handshake between the FIFO halves
counts cycles of both clocks.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the block does
   * - ``pix_rst_n``
     - ``vout_valid`` stays low and the input is ignored while it is low. All
       pix state returns to its defaults, so the next frame passes through
       until a reference has been written again. The mem side drains: it
       issues no new address and completes every addressed write burst. The
       beats already in the write master's output and skid registers go out
       unchanged, and every later beat of the burst has ``WSTRB`` zero. It
       takes every write response, keeps ``RREADY`` high and drops the beats
       of every accepted read.
   * - ``mem_rst_n``
     - No AXI valid or ready is asserted while it is low, and every
       outstanding transaction is dropped. The memory controller's
       frame-store ports must be reset by the same signal, so that both sides
       drop them together. The pix side ends overdrive for the rest of the
       frame and fails the reference being written. Overdrive resumes at the
       first frame that is primed after the link is back, from a reference
       whose outcome arrived good, before the reset or after it.

After ``pix_rst_n`` the first input cycle that counts is the one sampled at
the third ``pix_clk`` edge after the port rises. A line that starts there
needs ``vin_line_start`` and a packet its sync word. After either reset the
AXI masters wait until both halves of their FIFOs are linked again.

Scan
----

Full scan with eight chains, each inside one clock domain. The tester drives
both clock ports at 25 MHz during shift (the shift SDC assumes a 40 ns
period), holds ``test_mode`` high throughout test, so that each reset
synchronizer passes its port straight through, and holds both resets
inactive. ``scan_en`` high selects the chain input of every flop and holds
every clock gate open. In functional use ``scan_en`` and ``test_mode`` are
tied low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 4 (``scan_in[k]`` to ``scan_out[k]``)
     - ``pix_clk``
     - 1,665 each
   * - 5
     - ``pix_clk``
     - 1,664
   * - 6
     - ``mem_clk``
     - 1,350
   * - 7
     - ``mem_clk``
     - 1,349

The longest chain sets a shift of 1,665 cycles, 66.6 us at 25 MHz. These
are the chains of release-7's final netlist (12,688 flops), and a shift
through all eight came back without a mismatch (``make scan-shift``).

Frame store
-----------

The block keeps two reference frames in the frame store and alternates
between them, writing one while it reads the other. Their bases come from the
mode packet and must have bits 11:0 zero. Reference line ``r`` of buffer
``b`` starts at ``base[b] + 4096 r``, and a buffer spans ``4096 H/2`` bytes
for an active height ``H`` (2,211,840 bytes at 1080 lines). The two buffers
must not overlap.

A line of width ``W`` is ``ceil(3 W / 16)`` beats of 8 bytes (360 beats,
2,880 bytes at 1920), written and read as INCR bursts of 16 beats and one
shorter last burst, with one ID, in order and never across 4 KB. When the
line's word count is odd, the last beat is written with ``WSTRB`` 0x0F.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value at 1080p120
   * - average traffic, each of write and read
     - 1.49 Gb/s (186.6 MB/s)
   * - write port while an odd panel line arrives
     - 445 MB/s, against 1,328 MB/s at one beat a ``mem_clk`` cycle
   * - longest stall of the write port
     - 0.5 us of ``AWREADY`` or ``WREADY`` low, or of ``BVALID`` late with
       eight bursts outstanding; a longer one fails the reference being
       written only if the write FIFO overflows (``stat_write_overrun``),
       which with a cut line is the only cause of that flag
   * - read latency
     - each line must arrive within about two line times of its request
       (about 14.8 us); a later one passes the rest of the frame through
       (``stat_late_fetch``)
   * - last write response of a frame
     - at least about 70 ns before the next ``vin_frame_start``, or the
       next frame passes through

The block reads a reference line only after the write response of its last
burst has arrived, so the controller may order reads and writes freely.

Power
-----

The power of the three bench workloads, measured on release-7's final
netlist with its nominal SPEF at the typical corner (1.20 V, 25 C), with
activity over three frames of 512 x 64 active pixels each (``make
workload-power``, which writes these figures to
``build/scripts/power/power_table.json``):

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Standard cells (mW)
     - SRAMs (mW)
     - Clock tree (mW)
     - Leakage (mW)
   * - full load
     - 88.45
     - 85.33
     - 3.12
     - 42.24
     - 0.025
   * - partial load
     - 34.53
     - 33.52
     - 1.00
     - 19.12
     - 0.025
   * - idle
     - 10.63
     - 10.63
     - 0.002
     - 8.33
     - 0.025

Standard cells include the clock tree; the clock-tree column is the power of
the clock network alone. Standard-cell power in idle is 12.5% of full load
(the specification allows 15%) and in partial load 39.3% (45% allowed). Each
line macro is enabled on 19.17% (slots 0 and 1) or 17.54% (slots 2 to 4) of
the full-load cycles and on none in partial load, each even-line macro on
20.79% in full and partial load, and no macro in idle. In idle, 8.33 of the
10.63 mW is clock network; the run does not break it down by branch.

Not signed off
--------------

Release-7's sign-off ends SIGNOFF OPEN: 27 checks pass, DRC with the kit's
extra rules (0 markers), LVS, routing, antenna, IR, crossings, equivalence,
gate-level simulation and ``rebuilt`` (the committed views equal the
rebuilt ones) among them. Three checks stay open, each in
``signoff/pending`` with its figure:

- ``slack``: setup -0.131 ns in the functional mode at the slow corner on
  4 of 26,717 endpoints (-0.246 ns in all). The worst is
  ``tap_words[174]_reg`` of the line buffer, reached from
  ``tap_select[6]_reg`` through the line-buffer gate ``_13881_``, whose
  output has a 2.94 ns slew. The other three are registers of the AXI
  write master (``lines_before[3]``, ``lines_before[2]`` and
  ``lines_after[2]``) behind the ``axi_bvalid`` input on ``mem_clk``, at
  -0.078 ns at worst with sign-off's derates. Hold is met at every corner
  in both modes (+0.058 ns at the fast corner);
- ``electrical``: 13 pins over the slew limit and 5 over the capacitance
  limit at the slow corner, 3 over the capacitance limit at the typical
  corner and none at the fast one, among them the input of
  ``driver_buf_243974`` behind that gate at 2.94 ns against 2.507 ns, the
  output of the configuration register ``shadow_table[1]_reg`` at
  366.5 fF against 300 fF (328.2 fF at the typical corner) and two SRAM
  outputs at up to 67.5 fF against 64 fF;
- ``clocks``: 7 register clock pins over 150 ps of slew at the typical
  corner (234 ps at ``u_current.current_fraction[20]_reg``); the port
  skew is met.

Of the project's own checks, ``make clock-insertion`` misses the
``pix_clk`` skew cap with 0.626 ns at maximum RC against 0.6 ns, while the
insertion meets its cap at 2.992 ns (see Clocks). The ``mem_clk`` skew grew
from 0.205 ns on release-6 to 0.359 ns, which no cap limits. The other
checks pass, each seen to fail on its bad input. The port budgets count
from the mean register arrival, and the integration check above meets
them through the models; a chip that
balances the formatter's clock against this block must allow for the
spread in the Clocks section.
