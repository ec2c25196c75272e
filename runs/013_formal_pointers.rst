013 Elastic buffer, formal checks of the pointer crossings
==========================================================

The checks in ``tests/formal`` put the write and read sides of the elastic buffer and the
lane's clock and reset sequencer (``bxa_lane_clocking``) into one formal model, wired as
``bxa_elastic_buffer`` wires them. Both clocks tick on free enables of a global step, and
neither ticks more than twice within one period of the other. The nominal runs also keep
slips (two ticks of one clock within a period of the other) at least 8 core cycles apart.
A model of the synchronizer replaces ``rtl/bxa_sync.sv``. Its first stage takes, bit by
bit, either the value before the latest change or the new one, until its clock has sampled
that change once. One valid word is marked and followed from the write to its delivery.
You run every check with ``tests/formal/run.sh``, which uses two threads and stops each
check after 290 s.

All checks are bounded (``abc bmc3``). A step is one global step, and a core cycle takes
about two. The first word after ``rst_n`` is delivered at step 39, so a depth of 40 to 54
covers the restart after ``rst_n`` and at most a few core cycles of normal reading. No
property is proved unbounded. ``abc pdr`` was tried once on the overflow check, with an
earlier form of this harness, and gave no answer in five minutes.

========================================================= ======= ===== ================
Check                                                     Clocks  Depth Result
========================================================= ======= ===== ================
Overflow declared only with 5 or more words unread        free    44    pass (43 s)
Write side never stops on a mixed sample                  free    44    fail at step 29
Write side never stops on a mixed sample                  nominal 44    fail at step 30
The same, from the third rx cycle after the restart       free    50    fail at step 42
No unread word overwritten before a restart drops it      free    54    fail at step 52
No unread word overwritten before a restart drops it      nominal 52    pass (28 s)
No word delivered twice                                   free    44    pass (88 s)
No word older than a restart delivered                    free    40    pass (18 s)
A marked word is delivered (cover)                        free    120   reached, step 39
========================================================= ======= ===== ================

The check of stale words reached step 42 in 268 s and is set to 40 to stay inside the time
limit, so it covers little more than the first delivery.

False full after a restart
--------------------------

The write side stops on two full samples in a row, which protects it from one mixed sample
only while the other sample is not full. After ``rst_n`` and at the end of a restart,
its true view of the buffer can already be at 8, so a single mixed sample stops it. In
the nominal trace the write side runs ahead of the held read side after ``rst_n`` and is
truly full (write pointer 9 against read pointer 0). The read side loads 3, returns to
``READ_RESTART`` and loads 6 (Gray 0000, 0010, 0101). The first stage reads 0001 across
the second load, so the write side sees pointer 1 against its own 9 and stays stopped,
while the true samples (3 or 6) give 6 or 3 words.

.. code-block:: text

   step  read_pointer  gray  first_stage  synchronized  write_pointer  full_now  full_before
    23   3             0010  0000         0000          9              1         1
    27   6             0101  0000         0000          9              1         1
    28   6             0101  0001         0000          9              1         1
    30   6             0101  0101         0001          9              1         1

The same happens after the restart has ended. The last step out of ``READ_PRIME`` moves
the read pointer by two (7 to 9, Gray 0100 to 1101), and the first stage reads 0101
(pointer 6). The sample before it was a true one 8 behind (pointer 5 against 13), because
the read side leaves ``READ_PRIME`` about 5 words behind the write pointer and the write
side's copy of the read pointer is 2 or 3 cycles old. With one true and one mixed sample at
8 the write side stops and drops an input word while 5 words are stored. An earlier
trace with free clocks had two mixed samples in a row, from reloads on consecutive core
cycles (14, 0, 1, 3). The RTL was not changed. A fix would have to give the write side's full
decision room for its own synchronizer delay, or ignore full for three rx cycles after any
read pointer step larger than one.

Overwrite with the clocks far apart
-----------------------------------

With free clocks the rx clock can tick twice in each core period for many cycles. The read
side then sees a stale write pointer equal to its own, declares an underflow and holds in
``READ_REFILL`` at pointer 9. The write side, 8 words ahead, passes its first full sample
and writes entry 1 over the unread word of pointer 9, and the read side would resume at that
entry without declaring an overflow. With slips at least 8 core cycles apart no overwrite
was found to step 52. Real clocks drift by far less than one slip in 8 cycles, so this case
is outside normal operation, but it is not excluded by the design.

Rx soft reset right after rst_n
-------------------------------

The first harness raised ``cfg_rx_reset`` at any time. A request raised while the handshake
in ``bxa_lane_clocking`` is still in ``RX_HELD`` after ``rst_n``, and dropped a few cycles
later, returns the handshake to ``RX_IDLE`` (``rx_hold`` low) before ``rx_ready_sync`` has
fallen. The rx domain then goes on to reset itself while the read side is running, which
the buffer's restart does not cover. In one trace the request was held for 12 core cycles
while the rx clock ran at half rate. The harness now raises the request only while ``rx_hold`` is low,
and this case is otherwise unchecked.

Broken copies
-------------

Each check was run on a copy of the RTL with one fault, made under ``build/formal/mutants``.
The two checks marked below also fail on the design itself, so their result shows only that
the check can fail.

=============================== =================================================== =========
Check                           Fault                                               Caught at
=============================== =================================================== =========
Overflow                        write pointer crosses in binary                     step 39
Mixed sample, after restart     read pointer launched in binary on a single step    step 42 *
Overwrite, free clocks          write side never stops                              step 52 *
Delivered twice                 read pointer does not advance after a read          step 41
Older than a restart            read starts after one cycle of ``READ_PRIME``       step 25
=============================== =================================================== =========

Two faults were not caught within the bound. The write side acting on a single sample
passed an earlier form of the check after the restart (from the eighth core cycle of
reading, depth 44), and the write side never stopping passed the nominal overwrite check
at depth 54. Under nominal clocks both need more cycles of reading than the bound reaches.

What was not checked
--------------------

Nothing here is proved beyond the stated depth, and the depth covers only the first few
cycles of reading after ``rst_n``. Underflows, skips, holds and restarts after an overflow are
reached only as far as that depth allows. Moves at every 16th comparison, long drift and
``bx_strobe`` other than at most one in four core cycles were not exercised. The write
data carries only the mark bit. The check of overwrites exempts a word that was unread while
the read side was in ``READ_PRIME``, because such a word can be dropped by the restart. The
flop model lets a domain's flops leave reset on the same edge as its reset synchronizer,
one edge earlier than the hardware.
