rc-1: the routing stage's wire estimate against the extraction
===============================================================

A measurement, not a flow run. It asks why cts-4c's worst setup path,
``u_current.od_valid[5]_reg`` to ``u_current.vout_data[47]_reg``, read
-0.545 ns at the routing stage's second global route and -2.104 ns at
sign-off, when the repairs of that stage had run on the global route's
parasitics.

The path at sign-off (func, slow corner, cts-4c):

.. code-block:: text

   cell                             drives    slew     delay
   od_valid[5]_reg   sdfrbpq_1      128 fF    0.81 ns  0.88 ns
   _24745_           nor2b_1         15       0.24     0.35
   place33766        buf_8          188       0.14     0.28
   place33765        buf_1           51       0.27     0.41
   place33764        buf_1          349       1.79     1.44
   _24622_           a22oi_1        260       3.40     3.40
   _24621_           inv_1           61       1.06     1.55
   vout_data[47]_reg D                                          slack -2.104

The net of ``_24622_`` (``_00074_``) joins an a22oi_1 at (1721, 1512) um to
its inverter at (1954, 1172) um; the second global route gave it 972 um and
the detailed route 939 um, most of it on Metal5.

Steps
-----

``runs/rc-1.tcl`` and ``runs/rc-1.py`` (their headers give the commands), on
cts-4c's databases:

- ``caps``: the routing stage's second global route again on
  ``5_global.odb`` (its adjustments, 30 rounds), ``estimate_parasitics
  -global_routing`` with the platform's layer RC, each net's wire
  capacitance at the slow scene; then cts-4c's nominal ``6_final.spef`` read
  into the same session and each net's wire capacitance again.
- ``sample``: 3,000 signal nets with over 20 fF estimated, in random order.
- ``lengths``: ``report_wire_length -detailed_route -verbose`` on
  ``5_route.odb`` (cts-4b's route, which cts-4c's ECO changed only around
  its diodes) for those nets; 1,000 of them answered (the others carry
  escaped brackets in their names, which the command did not find).
- ``fit``: least squares of each net's extracted total capacitance and
  resistance (``*D_NET`` and the sum of ``*RES``) on its routed length per
  layer.

The first pass ran from a scratch copy of the same commands; the committed
files were then run as their headers give, and gave the same estimate
table line for line, the same sample and the same fit.

Estimate against extraction
---------------------------

Extracted over estimated wire capacitance, by the estimate:

.. list-table::
   :header-rows: 1

   * - Estimated wire capacitance
     - Signal nets
     - Median ratio
     - Ratio of sums
     - Nets over 1.5
   * - under 5 fF
     - 29,919
     - 0.57
     - 0.59
     - 94
   * - 5 to 20 fF
     - 25,286
     - 0.74
     - 0.78
     - 101
   * - 20 to 50 fF
     - 8,964
     - 0.91
     - 0.99
     - 488
   * - 50 to 100 fF
     - 2,947
     - 1.02
     - 1.12
     - 322
   * - 100 fF and over
     - 1,464
     - 1.07
     - 1.12
     - 186

Clock nets (4,859) read 0.53 to 1.08 by the same bins, 25 over 1.5.

Of the 8,756 signal nets over 30 fF estimated, 843 extract at more than 1.5
times their estimate, up to 3.2 (``net914``: 41 fF estimated, 131 fF
extracted). Of the 31 largest by the difference, 30 answered
``report_wire_length -global_route -detailed_route -verbose`` (the
``lengths`` query with the global route as well, on ``5_route.odb`` after
``read_guides route.guide``): they are routed 0.68 to 2.78 mm, 27 of
them with half or more of that on Metal5 (up to all of it), and each
detailed length lies within 11% below its global one, so the load is no
detour. Three carry a third or less on Metal5 (``net18687``, 681 um with
none, 2.6 times its estimate; ``net35729`` and ``_00101_``).

The fit over the 1,000 sampled nets:

.. list-table::
   :header-rows: 1

   * - Layer
     - Extracted (pF/um)
     - Platform's estimate (pF/um)
     - Extracted (ohm/um)
     - Platform's estimate (ohm/um)
     - Length in the sample (um)
   * - Metal2
     - 1.659e-4
     - 1.691e-4
     - 3.033
     - 2.535
     - 58,228
   * - Metal3
     - 1.828e-4
     - 1.828e-4
     - 0.960
     - 1.543
     - 112,950
   * - Metal4
     - 1.626e-4
     - 1.665e-4
     - 0.738
     - 0.631
     - 73,550
   * - Metal5
     - 1.833e-4
     - 0.857e-4
     - 0.767
     - 0.684
     - 64,415

The fitted resistance takes in the vias and pin shapes, which sit mostly
on Metal2. Metal2 to Metal4 capacitance agrees with the platform's within
3%; Metal5's is 2.1 times the platform's.

Decision
--------

The routing stage (``flow/route.tcl``) sets Metal5 to 1.83e-4 pF/um after
the platform's values, so that its ``repair_design`` and ``repair_timing``
at the global route see the load that the extraction will give. The
other stages estimate from placement with the platform's layer-free
``set_wire_rc`` values and are unchanged; the ECO and final stages extract.
The first run with it is release-3 (commit ca6132e, then dfe4987).
