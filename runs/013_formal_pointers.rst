013 Elastic buffer and rx reset handshake, formal checks
========================================================

The checks in ``tests/formal`` put the write and read sides of the elastic buffer and the
lane's clock and reset sequencer (``bxa_lane_clocking``) into one formal model, wired as
``bxa_elastic_buffer`` wires them. Both clocks tick on free enables of a global step, and
neither ticks more than twice within one period of the other. The nominal runs also keep
slips (two ticks of one clock within a period of the other) at least 8 core cycles apart.
A model of the synchronizer replaces ``rtl/bxa_sync.sv``. Its first stage takes, bit by
bit, either the value before the latest change or the new one, until its clock has sampled
that change once. One valid word is marked and followed from the write to its delivery.
In these buffer checks the rx soft reset request is raised only while ``rx_hold`` is low.

A second model holds ``bxa_lane_clocking`` alone, with the same clocks. Its rx soft reset
request takes any value on every core edge, and ``rst_n`` may fall again at any time. It
checks that the rx domain is never in reset (``rx_rst_n`` low) while ``rx_hold`` is low.

You run every check with ``tests/formal/run.sh``, which uses two threads and stops each
task after 290 s. It fails on any task that does not pass, except for the one listed
below as an expected miss, and on any broken copy that is not caught.

The buffer checks are bounded (``abc bmc3``). A step is one global step, and a core cycle
takes about two. The first word after ``rst_n`` is delivered at step 39, so a depth of 40 to
54 covers the restart after ``rst_n`` and at most a few core cycles of normal reading. The
handshake check is unbounded (``abc pdr``). ``abc pdr`` on the overflow check gave no answer
in 290 s.

The earlier RTL is the one whose write side stopped on two consecutive full samples of the
read pointer. Its handshake was not checked, because its buffer checks raised the request
only while ``rx_hold`` was low.

==================================================== ======= ========= ============== ======================
Check                                                Clocks  Depth     Earlier RTL    Present RTL
==================================================== ======= ========= ============== ======================
Overflow declared only with 5 or more words unread   free    44        pass           pass (23 s)
Write side never stops on a mixed sample             free    44        fail, step 29  removed
Write side never stops on a mixed sample             nominal 44        fail, step 30  removed
The same, from the third rx cycle after the restart  free    50        fail, step 42  removed
No unread word overwritten before a restart drops it free    54        fail, step 52  fail, step 52 (listed)
No unread word overwritten before a restart drops it nominal 52        pass           pass (14 s)
No word delivered twice                              free    44        pass           pass (42 s)
No word older than a restart delivered               free    40        pass           pass (18 s)
A marked word is delivered (cover)                   free    120       step 39        step 39
Rx domain never in reset while ``rx_hold`` is low    free    unbounded                fail, step 52; fixed: pass
A soft reset ends and releases ``rx_hold`` (cover)   free    120                      step 38
==================================================== ======= ========= ============== ======================

Deeper runs gave no answer within 290 s: the overflow and duplicate checks at 52 and 60, the
stale check at 46 and 52, and the nominal overwrite check at 58 and 64 (after the change
described under Overwrite under a hold). The depths therefore stay where they were. ``abc
pdr`` returns a counterexample of a different length on each run (47 to 54 steps were seen
for the handshake).

The write side no longer stops
------------------------------

The earlier write side synchronized the read pointer and stopped writing on two
consecutive samples that showed the buffer full. Three checks (a stop only on a genuine
full sample, with free and nominal clocks, and the same from the third rx cycle after a
restart) failed at steps 29, 30 and 42. The write side's view of a running read pointer is
two or three cycles old, and the read pointer stays still for several cycles while it
primes after a restart. After ``rst_n`` the write side ran ahead of the held read side and
was truly full (write pointer 9 against read pointer 0). The read side then loaded 3 and 6
(Gray 0010 and 0101), and the first stage read 0001 across the second load.

.. code-block:: text

   step  read_pointer  gray  first_stage  synchronized  write_pointer
    23   3             0010  0000         0000          9
    27   6             0101  0000         0000          9
    28   6             0101  0001         0000          9
    30   6             0101  0101         0001          9

After the restart the last step out of ``READ_PRIME`` moves the read pointer by two, and a
mixed sample beside a true one 8 behind stopped the write side with 5 words stored. A
later variant that stopped only on six equal samples failed the same checks while the read
side primed.

The write side now writes every rx cycle and never looks at the read pointer. The read side
alone detects an overflow from the synchronized write pointer, which steps by one, and a
restart loads near the write pointer. The read pointer no longer crosses, so each lane has
one Gray pointer bus. The three checks had nothing left to check and were removed, with the
read-pointer samples of the harness and the broken copies that changed the read pointer's
launch code and the write side's stop.

Overwrite with the clocks far apart
-----------------------------------

With free clocks the rx clock can tick twice in each core period for many cycles, so the
synchronized write pointer can be four or five words old instead of three. In the trace the
read side runs at pointer 10 and sees the write pointer as 10 while it is really 12. It
stops at the edge of its window, declares an underflow and holds in ``READ_REFILL``. The
write side meanwhile comes round, and at step 52 it writes entry 2 again, a full lap after
the unread word of pointer 10. The read side sees the write pointer ahead again and reads
that entry at its next edge, which would deliver the newer word in place of the older one
without an overflow.

.. code-block:: text

   step  read_state   read_pointer  write_pointer_sync  write_pointer  marked entry
    38   READ_RUN     10            1111 (10)           12             2
    44   READ_FAULT   10            1010 (12)           15             2
    49   READ_REFILL  10            1001 (14)           1              2
    52   READ_REFILL  10            1001 (14)           3              2, overwritten

