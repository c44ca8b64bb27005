signoff-1: the whole sign-off on route-1
========================================

The sign-off command in full, both modes, at the slow, typical and fast
corners, on the routed database and GDS of route-1, and the project's own
checks on the same database, netlist and SPEF.

.. code-block:: text

   signoff run signoff/tcon_od.toml -j 10 --record --out build/signoff/full

The configuration was the committed one with the five feed points of each
rail on the TopMetal1 straps of route-1's outline (2,505 x 1,670 um): VDD at
(72.06, 19.9), (2415.66, 19.9), (72.06, 1647.49), (2415.66, 1647.49) and
(1281.66, 835.0) um, VSS at (34.26, 19.9), (2453.46, 19.9), (34.26, 1647.08),
(2453.46, 1647.08) and (1243.86, 835.0) um. The committed file holds the same
points for the frozen outline.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed         (synth_cells 48,144)
   PASS  bench        13 of 13 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed         (32 constant outputs and 1 unread input, listed)
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  antenna      0 of 1 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed         (scan_en = 0, test_mode = 0)
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   1 of 19 items passed
   PASS  corners      12 of 12 items passed       (nominal RC rules, +-12% for max and min)
   FAIL  slack        29 of 42 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed         (full_load: 91.7 mW, 3.4 mW in the SRAMs)
   PASS  ir           2 of 2 items passed         (VDD 12.3 mV, 1.03%; VSS 12.4 mV, 1.04%)
   PASS  rtl          7 of 7 items passed
   FAIL  lvs          10 of 11 items passed
   FAIL  routing      4 of 9 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   ...   gatesim      all 72 runs print BENCH PASS (9 runs x 4 starts, synthesized
                        and final netlist); the check's verdict had not printed
   ...   drc          the kit's deck with its extra rules, in six parts: five
                        finished with 0 errors each, the sixth still running
                        after 50 minutes when this record was written


Misses, and what causes them:

- slack: setup -6.84 ns at the slow corner in ``func`` (453 endpoints, TNS
  -142 ns), led by ``slot_write_slot[1]_reg`` to the read enable of the slot 2
  low macro; hold -0.42 ns in ``func`` (117 endpoints, the unpacker's scan
  inputs and the line macros' address) and -2.10 ns in ``shift`` (205
  endpoints, Gray pointer bits into the first synchronizer stage of the other
  domain, where both clocks come from the tester and the two trees differ);
  recovery -2.08 ns from ``pix_rst_n`` to the pix reset synchronizer.
- electrical: the nets that leave the line macros cross the rowless pin
  channels and corridor with no buffer. The data outputs drive up to 472 fF
  against 64 fF, and the read enables see up to 5.4 ns of slew against 0.6.
  Ten clock buffers drive 16 sinks against a fanout limit of 8.
- clocks: 11 register clock pins see a slew of up to 203 ps against 150 ps at
  the typical corner.
- antenna: 632 nets break the ratio; antenna repair is not in this pass
  (route-1).
- routing: the router's checker finds 502 markers (446 Metal4 shorts, 42
  Metal4 and 8 Metal5 spacing, 6 Metal5 shorts) and the wire trace 66 shorts,
  all at the ends of the first pin channel, where the line buffer's macro nets
  meet the macros' Metal4 supply pins.
- lvs: one short joins VDD, VSS and a line-buffer net (``_26797_``, from
  ``u_previous.u_line_buffer.g_slot[0].u_high``) at the same place; every
  pin and device otherwise matches.
- drc: not judged in this record. The run takes the kit's main and extra
  rules in tiles, which the sign-off help puts at over an hour for a die of
  this size, and it had not ended when the pass closed. The routing shorts
  above will show in it too. The same netlist passed gatesim, size,
  structure, crossings and equiv in an earlier partial run on the database
  before the detailed route (``build/signoff/early_logic``), which found the
  FIFO crossings unlisted; they were listed before this run.


The project's own checks on the same design:

.. code-block:: text

   make gating-share          gated_flop_share_pct 98.12 (pix 98.66, mem 96.11)        pass
   make scan-shift            8 chains, longest 1643, scan_shift_mismatches 0          pass
   make fourstate             16 control outputs, 0 unknown (synthesized netlist)      pass
   make fourstate (routed)    16 control outputs, 0 unknown                            pass
   make clock-insertion       pix 4.027 to 5.039 ns, skew 1.012 ns (slow)              fail
                              pix 1.816 to 2.252 ns, skew 0.435 ns (fast)
                              mem 2.094 to 2.782 ns, skew 0.688 ns (slow, no bar)
   make workload-power        full load 88.77 mW, partial 38.24 mW, idle 16.31 mW      fail
                              idle / full 0.184 (at most 0.15)
                              partial / full 0.431 (at most 0.45)
                              line macro duty 19.17% (at most 30), even 20.79%
                              enabled cycles in idle 0

The idle figure misses because the clock tree's upper levels run free: the
root gates sit beside their units, so the tree from the centre to each of
them, with the delay buffers that balance the gated branches, toggles in
every cycle. Clock power is 14.07 mW of the 16.31 mW in idle. The plan's root
gates at the centre of the tree would stop that, once a gate can drive its
branch (cts-1).
