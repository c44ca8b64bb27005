signoff-2: the whole sign-off on route-2
========================================

The installed ``signoff`` command, whole run, both modes, slow, typical and
fast corners, on route-2 (place-5e with the first pass's stock tree, routed
clean, no ECO), with the constraints of commit f014e2f:

.. code-block:: text

   signoff run build/route2/tcon_od.toml -j 4 --out build/signoff/route2

``build/route2/tcon_od.toml`` is ``signoff/tcon_od.toml`` with its
``[files]`` pointed at ``build/flow5e``. The run took 5,583 s at four jobs,
of which the DRC with the kit's extra rules ended at 5,458 s.

.. code-block:: text

   PASS  lock design size structure crossings equiv bench parasitics corners
         placement grid coverage exceptions constrained sdc power ir macros
         gatesim mutants rtl goals
   FAIL  lvs routing drc    (each only because its pending row is now clean)
   OPEN  electrical slack antenna clocks
   ERROR record             (runs/signoff.csv has no row yet)
   SIGNOFF FAIL tcon_od (not signed off): 22 passed

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1 (route-1)
     - signoff-2 (route-2)
   * - routing
     - 502 markers, 66 shorts
     - clean
   * - LVS
     - 1 short (VDD, VSS and a line-buffer net)
     - clean
   * - DRC, kit deck with extra rules (862 rules)
     - not finished
     - 0 markers, 5,458 s
   * - antenna
     - 632 nets
     - 31 nets, worst ratio 366.8 against 200 (Metal4, table corner
       registers)
   * - IR drop VDD / VSS
     - 1.03% / 1.04%
     - 1.03% (12.3 mV) / 1.06% (12.8 mV)
   * - power, full load, typical
     - 91.7 mW
     - 97.1 mW (clock 50.8 mW, SRAMs 3.2 mW)
   * - setup, func, slow
     - -6.84 ns, 453 endpoints
     - -2.57 ns, 186 endpoints, TNS -84.1 ns
   * - hold, worst of both modes
     - -0.42 ns func, -2.10 ns shift
     - -0.99 ns at the slow corner, 478 endpoints, both modes
   * - recovery, func, slow
     - -2.08 ns
     - -2.24 ns, ``pix_rst_n`` to ``u_pix_reset.stage_1_reg``
   * - register clock slew, typical
     - 11 pins, 203 ps
     - 30 pins, 403 ps (``u_current.stage_data[177]_reg``)
   * - clock fanout
     - 10 buffers at 16
     - 8 pins at 16 (``clkbuf_0_*`` of leaf gates)
   * - signal slew, slow
     - up to 5.4 ns
     - 318 pins, worst 2.31 ns at a line macro's ``A_DIN``
   * - capacitance, slow
     - 472 fF at macro outputs
     - 138 pins, worst 555 fF at a placement buffer

Routing, LVS and DRC are clean with the rows in the channels and the supply
pins turned into routing obstructions, so their pending rows go. The
remaining misses follow from route-2 having no repair after the route: the
stock tree's hold misses between branches (up to 0.99 ns at the slow corner,
most of them scan inputs ``SCD`` in the current path), the ``vin_valid`` gate
enable (DR-18), and slews at the line macros' data inputs, whose hold
buffers were placed with placement parasitics.

The recovery miss is in the constraints, not the layout: the reset ports'
input delay was counted from the mean register arrival (4.9 ns with this
tree) while ``set_max_delay 6.0`` counts from zero. The reset ports now
have an input delay of 0 (commit 8ed2c36).

The ``record`` check is new in this version of the command: it wants a row
for the block in ``runs/signoff.csv``, written by a run with ``--record``.
