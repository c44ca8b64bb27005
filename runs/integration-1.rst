integration-1: the hand-off views as an integrator reads them
=============================================================

``make integration-check`` on the views of the release run (release-1,
``build/flow`` of that clean clone): the abstract LEF and the Liberty model
of each corner read into a small wrapper in OpenROAD and OpenSTA, each port
timed through the model, and the routed netlist with its SPEF timed on the
same terms, port by port, one session a corner. No derates, no port drivers,
loads of 10 fF (20 fF on AXI outputs); the tolerance between a model figure
and the block's is 10 ps.

.. code-block:: text

   make integration-check           (in the release clone, after make signoff)
   Ports: 372 in the netlist, 372 signal pins and 2 supply pins in the LEF,
   each on its side and layer.
   Result: PASS

The report, as the check printed it:

.. code-block:: text

   slow corner, port timing (ns): worst block and model figure of each group, largest difference at one port
   figure                 group                  block     model      diff  port
   setup at input         axi_in mem_clk         0.602     0.602    +0.000  axi_rdata[53]
   setup at input         mem_reset mem_clk     -0.921    -0.921    +0.001  mem_rst_n
   setup at input         pix_reset pix_clk     -1.734    -1.734    +0.000  pix_rst_n
   setup at input         test pix_clk          -0.715    -0.715    +0.000  scan_in[0]
   setup at input         test_mem mem_clk      -0.243    -0.243    +0.000  scan_in[7]
   setup at input         vin pix_clk            0.749     0.749    +0.000  vin_data[46]
   hold at input          axi_in mem_clk         1.044     1.044    -0.000  axi_rdata[37]
   hold at input          test pix_clk           1.394     1.394    +0.000  scan_in[0]
   hold at input          test_mem mem_clk       0.633     0.633    +0.000  scan_in[6]
   hold at input          vin pix_clk            1.768     1.768    -0.000  vin_data[46]
   clock-to-output, max   axi_out                2.442     2.441    -0.002  axi_awaddr[23]
   clock-to-output, max   scan_out               4.674     4.674    -0.000  scan_out[1]
   clock-to-output, max   scan_out_mem           2.840     2.840    -0.000  scan_out[6]
   clock-to-output, max   stat                   4.278     4.278    -0.000  stat_axi_error
   clock-to-output, max   vout                   5.753     5.753    -0.001  vout_data[18]
   clock-to-output, min   axi_out                1.931     1.989    +0.071  axi_arlen[3]
   clock-to-output, min   scan_out               4.024     4.111    +0.099  scan_out[1]
   clock-to-output, min   scan_out_mem           2.579     2.640    +0.070  scan_out[6]
   clock-to-output, min   stat                   3.468     3.564    +0.099  stat_late_fetch
   clock-to-output, min   vout                   3.660     3.732    +0.086  vout_data[45]
   
   slow corner, clock insertion at the registers (ns)
   clock     block min/max  model min/max      diff
   pix_clk   2.189/ 3.507   2.189/ 3.508     0.000
   mem_clk   1.370/ 1.765   1.370/ 1.765     0.000
   
   slow corner, port budgets through the model (ns), from the midpoint of the model's clock insertion
   group      kind     budget  midpoint     setup      hold
   vin        input     2.700    2.8482    0.2364    1.0305
   vout       output    2.700    2.8482    0.9296    0.8341
   stat       output    2.694    2.8482    2.4106     0.666
   axi_in     input     3.300    1.5676    0.3739    0.4741
   axi_out    output    3.300    1.5676    1.6711    0.3716
   pix_reset  input     2.694    2.8482    2.7259         -
   mem_reset  input     2.410    1.5676    2.7876         -
   
   fast corner, port timing (ns): worst block and model figure of each group, largest difference at one port
   figure                 group                  block     model      diff  port
   setup at input         axi_in mem_clk         0.203     0.203    +0.000  axi_rdata[60]
   setup at input         mem_reset mem_clk     -0.439    -0.439    +0.000  mem_rst_n
   setup at input         pix_reset pix_clk     -0.818    -0.818    +0.000  pix_rst_n
   setup at input         test pix_clk          -0.403    -0.403    -0.000  scan_in[0]
   setup at input         test_mem mem_clk      -0.133    -0.133    +0.000  scan_in[6]
   setup at input         vin pix_clk            0.500     0.500    +0.000  vin_data[17]
   hold at input          axi_in mem_clk         0.490     0.490    -0.000  axi_rdata[48]
   hold at input          test pix_clk           0.684     0.684    +0.000  scan_in[0]
   hold at input          test_mem mem_clk       0.294     0.294    +0.000  scan_in[6]
   hold at input          vin pix_clk            0.837     0.837    +0.000  vin_data[20]
   clock-to-output, max   axi_out                1.055     1.054    -0.002  axi_awaddr[23]
   clock-to-output, max   scan_out               2.112     2.112    -0.000  scan_out[4]
   clock-to-output, max   scan_out_mem           1.300     1.300    -0.000  scan_out[7]
   clock-to-output, max   stat                   1.888     1.888    -0.000  stat_axi_error
   clock-to-output, max   vout                   2.507     2.506    -0.001  vout_data[43]
   clock-to-output, min   axi_out                0.850     0.883    +0.040  axi_arlen[3]
   clock-to-output, min   scan_out               1.734     1.787    +0.061  scan_out[5]
   clock-to-output, min   scan_out_mem           1.164     1.200    +0.041  scan_out[6]
   clock-to-output, min   stat                   1.566     1.622    +0.057  stat_late_fetch
   clock-to-output, min   vout                   1.591     1.629    +0.052  vout_data[45]
   
   fast corner, clock insertion at the registers (ns)
   clock     block min/max  model min/max      diff
   pix_clk   0.991/ 1.669   0.991/ 1.669     0.000
   mem_clk   0.616/ 0.792   0.615/ 0.792     0.000
   
   fast corner, port budgets through the model (ns), from the midpoint of the model's clock insertion
   group      kind     budget  midpoint     setup      hold
   vin        input     2.700    1.3301    2.0035    0.4433
   vout       output    2.700    1.3301    2.6577    0.2488
   stat       output    2.694    1.3301    3.2827    0.2414
   axi_in     input     3.300    0.7038     1.637    0.1639
   axi_out    output    3.300    0.7038    2.1941    0.1297
   pix_reset  input     2.694    1.3301    3.3284         -
   mem_reset  input     2.410    0.7038    3.1697         -
   
   Result: PASS

