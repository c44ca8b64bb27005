Function-4: priming behind the write responses, restarts of a stopped path, events behind the words
=====================================================================================================

Simulation at the ports of the frozen RTL (cc23efd, ``TAPS`` 4) showed three
faults in the reference path. Each now has a bench case that fails on the
frozen RTL and passes on the mended one.

Priming before the write responses
----------------------------------

Priming started at the end of the last active line and fetched up to
``TAPS + 1`` lines of the buffer just written at once. Nothing held a read
until the line's write had been answered, and AXI orders nothing between the
two channels. At a height of 2, with responses 20 to 80 ``mem_clk`` cycles
late, priming read line 0 about 80 ns after the last line and got the older
contents. At a height of 12, ``AWREADY`` held low for 2.2 us from line 7 made
priming read lines 3 and 4 before their AW. In both cases the outcome then
arrived good and the next frame was overdriven from stale lines.

The write master now reports the response of each line's last burst as that
line's answer, ahead of the frame's outcome, through the outcome FIFO (two
bits wide now). The frame controller counts the answered lines of the oldest
awaiting record and fetches a line of a record that is not yet written only
below that count. Only the lines still unanswered wait, so ordinary heights
prime as before and the outcome margin of about 70 ns still holds.

To see the fault, the bench frame store now makes a write burst's data
visible at its response and serves a read from the memory as it stands when
its AR is accepted (``visible_at_response``, on in every run). The other runs
gave the same results with it on.

Restart of a stopped previous path
----------------------------------

A mode packet with overdrive off in the blanking retired the priming fetches
as stale but left ``fetch_line`` and ``lines_ready``. A packet with overdrive
on then restarted from ``fetch_line`` without the retired lines, so the frame
started overdriven and fell to ``stat_late_fetch`` at panel line 7. A restart
after a drop of the read link kept them in the same way. A restart of a
stopped path now starts again from line 0.

Events ahead of the words
-------------------------

The encoder sent a frame begin two cycles after the input register and a
line header one cycle after an odd line's first pair, while a word leaves it
nine cycles after its last pair. The packer took events as they came, so at
a width of 8 with one or two idle cycles a header overtook the previous
line's last word, and a frame start one to five cycles after the last line
put the old line's words into the new frame. The first hung the write path
until ``pix_rst_n``, with a data entry that has no header at the head of the
write FIFO, and the second abandoned a good frame. The events now pass a gated delay
of nine cycles and the headers a queue of two. The packer reports only a
full FIFO as an overrun, so a cut line no longer sets ``stat_write_overrun``
in the next frame too.

Runs
----

.. code-block:: text

   make vectors bench
   make function SIGNOFF_JOBS=3      (signoff run --only lock,design,bench,coverage,mutants)

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 308 s

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL (cc23efd)
     - Mended RTL
   * - ``prime_order`` (height 2, late responses; height 12, ``AWREADY`` low 2.2 us; 256 x 2 frames)
     - fail, 520 mismatches
     - pass
   * - ``restart`` (overdrive off and on in one blanking at five offsets; a link drop in the blanking)
     - fail, 710 mismatches
     - pass
   * - ``line_events`` (width 8 with lines one or two cycles apart; a cut last line and a frame start two cycles later; frame starts one to five cycles after a complete last line)
     - fail: the packer's assertion stops the run; with assertions off 2,127 mismatches and no AW after the tenth burst
     - pass
   * - ``write_stall`` (now ends with a line answer and an outcome back to back in the outcome FIFO)
     - fail, 32 mismatches (primed from held lines)
     - pass

Line coverage 99.58%, branch coverage 98.86%, mutants 27 of 30 (90%) over
all modules and 19 of 20 (95%) in control logic. The four survivors (23, 27,
28 and 102) are those that function-3 argues equivalent at the ports. The
run's ``write_stall`` catches the outcome FIFO's read-pointer mutant and
``prime_order`` a stuck line-end flag of the write master, each seen to fail
on a patched copy (129 and 76 mismatches).

Open
----

- The branch that drops the outcome of a buffer reopened before its old
  outcome arrived (``discard`` in the frame controller) is reached by no run.
- The catch of the outcome FIFO's pointer mutant depends on the entry count
  of ``write_stall`` (73 entries before the pair) and a margin of two edges.
- The model's settling time after a response hold grows by 12 edges for every
  four queued entries beyond four, a figure read from one trace (11 measured).
- A frame start within 20 edges of the last active pair passes through in the
  model. The shortest gap measured in the runs was 30 edges. Gaps from 20 to
  the settle margin raise a scenario error, so no run depends on them.
