cts-2: root gates at the centre of each tree
============================================

The clock stage (``flow/cts.tcl`` with ``flow/clock_tree.tcl``) now builds
the structure of the plan on place-4, the frozen outline. Each domain gets a
scripted trunk from its port to a centre, the RTL's root gates (found as the
``sg13g2_slgcp_1`` cells of ``clock_gate`` on the port net) are moved there,
and each is followed at once by an ``sg13g2_buf_16``. Scripted branches of
``sg13g2_buf_16`` run from there to the regions of each gate. The tree
builder gets only the branch ends and every net below them, and delay cells
on the gated side balance the branches afterwards. The rest of the stage is
unchanged: the SDC read again with ``::clock_tree_built``, setup and then
hold repair, detailed placement and the reports.

.. code-block:: text

   FLOW_BUILD=build/cts_clock FLOW_THREADS=4 FLOW_SDC=constraints/tcon_od_func.sdc \
     FLOW_TNS_PERCENT=50 openroad -no_init -no_splash -exit -log build/cts_clock/cts.log flow/cts.tcl

The stage took 925 s on four pinned threads, about 7 minutes of it for the
tree and its balancing.

Where the idle power went
-------------------------

We first broke the idle power of route-1 down by branch, with the idle
workload's activity on its netlist and SPEF (typical corner). The free tree
above the root gates, and above all the tree builder's balancing buffers,
was most of it. The same breakdown of cts-2 uses placement parasitics in
place of a SPEF.

.. list-table::
   :header-rows: 1

   * - Idle, standard cells (mW)
     - route-1
     - cts-2
   * - Balancing buffers above the root gates (240 pix, 78 mem in route-1)
     - 8.80
     - 0.71 (delay cells)
   * - Other tree buffers above the root gates, trunk included
     - 4.79
     - 5.97
   * - Free-running registers (132 pix, 104 mem)
     - 1.60
     - 1.61
   * - Leaf gates on the free tree, most of them for FIFO storage
     - 0.31
     - 0.62
   * - Trees and registers behind those gates
     - 0.32
     - 0.32
   * - Root gates
     - 0.02
     - 0.02
   * - Behind the root gates
     - 0.23
     - 0.23
   * - Logic and leakage
     - 0.25
     - 0.28
   * - Total
     - 16.31
     - 9.76

In cts-2 the 5.97 mW are the trunk (0.13), the free branches' buffers
(0.72), the tree builder's trees below them (4.71), the stand-ins for free
registers (0.16) and the builder's dummy loads (0.26). The trees under the
free branch feed its 255 leaf gates, most of them for FIFO storage, and are
now the largest part. The storage gates cost twice as much as before, since
each was cloned in two or three (below).

Structure
---------

A gated ``pix_clk`` register sees this path. Registers that hang straight on
a root gate or on the port are grouped by location and get a stand-in
(``sg13g2_buf_2``) in place of the leaf gate, and the free-running branch
has one in place of the root gate, so every register has the same number of
levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Where
   * - trunk
     - ``sg13g2_buf_16``, stages of 500 um (pix 2, mem 1)
     - port to the centre
   * - root gate
     - ``sg13g2_slgcp_1``, then one ``sg13g2_buf_16``
     - centre
   * - branch
     - 1 to 4 ``sg13g2_buf_16``, stages of 500 um
     - centre to each region (at most 500 um across, at most 8 for each gate)
   * - region tree
     - tree builder, 2 or 3 levels
     - region
   * - leaf gate
     - ``sg13g2_slgcp_1`` or stand-in
     - centroid of its registers
   * - leaf tree
     - tree builder, 2 levels
     - over at most 32 registers

The centre is the point with the shortest path from the port to the
farthest element, (1284, 775) um for ``pix_clk`` and (301, 1367) um for
``mem_clk``. With eight root gates and the free branch, the trunk's last
``pix_clk`` stage is two buffers side by side, so that no net drives more
than eight.

Leaf gates with more than 32 registers are cloned in the netlist, with the
same enable and test inputs, and split by location. Two levels of fanout 8
would reach 64, but for a gate of about 60 registers the tree builder made
16 cluster buffers under one root buffer (40 nets over the fanout limit in a
try at 64), and a level of buffers to mend them made the table's branch
0.09 ns deeper. Gates with no more than 32 got 8 clusters. The builder's
clustering diameter (60 or 120 um) changed nothing there.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - leaf gate clones (pix 211, mem 70)
     - 281
   * - trunk, root and branch buffers
     - 111
   * - stand-ins
     - 55
   * - tree builder's buffers (all ``sg13g2_buf_16``)
     - 3,405
   * - the tree builder's dummy loads (mostly ``sg13g2_inv_1``)
     - 760
   * - delay cells (595 ``buf_1``, 68 ``dlygate4sd*``, 12 ``buf_4`` at macros)
     - 675
   * - fanout buffers where the builder still drove more than 8
     - 4

