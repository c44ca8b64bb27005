function-2: the mutant bar met
==============================

.. code-block:: text

   signoff run signoff/tcon_od.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function2

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        13 of 13 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 462 s

Coverage is 99.3% of lines and 98.3% of branches, and the mutant check
catches 26 of 30 over all modules (86.7%) and 19 of 20 in control logic.

The reasoning in function-1 for survivor 19 (the filter's product valid
ignoring a flush) was wrong. After a read error in a line's blanking, pops go
on into the next line, and the slot writes that the rest of a passed-through
frame still makes open the previous path's gate, so a stale pair reaches the
head of the prefetch FIFO and is popped. The ``late_fetch`` run now has a
frame whose read burst after line 6 answers SLVERR after 8 mem cycles; the
model holds lines 6 and 7 to either the overdriven or the passed-through pair,
and every pair from line 8 to the frame's end to the exact pass-through, with
``stat_axi_error`` set at the end. The new frame store key that schedules the
error is ``read_error_after CYCLE LATENCY``. Each new check was seen to fail
on a patched copy of the RTL: with the mutant applied (1 mismatch at the
first pair of line 7), with the read error ignored (1,025 mismatches from
line 8), and with ``stat_late_fetch`` always set (a flag mismatch at the end).

A reset of the mem domain in the blanking does not show the mutant: after that
reset the gate closes once the pipeline drains, and the stale pair never
reaches the head.

The four survivors over all modules, and why no port-level test sees them:

- ``ycbcr_to_rgb.sv:56``, ``value < 0`` made ``value < 1``: both clamp a zero to
  zero, so the mutant is equivalent.
- ``encoder.sv:82``, a root-gate enable term stuck at 1: the gate stays open
  longer. Only power shows it.
- ``bit_sync.sv:14`` in the write outcome FIFO, a read-pointer Gray bit
  inverted: an outcome arrives a few mem cycles later.
- ``line_ram.sv:16`` in slot 1, read enabled during writes: the written data
  is never captured.

And in the control draw, ``prefetch_fifo.sv:67``, the head reloaded in every
cycle: the credit check never lets the head's slot be overwritten, so it is
equivalent on every reachable state.

A white-box check in the bench (root gates closed in idle, no macro read and
written in one cycle) would catch three of them, but the design check fails
any bench that reaches into ``dut``, and the mutant check compiles the bench
against a flattened netlist where such paths do not exist.