This was already possible with the earlier write side, and it is expected now that the
write side never stops. ``run.sh`` lists the task as an expected miss, prints it as such
and fails if it ever passes. With slips at least 8 core cycles apart the view is at most
three words old and no overwrite was found to step 52. Real clocks drift by far less than
one slip in 8 cycles, so this case is outside normal operation, but the design does not
exclude it.

Overwrite under a hold
----------------------

At depth 64 the nominal check failed at step 55 with the first form of the new harness.
The read side started reading at step 40 with 6 words stored, and at step 50 it saw the write pointer 5 ahead, outside its window, and went to
``READ_FAULT``. A soft reset request raised the hold in the same core cycle. The stop takes
precedence over the fault, so no overflow was declared, and the write side wrote entry 0
over the unread word at read pointer 0 at step 55, before the next core edge sent the read
side to ``READ_RESTART``. The word is never delivered. The harness now lets a stopped read
side (``stopped`` in ``bxa_elastic_read``, a hold or a write side not running) drop its
unread words, as it already did in ``READ_PRIME``. Note that such an overflow is not
counted in ``OVERFLOWS``, only as a restart.

Rx soft reset handshake
-----------------------

The earlier handshake returned from ``RX_HELD`` to ``RX_IDLE`` when the request fell and
``rx_ready_sync`` was high. A request raised in ``RX_HELD`` right after ``rst_n`` and dropped a
few cycles later ended the hold before ``rx_ready_sync`` had fallen, and the rx domain then
reset itself under a running read side. The four-phase handshake with its echo was added
for that, and the new check covers it.

The check fails on the present RTL. ``RX_HELD`` raises the request again as soon as
``rx_reset_request`` has fallen, even while the echo of the previous request is still high,
and ``RX_ENTER`` then takes that old echo as the answer. In the trace the request is raised
again at step 33 with the old echo still high, the handshake is back in ``RX_HELD`` at step
35, and the request is dropped after two core cycles. A third request is raised at step 39.
The rx side sees the short second request as a pulse (steps 41 to 43), on the same edge at
which its sequencer reaches ``SEQ_RUN`` and sets ``rx_ready`` for one cycle, and then sees
the third request from step 46. The core side takes the echo of the pulse as the answer to
the third request, and the fall of that echo as the end of the reset, while
``rx_ready_sync`` still shows the one-cycle ready. At step 52 the handshake returns to
``RX_IDLE`` with the rx domain in reset since step 51.

.. code-block:: text

   step  cfg_rx_reset  handshake  request  echo  ready_sync  request_seen  rx_state     rx_rst_n
    31   1             RX_HELD    0        1     0           0             SEQ_RELEASE  1
    33   1             RX_ENTER   1        1     0           0             SEQ_RELEASE  1
    35   0             RX_HELD    1        0     0           0             SEQ_RELEASE  1
    37   0             RX_HELD    0        0     0           0             SEQ_RELEASE  1
    39   1             RX_ENTER   1        0     0           0             SEQ_RELEASE  1
    41   0             RX_ENTER   1        0     0           1             SEQ_RUN      1
    44   0             RX_ENTER   1        1     1           0             SEQ_STOP     1
    48   0             RX_HELD    0        0     1           1             SEQ_STOP     1
    51   0             RX_HELD    0        0     1           0             SEQ_RESET    0
    52   0             RX_IDLE    0        1     0           0             SEQ_RESET    0

The fix raises the request again from ``RX_HELD`` only once the echo has fallen
(``rx_request && !rx_reset_request && !rx_echo_sync``), so that every request waits for its
own echo. With that change in the RTL the full run proved the handshake check unbounded in
13 s, reached the cover at step 38, and caught the broken copy below at step 23:

.. code-block:: text

   formal: handshake_prove PASS after 13 s (depth unbounded, step -)
   formal: handshake_reach PASS after 13 s (depth 120, step 38)
   formal: expected miss overwrite_bmc (FAIL at step 52), listed in run.sh
   formal: all proofs hold but the listed misses, and every mutant is caught

Broken copies
-------------

Each task was run on a copy of the RTL with one fault, made under ``build/formal/mutants``.

====================== ============================================================== =========
Check                  Fault                                                          Caught at
====================== ============================================================== =========
Overflow               write pointer crosses in binary                                step 39
Delivered twice        read pointer does not advance after a read                     step 41
Older than a restart   read starts after one cycle of ``READ_PRIME``                  step 25
Rx reset handshake     ``RX_HELD`` ends on ``rx_ready_sync`` alone, without the echo  step 25
====================== ============================================================== =========

The copies that launched the read pointer in binary and let the write side never stop were
dropped with the lines they changed. The overwrite checks have no broken copy now.

What was not checked
--------------------

Nothing in the buffer checks is proved beyond the stated depth, and the depth covers only
the first few cycles of reading after ``rst_n``. Underflows, skips, holds and restarts after
an overflow are reached only as far as that depth allows. Moves at every 16th comparison,
long drift and ``bx_strobe`` other than at most one in four core cycles were not exercised.
The write data carries only the mark bit. The check of overwrites exempts a word that was
unread while the read side was in ``READ_PRIME`` or stopped, because the restart that
follows drops it. The buffer checks never raise the rx request during the hold. The flop model lets a domain's
flops leave reset on the same edge as its reset synchronizer, one edge earlier than the
hardware. ``scan_mode`` is tied low.
