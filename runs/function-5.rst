Function-5: outcomes of frames whose buffer is opened again
===========================================================

Simulation at the ports of the RTL frozen at 69ed638 showed a fault in the
frame controller's pairing of write outcomes with records. The bench now has
a case that fails on that RTL and passes on the mended one (a7a7f6b).

The fault
---------

When a buffer is opened again while the outcome of the frame that last used
it is still due, that outcome must be dropped. The frame controller kept
this in one bit (``discard``). With both buffers opened again before the
outcomes of the two frames before arrived, the bit dropped only the first of
those outcomes. The second went to the next frame's record, so that record
became written before its own responses. Priming then read that record's
line before its answer, and the frame after the blanking was overdriven from
older contents. With an error response on that frame's burst, the next frame
was still overdriven, from a buffer whose write had failed.

The mend counts the outcomes still to be dropped (``dropping``, 6 bits).
The count goes up at each open of a buffer whose record still awaits an
outcome not taken in the same cycle, and down at each outcome while it is
not zero. Outcomes are paired, and line answers counted, only at zero.

The case
--------

``prime_order`` gains a fourth part after its 32 x 12 frames. It sends frames
of 16 x 2, each two lines of 8 pairs with 2 idle cycles between the lines.
Four frames follow each other back to back, with 2 or 3 idle cycles between
them. Then come 1,300 idle cycles and a fifth frame, which the model
overdrives from the fourth frame's reference. The same group follows again,
this time with an error response on the fourth frame's burst, and the frame
after it passes through.

A new frame-store setting, ``write_latency_from``, answers each write of this
part 75 to 80 ``mem_clk`` cycles after its last beat. The model's settling
time takes the longest write latency of the run. By the frame timing, the
second group opens a buffer again up to three times in a row while outcomes
are due; this is derived from the stimulus, and no run traced the count.

.. code-block:: text

   make vectors bench-one TEST=prime_order

.. list-table::
   :header-rows: 1

   * - RTL
     - ``prime_order``
   * - ``frame_control`` as frozen at 69ed638
     - fail, 29 mismatches: the frame after the first group is overdriven
       from the older contents of buffer 1 (cycles 24597 to 24614); the
       frame after the error passes through in the model and is overdriven
       by the design (cycles 25997 to 26012)
   * - mended (a7a7f6b)
     - pass

Function level
--------------

.. code-block:: text

   make function SIGNOFF_JOBS=3      (signoff run --only lock,design,bench,coverage,mutants, at a7a7f6b)

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 288 s

Line coverage 99.72% and branch coverage 99.02%, against 99.58% and 98.86%
in function-4. The frame controller has no line or branch left in
``coverage/uncovered.txt``; its drop of a reopened buffer's outcome was
reached by no run before. Mutants: 27 of 30 (90%) over all modules and 19
of 20 (95%) in control logic, with the same four survivors (23, 27, 28 and
102) as function-4.

Open
----

- The catch of the outcome FIFO's pointer mutant depends on the entry count
  of ``write_stall`` (73 entries before the pair) and a margin of two edges.
- The six-bit count of dropped outcomes rests on the bound stated in the
  frame controller: at most 3 frame end marks in the packer, 32 entries in
  the write FIFO, 1 in the write master and 4 in the outcome FIFO. The
  assertion against wrapping fired in no run, and no run drives the count
  near that bound.
- The bench builds the RTL at its default ``TAPS`` of 4 only.