Differences between the model and the block: the setup and hold times at the
inputs, the latest clock-to-output of every output and the clock insertion
agree within 2 ps at both corners. The earliest clock-to-output is 40 to
99 ps later in the model than in the block (the ``clock-to-output, min``
rows, which the check lists and does not judge): the model writer keeps one
arc for a rising and one for a falling output, the latest of each. A
chip-level hold check at the formatter or the memory controller therefore
sees up to 99 ps more hold margin than the block really gives, and the chip
must allow that much in hold at those receivers.

Negative setup times at the inputs (``pix_rst_n``, ``mem_rst_n``, the scan
inputs) count from the clock edge at the block's clock pin and hold the
insertion delay. The resets have no functional timing (asynchronous, with a
synchronizer inside), and the scan inputs are timed in the shift mode.

The damaged views of ``make integration-check-mutant`` (a LEF without
``vin_data[3]`` and with ``vout_valid`` on Metal4, and a slow model whose
``vin_data[47]`` needs 0.2 ns more setup) were run against these block
results (``make integration-check-mutant``, exit 0): the check failed on
them, as it must:

.. code-block:: text

   FAIL port vin_data[3] missing from the abstract LEF
   FAIL port vout_valid on the east side on Metal4, not east on Metal3
   FAIL slow setup at input at vin_data[47] (vin pix_clk): model 0.372 ns, block 0.172 ns, difference +0.200 ns
