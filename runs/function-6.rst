Function-6: frame end marks lost in a long write stall
======================================================

Simulation at the ports of the RTL frozen at a7a7f6b showed that a write
stall over many short frames could stop overdrive for good. The bench now has
a case that fails on that RTL and passes on the mended one (0e6da8e), at
``TAPS`` 4 and 6.

The fault
---------

When the write FIFO is full, the packer abandons a frame and still owes the
FIFO that frame's end mark. It kept the marks it owed in a two-bit count
(``mark_count``). With frames of 8 x 2 every 1.55 us and ``AWREADY`` and
``WREADY`` low for 19.2 us, the FIFO fills in the tenth frame of the stall
and the tenth to thirteenth frames are abandoned. The fourth of them wrapped
the count to zero, so all four marks were lost. The write master then
reported one outcome for several frames, the frame controller's count of
outcomes to drop never came back to zero, and no frame was overdriven again
until a reset.

The mend (0e6da8e) notes that a frame which ends while an earlier mark still
waits has pushed nothing, since any header or beat due behind that mark
abandons it. Such a frame now gets no mark. The packer holds one mark at most
(``mark_due``) and reports the frame as unmarked with its buffer
(``write_unmarked``, ``write_unmarked_buffer``). The frame controller fails
that record and stops awaiting an outcome for it.

The case
--------

We wanted a run of its own for this, but it would have been the bench's
thirteenth, and sign-off's design check allows twelve (``bench/runs: 13 runs
(at most 12)``). The case is therefore the last part of ``write_stall``, as
``prime_order`` gained its last part in function-5. The stimulus before it
is unchanged, and so are the expected lines, apart from the flag check that
used to close the run.

The part switches to 8 x 2 with a random table. Each frame is two lines of 4
pairs with 38 idle cycles after each, then 2 to 6 idle cycles and a mode
packet with new bases for both buffers, so each burst's address names its
frame. The next frame starts 137 to 141 cycles after the packet, about 230
cycles a frame. We kept these starts clear of the late-packet limit (128
cycles) and the model's guard of 8 around it. Three frames with 1,500 idle
cycles of blanking come first. Then the frame store holds ``AWREADY`` and
``WREADY`` low for 3187 ``mem_clk`` cycles (19.2 us) from 8 cycles before a
frame start, and 13 frame starts fall inside the stall. The frame after the
stall starts 151 cycles (1.0 us) after its end, and four more follow, each
after 1,500 idle cycles. The ``write_stall`` run grows from 26,702 to 44,152
cycles.

The model's ``write_stall()`` used to refuse a stall that reaches the next
frame start. It now counts the write FIFO entries pushed from the stall
start, frame by frame. Each reference line adds a header and its beats (a
half-used last beat counts as one entry), and each frame adds its mark for
the frames after it. Judged against the existing bands (29 entries always
fit, 40 always overflow), stall frames 1 to 7 fit, 8 to 10 may or may not
overflow, and 11 to 13 surely do. The model expects ``stat_write_overrun``
in each of frames 11 to 13 and leaves it open in 8 to 10. A reference whose
writes end inside the stall is not written before the stall ends. A frame
start in the settling after the stall that would read such a reference, or a
frame that writes before the FIFO can have drained, is refused as
depending on AXI timing. In this case the frame after the stall passes
through (the thirteenth frame's record failed) and writes its reference. The
four frames after the blanking are each overdriven from the frame before.
With these bases the run names 46 frame buffers, so the frame store now
accepts up to 64 regions (16 before).

Results
-------

.. code-block:: text

   make vectors bench-one TEST=write_stall

On the RTL of a7a7f6b the run fails on exactly the four frames after the
blanking, which pass through where the model overdrives them:

.. code-block:: text

   mismatch cycle 39178 (263831.386 ns) flags: expected mode 0 valid 0 line 0 frame 0 data 000000000000 flags 000001 mask 000000
                                 got valid 0 line 0 frame 0 data 000000000000 flags 000000
   bench: 44151 cycles compared, 33 flag checks, 36 mismatches, 0 overdrive rule errors, 0 format errors, 0 AXI errors
   BENCH FAIL (36 mismatches, 0 overdrive rule errors, 0 format errors, 0 AXI errors)

.. list-table::
   :header-rows: 1

   * - RTL
     - ``write_stall`` at ``TAPS`` 4
     - ``write_stall`` at ``TAPS`` 6
   * - as frozen at a7a7f6b
     - fail, 36 mismatches: 8 pairs each of the frames starting at cycles
       37588, 39179, 40768 and 42359 (cycles 37594 to 37597, 37636 to 37639,
       and likewise in the other three), and the overdrive flag at cycles
       39178, 40767, 42358 and 44151
     - fail, 36 mismatches at the same cycles
   * - mended (0e6da8e)
     - pass
     - pass

The bench prints its first ten mismatches. We listed all 36 with a copy of
the testbench that prints more. The bench itself cannot be built at
``TAPS`` 6, because sign-off does not allow it to override the design's
parameters (``bench/parameters``). The ``TAPS`` 6 column comes from a copy
outside the project that instantiates ``tcon_od`` with ``TAPS`` 6, with
vectors from ``model/make_vectors.py --taps 6``.

On both RTLs the overrun shows in stall frames 10 to 13. We checked this once
at ``TAPS`` 4 by running the part with the model's open flags in frames 8 to
10 replaced by that assumption. The run passed on both RTLs, and failed with the first
overrun assumed in frame 9 or 11. This check is not part of the bench, which
still leaves frames 8 to 10 open.

Function level
--------------

.. code-block:: text

   make function SIGNOFF_JOBS=4   (the RTL of 0e6da8e with this bench)

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 284 s

Line coverage is 99.72% (1423 of 1427) and branch coverage 99.03% (610 of
616). Neither the write packer nor the frame controller has a line in
``coverage/uncovered.txt``. Mutants: 27 of 30 (90%) over all modules, with
one more proved equivalent, and 19 of 20 (95%) in control logic. The
survivors are 23, 27, 28 and 102, as in function-5.

Open
----

- ``late_fetch`` fails at ``TAPS`` 6 on the mended RTL, with one mismatch:
  at cycle 8778 the model expects ``stat_late_fetch`` after the read stall
  and the design reports ``stat_overdrive``. Its vectors are the same with
  and without the model change of this run. No earlier record has the bench
  at ``TAPS`` 6 (function-5 notes ``TAPS`` 4 only), and the cause has not
  been looked into.
- The model leaves ``stat_write_overrun`` open in stall frames 8 to 10, so
  the bench does not pin down the frame in which the FIFO first overflows.
- The drain bound after the stall (two ``mem_clk`` cycles an entry, plus one
  write latency and 20 ``pix_clk`` cycles) is derived from the write
  master. No run measured it, and it assumes no random ready stalls.
- We did not check whether the frame controller's unmarked path is reached
  by the new part alone.