Every register is behind at most two gating levels (``pix_clk`` 8 root and
434 leaf gates, ``mem_clk`` 2 and 141). The gated share is unchanged at
98.12%.

Balancing
---------

The tree builder treats each net that it is given as a root of its own, so
the script balances afterwards, from the measured slow-corner arrivals with
placement parasitics. It pads elements (leaf gates, stand-ins and macro
clock pins) to the latest in their region, then the first buffer of each
region's branch to the latest region of its gate, then the root buffer's
input to the latest gate of the domain, and last every element against its
domain again, taking out its own delay cells where it came out late. Every
target is taken from the tree before padding, minus 0.08 ns for the domain,
since delay cells tend to come out slower than their light-load figure. The
delay cells never sit above a root gate.

.. code-block:: text

   latest sink below each region, pix_clk, slow corner      before      after padding
   u_write.u_write_packer.u_gate_write.u_cell   1 region    2.223       2.739
   u_read.u_gate_fetch.u_cell                   1 region    2.259       2.739
   u_previous.u_gate_previous.u_cell            6 regions   2.214-2.458 2.743-2.784
   u_input.u_gate_video_in.u_cell               2 regions   2.021-2.110 2.723-2.726
   u_input.u_gate_config.u_cell                 6 regions   1.676-2.489 2.697-2.766
   u_encoder.u_gate_encoder.u_cell              4 regions   2.175-2.515 2.719-2.850
   u_current.u_gate_video.u_cell                6 regions   1.767-2.558 2.682-2.892
   u_current.u_gate_table.u_cell                6 regions   2.383-2.729 2.685-2.844
   pix_clk_free                                 7 regions   2.153-2.800 2.747-2.848
   mem_clk (2 root gates, free)                 5 regions   1.639-1.870 1.844-1.925

Results
-------

Insertion and skew are from ``make clock-insertion`` on ``4_cts.odb``
(placement parasitics), power from ``make workload-power`` on the same
database (placement parasitics, typical corner), slew and fanout from a
walk of every clock net at the typical corner (a scratch script, not
committed). cts-1 was on place-3; its
power figures are route-1's with the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1 / route-1
     - cts-2
     - Limit
   * - ``pix_clk`` insertion, slow (ns)
     - 3.858 to 4.646
     - 2.602 to 2.892
     - 3.0
   * - ``pix_clk`` skew, slow (ns)
     - 0.788
     - 0.290
     - 0.6
   * - ``pix_clk``, fast (ns)
     - 1.901 to 2.237, skew 0.336
     - 1.224 to 1.496, skew 0.272
     -
   * - ``mem_clk``, slow (ns)
     - 2.178 to 2.432, skew 0.254
     - 1.759 to 2.025, skew 0.266
     -
   * - full, partial, idle load (mW)
     - 88.77, 38.24, 16.31
     - 81.58, 30.64, 9.76
     -
   * - idle / full
     - 0.184
     - 0.120
     - 0.15
   * - partial / full
     - 0.431
     - 0.376
     - 0.45
   * - register clock slew, typical (ns)
     - 0.203 (signoff-1)
     - 0.143
     - 0.150
   * - largest fanout of a clock net
     - 16 (signoff-1)
     - 8
     - 8
   * - hold buffers
     - 2,320
     - 954
     -

Line macro duty is 19.17% in full load and no macro is enabled in idle. The
slowest pin inside the tree is a branch buffer's input on the table's branch
(0.264 ns at the typical corner, after a 500 um stage).

Timing after repair, from ``cts_timing.rpt`` (flow view):

.. code-block:: text

   slow  pix_clk  setup   -1.029 ns      fast  pix_clk  hold   0.050 ns
   slow  mem_clk  setup   -0.507 ns      fast  mem_clk  hold   0.051 ns
   Design area 2485345 um^2 59% utilization.

