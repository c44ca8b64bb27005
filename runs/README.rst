Runs
====

One row for each run that decided something. WNS, TNS and hold are at the
slow corner with the func SDC (hold at the fast corner where marked); before
the clock tree they are with ideal clocks, so hold is for reference only
there. Overflow is the global route's total of overflowing
gcell edges. Area is cells and macros, with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS pix / mem (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - function-1
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - ``function-1.rst``
   * - synth-1, first
     - synthesis, delay script
     -
     -
     -
     -
     -
     - 76,878 cells
     - ``synth-1.rst``
   * - synth-1, second
     - synthesis, area script ``-D 6734``
     -
     -
     -
     -
     -
     - 45,269 cells
     - ``synth-1.rst``
   * - place-1, delay-script netlist
     - global placement, repair, global route
     - +0.002 / +0.369
     - 0.00
     - -0.465
     - not recorded
     - not run
     - die 2,610 x 1,740
     - ``place-1.rst``
   * - place-1, area-script netlist
     - global placement, repair, global route
     - -0.623 / -0.003
     - -198.4
     - -0.483
     - not recorded
     - not run
     - die 2,505 x 1,670
     - ``place-1.rst``
   * - place-1, filter select moved
     - global placement, repair, global route
     - -0.267 / +0.217
     - -22.9
     - -0.535
     - 12,024
     - not run
     - 2.29 (56.6%)
     - ``place-1.rst``
   * - place-2, corridor through the array
     - global placement, repair, global route
     - -0.121 / +0.145 (func view -0.158 / +0.065)
     - -20.0 (func view -1.37)
     - -0.417
     - 7,634
     - not run
     - 2.29 (56.5%)
     - ``place-2.rst``
   * - function-2
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - ``function-2.rst``
   * - place-3, trials A to C
     - global placement, repair, global route
     - -1.73 to -0.91 / flow view
     -
     -
     - 7,914 / 8,672 / 3,883
     - not run
     - die 2,505 x 1,670
     - ``place-3.rst``
   * - place-3, wiring corridor
     - global placement, repair, global route
     - +0.056 / +0.205 (func view -0.799 / +0.206)
     - func view -0.80
     - -0.48
     - 1,212
     - not run
     - 2.29 (56%)
     - ``place-3.rst``
   * - cts-1, trunk and balanced tree
     - clock trees, repair, hold repair
     - func view -1.23 / -0.15
     - func view -47.4
     - +0.05 (fast)
     -
     - not run
     - 2.53 (63%)
     - ``cts-1.rst``
   * - place-4, frozen outline
     - global placement, repair, global route
     - -0.158 / +0.051
     - -8.49
     - -0.552
     - 2,198
     - not run
     - 2.29 (55%), die 2,544 x 1,696
     - ``place-4.rst``
   * - route-1
     - global and detailed route, final stage, GDS
     - flow view -5.74 / -0.11 (extracted)
     - flow view -19,960
     - -0.25 / -0.10 (fast)
     - 2,258
     - 496 (router)
     - 2.53 (63%)
     - ``route-1.rst``
   * - signoff-1
     - whole sign-off, both modes, three corners
     - func -6.84 / see record
     - func -142
     - func -0.42, shift -2.10
     -
     - 502 (router rules), DRC not finished
     - 2.53 (63%)
     - ``signoff-1.rst``
   * - function-3
     - RTL bench, coverage, mutants; overdrive rule over the frame
     -
     -
     -
     -
     -
     -
     - ``function-3.rst``
   * - place-5, trials 5a to 5e
     - global placement, repair, global route
     - 5e: +0.002 / +0.098
     - 5e: 0.00
     -
     - 5a: 3, 5b: 53, 5e: 32
     - not run
     - 5e: 2.28 (55%), die 2,544 x 1,696
     - ``place-5.rst``
   * - cts-2
     - clock stage with root gates at the centre, on place-4 and 5a
     - -1.029 / -0.507 (place-4, after repair)
     -
     - +0.050 (fast)
     -
     - not run
     - place-4: 59%
     - ``cts-2.rst``
   * - route-2
     - stock tree of cts-1 on place-5e, route with antenna repair, final stage
     - flow view -1.96 / -0.06 (extracted)
     - flow view -59.4
     - -0.84 / -0.49 (fast)
     - 0
     - 0 (router)
     - 2.55 (61%)
     - ``route-2.rst``
   * - signoff-2
     - whole sign-off on route-2, both modes, three corners
     - func -2.57 / see record
     - func -84.1
     - -0.99 (slow), both modes
     -
     - 0 (862 rules), routing and LVS clean
     - 2.55 (61%)
     - ``signoff-2.rst``
   * - route-3
     - cts-2 trees on place-5e, route with repair at the global route, final stage, sign-off of layout and timing
     - -4.37 / +0.15 (sign-off, slow)
     - -33.9
     - -0.16 (slow), -0.07 (fast)
     - 98 after repair (first route 1)
     - 0 (router)
     - 2.51 (60%)
     - ``route-3.rst``
   * - cts-3
     - clock stage of cts-2 with buffers for far clock loads, routed to the second global route (not adopted)
     - -1.80 / +0.01 (second global route)
     -
     - -0.27 (slow), -0.37 (fast), global route
     - 38 first, 135 edges second
     - not run
     -
     - ``cts-3.rst``
   * - eco-1
     - ECO on route-3's routed database: incremental reroute (stopped), repair at sign-off's RC corners with a full reroute and two antenna rounds
     - -6.61 / -0.84 (after, scaled RC); before -4.42 / +0.09
     -
     - -0.13 (slow), -0.03 (fast)
     - 113 edges (ECO global route)
     - 0 (router)
     -
     - ``eco-1.rst``
   * - release-1
     - make signoff from a clean checkout (3fe6900, then 4a5a0e7 from the ECO stage); sign-off cut off by the machine's shutdown
     - -2.88 / met (sign-off)
     - -16.32
     - -0.20 (slow), -0.10 (fast), sign-off
     - 1 first, 76 edges second
     - 0 (router); DRC not ended
     - 2.52 (60%)
     - ``release-1.rst``
   * - integration-1
     - the integrator's check of release-1's views, both corners
     -
     -
     -
     -
     -
     -
     - ``integration-1.rst``
   * - cts-4
     - clock stage of cts-2 with each leaf gate's first buffer moved beside it (``runs/cts-4.tcl``), to the second global route; first run and a rerun from the committed step (cts-4b)
     - -0.84 first run, -0.55 / -0.01 cts-4b (second global route); -2.02 cts-4b routed (sign-off, no ECO)
     -
     - -0.48 (slow) first run; -0.11 (slow), -0.10 (fast) cts-4b; met, cts-4b routed
     - 5 first, 8 edges second; cts-4b 5 and 2
     - 0 (router), cts-4b
     -
     - ``cts-4.rst``
   * - release-2
     - the release run: make signoff from a clean checkout of f677643, to GDS, views, the whole sign-off and the project's checks (SIGNOFF OPEN, 26 passed)
     - -2.88 / met (sign-off)
     - -16.32
     - -0.20 (slow), -0.10 (fast), sign-off
     - 1 first, 76 edges second
     - 0 markers (862 rules)
     - 2.52 (60%)
     - ``release-2.rst``
   * - cts-4c
     - the release's ECO (two antenna rounds) and final stages on cts-4b; four sign-off checks
     - -2.10 / met (sign-off)
     - -13.09
     - met (slow), -0.03 (fast), sign-off
     - as cts-4b
     - 0 (router); DRC not run
     - 2.52 (60%)
     - ``cts-4.rst``
   * - rc-1
     - the routing stage's global-route wire estimate against the nominal extraction, on cts-4c's databases (``runs/rc-1.tcl``, ``rc-1.py``): Metal5 at 1.83e-4 pF/um extracted against the platform's 0.86e-4
     -
     -
     -
     -
     -
     -
     - ``rc-1.rst``
   * - eco-2
     - repair with the extracted routed wires on cts-4c's database, incremental reroute of the changed nets (7 s), detailed route; flow's scaled extraction
     - -2.24 / +0.16 (flow)
     -
     - +0.17 (slow), +0.01 (fast), flow
     - 2 edges in the loaded route
     - 0 (router)
     -
     - ``eco-2.rst``
   * - eco-3
     - eco-2's steps after delay cells out of late clock chains (4 cells); ``pix_clk`` 2.41 to 2.91 ns, scaled extraction
     - -2.77 / +0.16 (flow)
     -
     - +0.19 (slow), +0.00 (fast), flow
     - 2 edges in the loaded route
     - 0 (router)
     -
     - ``eco-3.rst``
   * - eco-4
     - sizing-only setup repair on eco-3's extracted result, incremental reroute, detailed route
     - -0.09 / +0.16 (flow)
     -
     - +0.18 (slow), +0.00 (fast), flow
     - as eco-3
     - 0 (router)
     -
     - ``eco-3.rst``
   * - eco-5
     - eco-3's trim and repair on release-3's route (41 overflowing edges; incremental reroute 1 s), detailed route; flow's scaled extraction
     - -0.17 / +0.19 (flow)
     -
     - +0.15 (slow), +0.02 (fast), flow
     - 41 edges in the loaded route
     - 0 (router)
     -
     - ``eco-5.rst``
   * - eco-6
     - the ECO stage's second session as first written (diodes, design repair, sizing, hold, one reroute, antenna rounds) on eco-5's result; flow's scaled extraction
     - -1.78 / -0.50 (flow)
     -
     - +0.15 (slow), +0.04 (fast), flow
     - as eco-5
     - 0 (router)
     -
     - ``eco-6.rst``
   * - eco-7
     - the ECO stage's first session with a buffer beside each macro pin over its limit (98), on release-3's route; flow's scaled extraction
     - -3.21 / +0.19 (flow)
     -
     - +0.14 (slow), +0.01 (fast), flow
     - 41 edges in the loaded route
     - 0 (router)
     -
     - ``eco-7.rst``
   * - eco-8
     - as eco-7, macro-pin buffers only where 1.5 ns of slack stays (92); byte for byte release-4's first session
     - -0.16 / +0.19 (flow)
     -
     - +0.14 (slow), +0.02 (fast), flow
     - 41 edges in the loaded route
     - 0 (router)
     -
     - ``eco-7.rst``
   * - release-3
     - the release run: make signoff from a clean checkout of dfe4987, taken on from its routed database at 7ce24b7 after its ECO stage stopped on DRT-1010 (first start at ca6132e stopped in routing); to GDS, views, the whole sign-off and the project's checks
     - -0.61 / met (sign-off)
     - -2.44
     - met (slow, typical), -0.064 (fast), sign-off
     - 5 first, 41 edges second (42)
     - 0 markers (862 rules)
     - 2.52 (60%)
     - ``release-3.rst``
   * - release-4
     - the release run: make -j2 route from a clean checkout of 17739cd, then make -j2 signoff at 8052006 in the same folder (the first ECO session at 19216ac, a second-session start at 19216ac stopped); to GDS, views, the whole sign-off and the project's checks
     - -1.18 / +0.24 (sign-off)
     - -1.62
     - met, +0.053 (fast), sign-off
     - 5 first, 41 edges second (42)
     - 0 markers (862 rules)
     - 2.52 (60%)
     - ``release-4.rst``
   * - release-5
     - the release run: make -j2 views from a clean checkout of 865a811 (the ECO stage in three sessions), then make -j2 signoff at f66414e (its views committed) in the same folder; to GDS, views, the whole sign-off and the project's checks
     - -0.315 / met (sign-off)
     - -0.315
     - +0.149 (slow), +0.018 (fast), flow
     - not read
     - 0 markers (3 of 3 items)
     - 2.52 (60%)
     - ``release-5.rst``
   * - eco-10 (reverted)
     - make -j2 views from a clean checkout of 88ca837 then ccd8731: the ECO stage's third session with its cells placed by script and room made in full channel rows; stopped after the flow's views, no sign-off
     - -0.849 / +0.184 (flow's extraction)
     -
     - +0.147 (slow), +0.025 (fast), flow
     - not read
     - not run
     - 2.52 (60%)
     - ``eco-10.rst``
   * - function-4
     - RTL bench, coverage and mutants on the mended RTL (priming behind the write responses, restarts of a stopped path, events behind the encoder's words); new runs prime_order, restart and line_events
     -
     -
     -
     -
     -
     -
     - ``function-4.rst``
   * - release-6
     - the release run of the mended RTL: make -j2 build/flow/5_eco2.odb at 69ed638, the third ECO session at a5f9fe4, final stage and views at 59e4983, make -j2 signoff at ef8bc3c and the sign-off again at cde15ac, in one folder; to GDS, views, the whole sign-off and the project's checks
     - -0.003 / met (sign-off)
     - -0.003
     - +0.250 (slow), +0.021 (fast), sign-off
     - none at placement or routing
     - 0 markers (3 of 3 items)
     - 2.52 (60%)
     - ``release-6.rst``
   * - eco-11 (reverted)
     - make -o build/flow/5_eco2.odb views on a copy of release-6's folder at 7781578: clock leaf buffers grouped in y too and taken out where legalized more than 40 um away; no sign-off
     - -0.277 / +0.005 (flow's extraction)
     - -0.89
     - +0.177 (slow), +0.021 (fast), flow
     - not read
     - not run
     - 2.52 (60%)
     - ``eco-11.rst``
   * - function-5
     - RTL bench, coverage and mutants with the frame controller's count of outcomes to be dropped; prime_order gains frames that open both buffers again before their outcomes arrive
     -
     -
     -
     -
     -
     -
     - ``function-5.rst``
   * - release-7
     - the release run of the RTL at a7a7f6b: make -j2 build/flow/5_eco2.odb, the third ECO session with moved clock registers and setup driver fixes at d5aa7e9, final stage and views, make -j2 signoff at f741915, in one folder; to GDS, views, the whole sign-off and the project's checks
     - -0.131 / -0.078 (sign-off)
     - -0.246
     - +0.166 (slow), +0.058 (fast), sign-off
     - 4 at placement, none at routing
     - 0 markers (3 of 3 items)
     - 2.52 (60%)
     - ``release-7.rst``
   * - function-6
     - RTL bench, coverage and mutants at 0e6da8e, with the write packer's unmarked frames; write_stall gains a 19.2 us write stall over 13 frames of 8 x 2
     -
     -
     -
     -
     -
     -
     - ``function-6.rst``
   * - eco-12 (not adopted)
     - one closing round after the third ECO session on a copy of release-7's 5_eco.odb: clock pins moved to nearer leaves, early sinks delayed, drivers sized up or buffered with neighbours free to shift, reroute; no sign-off
     - -1.067 / -0.088 (flow's extraction)
     - not read
     - -0.167 (fast), flow
     - not read
     - not run
     - 2.52 (60%)
     - ``eco-12.rst``
   * - place-6 (stopped)
     - make -j2 build/flow/5_eco2.odb from the RTL at 0e6da8e, stopped in routing; placement and clock stage again with rebuffer series taken out, stopped
     - -1.041 / -0.666 (clock stage, placement parasitics)
     - not read
     - +0.052 (slow), flow
     - 207 at placement (4,005 at routing in the first run)
     - not run
     - not read
     - ``place-6.rst``
