Eco-11: clock leaf buffers kept only where the legalizer leaves them (reverted)
===============================================================================

On release-6 the latest ``pix_clk`` sinks at maximum RC sit behind two of the
twelve clock leaf buffers that the ECO stage's third session adds for
late-slewing register groups. The session grouped the pins of a net by x
only, so one group spread over about 460 um in y got its buffer at the
middle, far from ``u_input.u_config_registers.shadow_table[441]_reg``
(3.026 ns). The legalizer put another 350 um from its two line-buffer
registers, beyond a full pin-channel row (``tap_words[277]`` and
``tap_words[176]``, 3.016 and 3.015 ns). That took the insertion over its
cap of 3.0 ns and the skew to 0.625 ns against 0.6 ns.

Commit 7781578 grouped the pins in y as well, legalized the new clock
buffers with every older cell locked, took out each one that landed more
than 40 um from its group's middle, and kept the rest locked through the
reroute. It ran as the ECO stage's third session on release-6's
``5_eco2.odb`` (``make -o build/flow/5_eco2.odb views``, 12 threads, in a
build folder of its own), then the final stage.

.. code-block:: text

   clock_leaf_buf_143634 taken out: legalized 361 um from its group's middle
   clock_leaf_buf_543638 taken out: legalized 225 um from its group's middle
   clock_leaf_buf_643639 taken out: legalized 334 um from its group's middle
   clock_leaf_buf_843641 taken out: legalized 233 um from its group's middle
   clock_leaf_buf_1043643 taken out: legalized 237 um from its group's middle
   clock_leaf_buf_1143644 taken out: legalized 54 um from its group's middle
   clock_leaf_buf_1243645 taken out: legalized 42 um from its group's middle

.. list-table::
   :header-rows: 1

   * - Flow's extraction at sign-off's RC corners
     - release-6
     - eco-11
   * - ``pix_clk`` insertion, slow corner
     - 2.401 to 3.026 ns
     - 2.418 to 2.977 ns
   * - ``pix_clk`` skew, slow corner
     - 0.625 ns
     - 0.559 ns
   * - setup slack, slow corner, ``func``
     - -0.038 ns (TNS -0.06 ns)
     - -0.277 ns (TNS -0.89 ns)
   * - hold slack, fast corner
     - +0.006 ns
     - +0.021 ns
   * - slew and capacitance misses, slow corner
     - 6 and 3
     - 4 and 2

Seven of the twelve buffers came out, each with its group's middle in the
pin-channel rows between y = 1,134 and 1,151 um, so those registers keep
their slew. The setup miss moved
to a ``u_current`` interpolation path (``current_fraction[23]_reg`` to
``g_interp[4].u_interp.upper_value[11]_reg``) whose launch and capture clocks
pass none of the buffers taken out. The changed cells led the session's
sizing and reroute to other results there. The change was reverted, and no
sign-off ran on it. The typical-corner clock slew was not measured.