The worst ``pix_clk`` path is the clock gating check of ``u_gate_video``,
whose enable comes from ``vin_valid``. A root gate at the centre is clocked
about 2.2 ns ahead of the registers that it feeds, while the port budgets
and the enable registers count from the registers' mean arrival, so every
root gate enable loses that much. Setup repair started from -3.5 ns, at
the clones' enables (``u_read.u_read_fifo._12039__part_392``), where one
``nor4_1`` now drives three gates apart from each other. The ``mem_clk``
miss is a logic path from the read FIFO to ``u_read.u_master.discard_reg``.

Clock ports
-----------

Both ports already sit within 15 um of the best place on their sides. The
trunk's length is the centre's distance from the pin side, 775 um from the
south side for ``pix_clk`` (port at x = 1270 um, centre at x = 1284 um) and
330 um from the north side for ``mem_clk`` (port at x = 312 um, centre at
x = 301 um). Moving either along its side saves nothing.

The new floorplan
-----------------

The same stage ran unchanged on ``build/flow5a/3_place.odb`` (rows in the
pin channels and the corridor) in ``build/cts_clock5a``, in 772 s. The
fetch branch's deepest region reaches 2.971 ns before padding, against
2.800 ns for the deepest on place-4 (the free branch), and the insertion
ends over the limit. The leaf trees there also break the clock slew limit.

.. code-block:: text

   make clock-insertion, 4_cts.odb, placement parasitics
   pix_clk  slow  2.729 to 3.093 ns, skew 0.364 ns    FAIL pix_insertion_max_ns 3.093 above 3.0
   pix_clk  fast  1.264 to 1.657 ns, skew 0.393 ns
   mem_clk  slow  1.772 to 1.943 ns, skew 0.170 ns
   register clock slew, typical: 48 pins above 0.150 ns, worst 0.264 ns
   (u_input.u_config_registers.shadow_table[217]_reg); largest clock fanout 8

   make workload-power: full 82.79 mW, partial 31.87 mW, idle 9.96 mW,
   idle / full 0.120, partial / full 0.385

   cts_timing.rpt: slow pix_clk setup -0.593 ns, mem_clk setup 0.05 ns,
   hold 0.05 ns at both; 1,243 hold buffers; 59% utilization

On place-5e, the committed floorplan
------------------------------------

Three runs of the stage on ``build/flow5e/3_place.odb`` (4 threads each):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``pix_clk`` late arrival, slow (ns)
     - pix setup after repair (ns)
     - Stage (s)
   * - ``build/cts5e``
     - the stage as above
     - 2.625 to 3.046, spread 0.421
     - -1.221
     -
   * - ``build/cts5f``
     - root gates enabled from a port stay with their registers (DR-18),
       one clone for each region, behind a free branch
     - 2.742 to 3.063, spread 0.320
     - -0.975
     - 576
   * - ``build/cts5g``
     - as 5f, with the padding of those gates above them
     - 2.785 to 3.063, spread 0.278
     - -0.330
     - 466

Only ``u_gate_video`` (10 gates after cloning) and ``u_gate_video_in`` (1)
have an enable that an input port reaches through logic alone; the stage
finds them by a fan-in query from each root gate's enable. In 5f the clones
were clocked after two buffers of their free branch (0.84 ns), with the
branch's padding below them, so the enable from ``vin_valid`` still missed
by 0.97 ns at the farthest clone. With the padding above them (5g) the
clones are clocked later and the miss is 0.33 ns, the wire from the enable
logic to the farthest clone.

The deepest region before padding is the fetch branch's (3.02 ns in 5f),
whose unpacker registers now sit in the channel rows at the north of the
array, 700 um from the centre. Every other branch is padded up to it, so the
insertion is set by that one region and ends 0.06 ns over the limit with
placement parasitics.

Open
----

- ``pix_clk`` insertion is 2.89 ns on place-4, under the limit but above
  the aim of 2.7 ns. On place-5a and 5e it is 3.06 to 3.09 ns, over the
  limit, set by the fetch branch's region at the north of the array; on 5a
  48 register clock pins were over the slew limit.
- Root gate enables missed setup by up to 1.03 ns on place-4. On place-5e
  the gates fed from ``vin_valid`` stay with their registers and miss by
  0.33 ns after the tree; the stage now runs ``repair_design`` before timing
  repair, for the clones' enable nets.
- Every figure here is from placement parasitics. The tree has not been
  routed, extracted or signed off, and the clones have not been through the
  equivalence check.
- The tree builder used ``sg13g2_buf_16`` for every buffer, which makes the
  free region trees (4.71 mW in idle) dearer than they need be.
