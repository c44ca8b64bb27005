Design review
=============

The plan was reviewed against the requirements before design work began, and
again after a second reading of the plan. Each row gives the failing case that
was found, its severity, the fix now in the specification, and the test or run
that shows the fix. Where a covering run has not been made yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A prefetch FIFO of 16 pairs behind a credit loop of 14 cycles runs dry
       at pair 16 of every line.
     - high
     - FIFO depth at least ``L`` plus five pairs, with ``L`` counted stage by
       stage in the specification (Previous path); 24 pairs.
     - RTL assertion in the current path, active in every bench run;
       ``full_load`` checks ``stat_late_fetch`` low and prints
       ``pixels_per_clock``.
   * - DR-2
     - The output register sat behind the table's gate, which partial load
       closes, so ``vout_*`` froze; keeping the gate open costs about 1,300
       clocked flops.
     - high
     - Bypass and output register on their own root gate; the table gate
       closes when the frame is not overdriven.
     - ``partial_load`` run, every pixel checked; power ratio on the routed
       netlist with extracted parasitics (``make workload-power``, runs/).
   * - DR-3
     - Reads for line 0 of the next frame start in blanking, before the new
       configuration is active, so a base, size or coefficient change in
       blanking used stale values.
     - high
     - Frame boundary of the previous path at the end of the last active
       line, a record per frame buffer, priming with the coefficients that
       will be active and restart after a late packet, a 128-cycle packet
       margin.
     - ``config`` run, every pixel checked, including the first lines of each
       frame.
   * - DR-4
     - At a width of 520 a line has 65 words (97.5 beats), so the packer lost
       the line's end or shifted the next line by 32 bits.
     - medium
     - Every line ends on a beat; the last half beat is written with
       ``WSTRB`` 0x0F and dropped on read; no packer state crosses lines.
     - ``config`` run at width 520, with the bench's memory checking strobes.
   * - DR-5
     - ``mem_rst_n`` alone in mid-burst left the frame store owing beats that
       the master later took as the next line; ``pix_rst_n`` alone emptied a
       FIFO under an open write burst.
     - high
     - ``mem_rst_n`` also resets the controller's frame-store ports; on
       ``pix_rst_n`` the mem side drains; FIFO halves meet at empty through a
       link handshake (DR-12).
     - ``pix_reset`` and ``mem_reset`` runs with the AXI protocol checker.
   * - DR-6
     - A root gate closing with a transaction in flight froze ``ARVALID`` and
       ``RREADY`` high; idle exit lost the first input word; untagged beats of
       an abandoned fetch filled the next slot.
     - high
     - A root gate closes only when its unit is idle in its own domain; the
       input register's enable is ``vin_valid``; requests carry slot and beat
       count.
     - ``partial_load``, ``idle`` and ``source_switch`` runs (a packet word in
       the first cycle after idle).
   * - DR-7
     - Leaf gates had their test pin tied low, so gated flops held in shift,
       and reset synchronizers carried chain data into the domain resets.
     - high
     - Every gate's test pin on ``scan_en``; reset synchronizers pass the port
       through in ``test_mode``.
     - Floorplan and scan check in CI (tied test pin); scan shift simulation
       through all eight chains of the routed netlist (``make scan-shift``).
   * - DR-8
     - After ``pix_rst_n`` released mid-line, the rest of the line was taken
       as a packet, or the next blanking's packets were rejected.
     - medium
     - A run in progress at reset release is ignored to its end; the active
       set holds pass-through defaults until a good set takes effect.
     - ``pix_reset`` run releasing in mid-line, then reconfiguring.
   * - DR-9
     - About 18,500 cells in 0.62 mm2 under the macro array (72% at
       placement), and channels that were all halo.
     - medium
     - Regions planned by area to at most about 60% at global placement;
       channels of halo plus a row band.
     - First placement's region densities and congestion map (runs/).
   * - DR-10
     - With no adder cells in the kit, the filter and interpolation products
       come to about 36,000 cells in total against 33,000 planned.
     - medium
     - Estimates from operators and bit widths; ``TAPS`` chosen from the
       synthesized counts.
     - First synthesis, counts per unit against the estimates (runs/).
   * - DR-11
     - About 2.2 mm of tree to the farthest sinks gives about 3.1 ns of
       insertion against the 3.0 ns cap.
     - medium
     - Insertion budget: 1.2 ns scripted trunk, 1.4 ns gates and leaves,
       0.4 ns margin.
     - Insertion and skew script over every ``pix_clk`` sink
       (``make clock-insertion``). Not met: the built tree gives 3.9 to
       4.7 ns (runs/cts-1), listed in signoff/pending.
   * - DR-12
     - Each FIFO half was reset by either domain's reset, so a reset of one
       domain cleared flops that feed running logic in the other inside its
       setup window; the write master could present W changes before
       ``WREADY`` or miscount beats.
     - high
     - No flop is reset by the other domain. Each half is reset by its own
       domain and the halves meet at empty through a four-phase link
       handshake; a synchronized pointer is used only three cycles after it
       is captured and while the link is seen up; the W beat is held in the
       master's own register.
     - ``pix_reset`` and ``mem_reset`` runs with the AXI protocol checker;
       the FIFO's own reset test.
   * - DR-13
     - After ``mem_rst_n`` alone, the pix side waited for read beats that were
       dropped, or counted the next request's beats as the end of the old one,
       so every later fetch was short.
     - high
     - On the read link's loss the pix side clears its request list, restarts
       the unpacker, flushes the previous path and fails the frame being
       written; no request is issued until the link is up.
     - ``mem_reset`` run: overdrive resumes after one good reference frame.
   * - DR-14
     - The write path had no stall budget and no outcome for a FIFO overflow,
       so a long ``WREADY`` stall lost beats and the next frame was overdriven
       from shifted data.
     - high
     - Stall budget of 0.5 us stated in the interface; a 32-entry write FIFO;
       on overflow the line is padded with ``WSTRB`` zero beats and the frame
       fails (``stat_write_overrun``).
     - ``write_stall`` run: a 0.5 us stall without effect, then a longer one
       that fails the frame.
   * - DR-15
     - A source switch in mid-line left a write burst waiting for beats
       through idle, kept the mem gate open, and shifted the next frame's
       reference by the missing beats.
     - high
     - Line headers and a frame end mark travel through the write FIFO; a cut
       line is padded to its end with ``WSTRB`` zero beats and fails the
       frame; writing restarts at the next frame start.
     - ``source_switch`` run.
