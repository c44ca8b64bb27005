function-3: the overdrive rule over a frame, and held write responses
=====================================================================

.. code-block:: text

   make vectors
   signoff run signoff/tcon_od.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/function_tests

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  mutants      2 of 2 items passed, 384 s
   figures: bench_pixels_per_clock=2 bench_latency_cycles=6

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``build/signoff/function2``
     - 99.3%
     - 98.3%
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
   * - ``build/signoff/function_tests``
     - 99.3% (1,352 of 1,362)
     - 98.5% (586 of 595)
     - 27 of 30 (90%)
     - 19 of 20 (95%)

All nine bench runs pass. Survivor 25 (``bit_sync.sv:14`` in the write outcome
FIFO) is now caught by ``write_stall``, on the flattened netlist as well as on
the patched RTL copy below.

Cause
-----

In the frames whose outcome depends on AXI timing (a long read stall, a read
error in the blanking, ``mem_rst_n`` during an overdriven frame) the bench took
either the model's pair or the pass-through pair, cycle by cycle. A design
that went back to the table after passing pairs through, or that passed pairs
through while ``stat_overdrive`` stayed high, would have met that check. The interface did not
say when ``stat_overdrive`` falls relative to the pairs, and it said that a
cut line is "passed out unchanged", while the specification, the model and
the RTL overdrive the pairs of a cut line that arrive before the cut.

Of the four survivors over all modules in function-2, three are equivalent at
the ports (below). The fourth, an inverted read-pointer bit at the write side
of the write outcome FIFO, makes that side see the FIFO full with one outcome
queued when the read pointer is at 1 or 5. Outcomes are taken as they arrive,
so this only holds back an outcome that follows another one within the round
trip of the pointers (about 76 ns), which no run made happen.

Change
------

The interface now states the rule: within a frame overdrive can only stop.
The first active pair that finds no previous-frame pair waiting passes
through, and so does every later pair up to the next ``vin_frame_start``.
``stat_overdrive`` falls at the edge that takes that pair from the input
register and rises only at the edge after the one that samples a
``vin_frame_start`` pair, so an active pair leaves overdriven exactly when
``stat_overdrive`` was high five edges before it leaves. The cut-line row now
says that its pairs are sent out as usual.

The model marks every pair that it takes through the table (bit 52 of an
expect line), and the bench checks three things on top of the data:

- a pair that may go either way must be the model's pair when
  ``stat_overdrive`` was high five edges before it leaves, and the
  pass-through pair otherwise;
- a pair that the model overdrives for certain needs ``stat_overdrive`` high
  five edges before it leaves;
- ``stat_overdrive`` is never unknown and rises only at the edge after a
  sampled ``vin_frame_start`` pair.

The frame store takes a new key, ``response_hold CYCLE LENGTH``, which keeps
``BVALID`` low for LENGTH mem cycles from a pix cycle while the responses due
queue up behind it. The model knows the outcome of a held frame only after the
hold: not before its end, and for certain ``HOLD_SETTLE_CYCLES`` = 17 edges
after it (eight queued responses, one ``mem_clk`` period and eight
``pix_clk`` periods). In between it refuses the scenario. The ``write_stall``
run now ends with three frames of 16 x 10 pixels. The last responses of the
first are held until the second has written its whole reference, so both
outcomes leave the write master back to back, and the third frame starts 17
edges after the hold and must be overdriven from the second. These are the
sixth and seventh outcomes since the link came up, which is where the mutant
holds the second one back.

The new checks were seen to fail on patched copies of the RTL, built in
``build/tests_od``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Bench before
     - Bench after
   * - ``od_frame`` does not fall on a late fetch
     - ``mem_reset`` passes
     - ``mem_reset`` fails (``stat_overdrive`` high while pairs pass through)
   * - ``stat_overdrive`` also high after a late fetch or a stop
     - not run
     - ``late_fetch`` and ``mem_reset`` fail (rise without a frame start,
       high while pairs pass through)
   * - write outcome FIFO, read-pointer bit 2 inverted at the write side
     - passes
     - ``write_stall`` fails, 80 pairs of the last small frame

The first patch also trips the RTL's credit-loop assertion in ``late_fetch``
either way. For the last row the start of the third small frame was swept
against the end of the hold: the RTL overdrives it from 14 edges after the
hold on, the patched copy from 21, and the run uses 17.

Equivalent survivors
--------------------

- ``ycbcr_to_rgb.sv:56``, ``value < 0`` made ``value < 1``. The two differ only
  at ``value`` = 0, where the clamp's last arm gives ``value[15:8]`` = 0 too.
- ``encoder.sv:82``, the frame-start term of the encoder's root-gate enable
  stuck at 1, so the gate never closes. Whenever the real enable is low, the
  encoder's valid chain, ``frame_start_1``, ``frame_begin``, ``line_begin``
  and the AQC encoder's busy are all low, and every register with a load
  enable holds. Only four registers load on every edge. ``frame_write_1`` and
  ``frame_write`` follow ``write_frame`` and are read by the packer only with
  ``frame_begin``, which comes two open edges after a frame start reloads
  them. ``fetch_bank_1`` and ``fetch_bank_2`` follow the fetch word and are
  read only with ``fetch_delay_1`` and ``fetch_delay_2``, which the same edges
  load. The even-line macros see clock edges with ``A_MEN`` low, which the
  kit's model ignores. No port changes, only power.
- ``line_ram.sv:16`` in slot 1, read enable also high during writes. The kit's
  model then writes as before and also drives the written word on
  ``A_DOUT``. A capture register loads a slot's output only two cycles after a
  tap read of that slot with no access in between (the line buffer's
  k-induction proof, ``TAPS`` 3 to 6), and a slot being written is never a tap,
  so that word is always replaced before any capture.
- ``prefetch_fifo.sv:67`` (control draw), the head register reloaded in every
  cycle. When the original holds the head (no pop, not empty), the reload
  reads ``storage[read_pointer]``, which is where the head came from, and sets
  ``empty`` from ``entries``, which is at least 1 while ``empty`` is low. The
  head's entry could only change by a push into a full FIFO, which the
  previous path's credit check never issues.

Open
----

- Survivors 21, 26 and 27 over all modules and 101 in the control draw stay,
  each equivalent at the ports as argued above. The mutant check proved none
  of them within its time limit.
- How soon the switch must come after ``mem_rst_n`` is not bounded by any
  check, because the model leaves every later pair of that frame open to
  timing. Only its single switch and its agreement with ``stat_overdrive`` are
  checked there.
- The held-response case is run at ``TAPS`` 4 only, and its margins are 3
  edges on the early side and 4 on the late side of the RTL's own timing.
- At small heights, priming reads the last reference line while its write may
  still be on its way, although the interface calls the order of writes and
  reads free. A scratch case in ``build/tests_od/race`` (frames of 16 x 2,
  read latency of 1 to 2 mem cycles) gave 38 mismatches in the first
  overdriven frame, and the same stimulus with a read latency of 40 to 60
  passed. Frames of 16 x 4 passed with the fast reads. No committed run uses
  such a height, and the design or the interface needs a decision here.
