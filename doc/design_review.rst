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
       (``make clock-insertion``). The stock tree gave 3.9 to 4.7 ns
       (cts-1); the planned tree 2.51 to 3.82 ns routed (release-2), with
       the leaf-tree buffers beside their gates 2.36 to 3.12 ns
       (release-3), and with delay cells taken out of the late chains in
       the ECO stage 2.36 to 2.87 ns (release-4, nominal RC). At maximum RC
       release-6 missed the cap with 2.401 to 3.026 ns, and release-7 meets
       it with 2.366 to 2.992 ns (specification, Clock insertion).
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

Floorplan and clock structure, second pass
------------------------------------------

Before the second floorplan and the new clock trees were built, their
structure was reviewed against the requirements and the plan alone, by a
reviewer who had no part in it. The figures in the failing cases are hand
estimates from the kit's LEF and Liberty files, not runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - The two even-line macros side by side covered the middle of the south
       edge, so ``pix_clk``, ``pix_rst_n``, the scan ports and ``test_mode``
       stood behind a macro, where nothing routes north; the detour adds
       about 1.6 mm to the clock trunk.
     - high
     - The east macro moves under the east end of the array and the south
       pins sit in the gap, within 190 um of the middle.
     - Floorplan check ``pins clear of macros`` in CI, seen to fail on
       place-4 (20 pins) and passing on place-5.
   * - DR-17
     - At a fifth of their row area, the pin channels cannot hold every
       capture register, tie cell and hold buffer that belongs beside the
       pins.
     - high
     - One row in three is kept in the channels and in the corridor; the
       capture registers may use either, since the read data has two cycles.
     - place-5: overflow 32, every region at most 48.8% at global
       placement, all cells legal.
   * - DR-18
     - ``u_gate_video_in`` and ``u_gate_video`` take ``vin_valid`` into
       their enables. A gate clocked near the root gets its clock about
       2.3 ns before the mean register arrival that the port budget counts
       from, so the enable misses setup by about 0.6 ns.
     - high
     - These two gates stay beside the input register and are clocked by a
       branch that arrives about one level above the mean, not at the
       centre.
     - Sign-off func timing at slow, the ``u_gate_video`` gating check.
       The stock tree misses by 1.54 ns after the tree (route-2); with the
       gates kept with their registers the miss after the tree is 0.33 ns
       (cts-2), and it is not the worst path of route-3. Met in release-6,
       whose one setup miss (-0.003 ns) is at a line-buffer register, and in
       release-7, whose four misses are at a line-buffer register
       (-0.131 ns) and at three write-master counters on paths from
       ``axi_bvalid`` (-0.078 ns at worst).
   * - DR-19
     - With 5% OCV a balanced tree already shows about 0.27 ns of skew, and
       a leaf gate adds about 0.3 ns to its sinks that ungated sinks of the
       same branch skip.
     - high
     - The skew script states how derates and common-path credit count;
       ungated groups get a stage matched to the leaf gate.
     - ``make clock-insertion``, slow and fast. Not met in release-7: a
       skew of 0.626 ns at the slow corner on maximum RC (0.302 ns fast),
       where release-6 had 0.625 ns (0.252 ns fast). Release-4 had 0.51 ns
       on nominal RC (release-3 0.75 ns, release-2 1.31 ns).
   * - DR-20
     - The longest ``pix_clk`` path is about 2.9 mm, so insertion reaches
       about 2.9 ns against the 3.0 ns cap.
     - medium
     - Root gates at the centre of the sinks' box, a straight trunk from the
       south gap.
     - ``make clock-insertion`` after the tree (3.06 ns, cts-2) and after
       routing (3.82 ns, release-2; 3.12 ns, release-3; 2.87 ns,
       release-4; 3.026 ns at maximum RC, release-6; 2.992 ns at maximum
       RC, release-7). Met in release-7, not in release-6.
   * - DR-21
     - The SRAMs' input hold is 0.85 to 1.03 ns at the slow corner, so with
       the macro clocks on a free branch every address and data input needs
       a delay of about 1.3 ns beside the pins.
     - medium
     - Each macro's clock hangs on the same leaf cluster as its address and
       data registers.
     - Sign-off hold on the macro pins at both corners. Not built: the
       macro clock pins stay on the free branch. Release-3's hold misses
       (0.064 ns, fast corner) were at ``current_fraction``, not at the
       macros. Release-6 and release-7 meet hold everywhere, and the worst
       hold path of release-7 at the slow corner ends at an even-line
       macro's data input (+0.166 ns).
   * - DR-22
     - Skew between branches of up to 0.6 ns exceeds a flop's clock-to-output
       (0.38 ns), so direct transfers between branches need hold repair, and
       delay-cell padding drifts by about 0.09 ns per ns between corners.
     - medium
     - Pad with buffers and wire like the long branches; units that exchange
       much data share a branch.
     - Sign-off hold at both corners: release-7 met at every corner
       (+0.058 ns fast; release-6 +0.021 ns, release-4 +0.053 ns), release-3
       met at the slow corner and -0.064 ns at the fast (release-2 -0.20 and
       -0.10 ns), against -0.99 ns with the stock tree (signoff-2). Padding
       still uses delay cells.
   * - DR-23
     - A leaf ``sg13g2_slgcp_1`` driving eight loads reaches the 150 ps clock
       slew limit at the typical corner before wire is added.
     - medium
     - Leaf gates drive at most about 25 fF or a buffer beside them; a root
       gate and its buffer abut.
     - Sign-off clocks check, listed in signoff/pending with release-7's
       figures (7 pins up to 234 ps; release-6 4 pins, 242 ps; release-5
       1 pin, 208 ps; release-4 17 pins, 250 ps; release-3 16 pins, 227 ps;
       release-2 22 pins, 256 ps). The root gates have their buffer beside
       them; the leaf gates' first buffers, which the legalization put up to
       300 um away in the sparse channel rows, are moved back beside their
       gates by the clock stage since release-3 (run cts-4). Release-6's
       worst pin sits 460 um from a clock leaf buffer of the ECO stage's
       third session. Since release-7 that session moves a register whose
       clock pin slews late beside its leaf clock driver where setup slack
       allows, and adds leaf buffers only within the clock's arrival window.
       Release-7's worst pin is ``u_current.current_fraction[20]_reg``.
   * - DR-24
     - Signals cross the line array vertically only through the corridor and
       its outer sides, since Metal1 to Metal4 are closed over a macro and
       Metal5 runs horizontally.
     - medium
     - Channel and corridor rows carry the capture and driver cells; the
       supply pins become routing obstructions.
     - place-5 congestion map (Metal4 25%, overflow 32); route-2 routes
       clean. With the cts-2 trees the second pin channel overflows again
       (98 edges in route-3 and release-2; 2 with cts-4's buffers beside
       their gates; 42 in release-3 and release-4, after routing repairs that
       added more buffers with the Metal5 estimate); release-6's global
       routes have no overflow. In release-7 the routing stage's global
       routes have none, while placement's global route overflows on 4
       gcells.
   * - DR-25
     - A closed root gate stops the logic that computes its own enable, and
       the wake-up term of each gate was not named.
     - medium
     - The clock gating table of the specification gives each root gate's
       opening terms, all computed from signals that stay valid while the
       gate is closed.
     - ``idle``, ``partial_load`` and reset runs (DR-6), every pixel checked.
   * - DR-26
     - The encoder and its macros moved from the west edge of the plan to the
       south edge, which the plan's floorplan section did not describe.
     - medium
     - The specification's floorplan section describes the south edge, with
       each region's box and density; this review covers the change.
     - CI floorplan check (pin sides, macro orientation, keep-outs).
   * - DR-27
     - The trunk end drives exactly the fanout limit of eight, so one more
       root gate adds a level to every branch.
     - low
     - The trunk end splits into two buffers from the start.
     - Sign-off electrical fanout: no pin over 8 in route-3 and release-2
       to release-7.
   * - DR-28
     - Chains stitched by place can end on a synchronizer's first stage, or
       far from ``scan_out``, and hops between branches need hold repair in
       shift.
     - low
     - No chain ends on a first stage (scan stage rule); shift hold repair in
       the flow with ``scan_en`` free.
     - ``make scan-shift`` (0 mismatches, route-3 and release-2 to
       release-7); sign-off crossings (pass, route-3 and release-2 to
       release-7).
   * - DR-29
     - The SRAM pins sit on 64 phases of the 0.48 um Metal2 pitch, so few are
       on a track, and a crowded channel may leave a pin without access.
     - low
     - Channel rows at one in three leave room for off-track access.
     - Detailed routes of route-2, route-3 and release-2 to release-7 end
       at 0 violations, and the sign-off's routing check and LVS are clean
       on route-2 and release-2 to release-7.
