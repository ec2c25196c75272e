018 Testbench checks for the surviving mutants
==============================================

Run 015 left 9 survivors in the draw over all modules and 7 in control logic. The
testbench got checks for the behaviour they pointed at, each written from the interface
document and specification: ``BX_PRESET`` read back in every cycle of a crossing and
written in each of them, five presets in mid-traffic whose next numbers cross bit 3 and
bit 11 of the counter, an overflow phase in the ``underflow`` run (one rx clock 5% fast
with no idle words, checking ``OVERFLOWS``, ``RESTARTS`` and that no word repeats), an rx
soft reset of a second lane with ``STATUS`` read while it is held, 60 crossings at five
hits per lane in ``overload``, and ``RESTARTS`` reading 1 after ``rst_n`` in every run. All
twelve runs still pass, in 3.8 s together, and in the four-state simulator too.

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 697 s   (before: run 015)
         all:     22 of 30 caught, 73% (at least 85)   before 21 of 30, 70%
         control: 16 of 20 caught, 80% (at least 70)   before 13 of 20, 65%

Each new check was seen to fail on the mutant it was written for: a crossing-number bit
flipping between strobes, bit 11 of the preset value plus one, overflow detection stuck
at 0 (which also repeated a word), and a bit of the rx handshake's next state (``STATUS``
never cleared). The ``RESTARTS`` check after ``rst_n`` has not been seen to fail yet.

Survivors, with the reason each survives:

- The scan clock inverted at a clock mux shows only with ``scan_mode`` high, and no run
  sets it, since capture is not a signed-off mode.
- Lane 2's rx reset synchronizer held released: the read side holds and restarts anyway,
  which discards every word written across the reset, so the ports see no difference.
- The pull interval moved by two comparisons: the specification fixes every 16th
  comparison but not which crossing a move falls on.
- A write queue entry's hold path and the core reset's stop count: neither changes what
  the documents fix at the ports to the cycle.
- The adjudicator's stream count and work-buffer address, the merge's run length and the
  assembly engine's discard path need two read-outs in flight at once, a long
  ``slot_ready`` stall, or a record that heads a FIFO right after a core reset; no run
  builds these yet.
- The builder's window-table loss condition (two mutants) and a stale slot at close after
  a backward preset with unread hits: not yet built as tests.

Two observations from the new runs were then investigated with probes in a scratch copy
of the bench. A lone preset to 0x5F7 left hits neither delivered nor counted: after a
preset the new numbering can reopen a slot that still holds an open crossing, and a write
granted to that slot in the strobe cycle was counted in ``HITS`` while the reopening
cleared its count, so it was lost from every counter. Over 40 seeds of that preset, 4 runs
failed the balance before and none after the slot bank refused a write to the slot being
reopened, as it already did for the slot being closed; the refused hit is counted in
``LATE`` or ``EARLY``. The other, three lane 0 records discarded as late at the top after a
burst of five hits to one bank in two crossings, is no design fault: the lane offers a
record only after every bank's read-out, about 8 + r cycles after the strobe (r the reads
of the fullest bank and the writes granted to it meanwhile), so a record with r above 8
misses the 16-cycle window. The specification said wrongly that a burst never makes a
record late; it now gives this bound. Neither case is in the committed runs, which all
pass with the fix.
