033 ECO 2 on release 1.2, to release 1.3
========================================

Release 1.2 lost records and whole events at loads within the lane and block rates, and
after a break in a lane's words it stored hits under the previous crossing's number. ECO 2
repairs both causes and makes the hand-off constraints stand alone (*Maryport-BXA
specification*, section ECO 2). The RTL, testbench and design-file changes are the patches
in ``eco/eco2/``, applied after ECO 1's.

Causes and repairs
------------------

The builder's window lasted four strobes and its table held eight windows. A record is
offered only after its lane has read out every bank of its slot and sent the records before
it, so an on-time record behind an eight-hit record, or behind the read-out of a bank that
later hits kept busy, was offered after its window. A long record offered late in its
window also held its table entry for about 16 + 2W cycles, so the eighth window after it
found the table full. The window now lasts until the lanes reopen the slot, eight strobes,
and the table holds sixteen windows.

The frame aligner kept its lock and its last crossing across any break in the words, so the
hit words of a crossing whose header was lost were tagged with the crossing before. The
write side now writes bit 0 of every idle entry with ``rx_lock`` low, the read side turns a
marked word, or a restart, into a break, and the aligner ends its lock at a break.

The hand-off constraints sourced the sign-off command's SDC helper. Each level's hand-off
now has constraints for each mode and corner, in which the helper's arrival reference is
replaced by the register clock pin nearest the mean arrival that sign-off found
(``-reference_pin``), and the view comparison times them alone.

Testbench
---------

Five runs were written from the amended documents, each with the review's input, and each
fails on release 1.2 and passes on ECO 2's RTL:

============== =================================================== =========
Run            First failing lines on release 1.2                  ECO 2
============== =================================================== =========
window_table   ``event 2005: lane 3 flagged late``; ``up0 event    pass
               of crossing 2036 missing before event 2038``
link_follow    ``event 1422: lane 1 flagged late``, every follower pass
bank_burst     ``event 2012: lane 0 flagged late``; ``lane 0 has   pass
               0 hits, expected 6``
random_rate    ``event 1882: lane 0 flagged late``, 16 of 16 seeds pass, 28 of
                                                                   28 seeds
lane_break     ``event 2243: lane 0 has 2 hits, expected 1``, the  pass
               extra hit from the frame of 2244 whose header was
               lost
============== =================================================== =========

The top's bench list already holds the 12 runs that the sign-off command takes from a
design file, so on the top the new runs go inside ``overload``, ``late_lane`` and
``reset_rx``. The partition's list takes ``lane_break`` as its twelfth run. The existing
runs needed three changes of expectation: an event can leave up to eight strobes after
its window opens, so the count of events over a stretch allows six either way, the end of
a run waits up to 200 crossings for a queue backlog, and ``reset_rx`` expects one loss of
lock for each rx reset. All 21 runs pass in 12.9 s in the Verilator bench and pass in the
four-state simulator.

Partition: functional ECO
-------------------------

The patched partition synthesizes to four new registers (the lock mark on ``rx_clk``, the
read side's break flag and two aligner flags) and 16 changed endpoints, of which eight are
bit 0 of the buffer entries. Synthesis renamed the read side's three state registers
(another enable form of the same flop), and the ECO pairs them by name. The stage takes
ECO 1's steps with each clock domain apart: the rx flop joins an rx leaf and chain 0, and
the three core flops two new leaf buffers and chain 4.

.. code-block:: text

   eco2: 86 gates, 4 registers and 90 nets added, 16 pins rewired
   eco2: 50 dead gates removed, 469.9 um2
   eco2: edited, func slow: setup wns -1.197 ns, tns -2.794 ns, hold wns 0.288 ns
   eco2: 141 cells downsized, 482.6 um2 recovered
   eco2: 42 buffers taken out, 549.8 um2 recovered
   eco2: final, func slow: setup wns 0.046 ns, tns 0.000 ns, hold wns 0.360 ns
   eco2: area -32.7 um2, utilization 62.957% from 62.960%; 145 added, 93 removed, 141 resized, 0 moved, 550 nets rerouted

The partition's LEF is byte-identical to release 1.1's. The frozen goals follow ECO 1's rule
on the patch of 90 cells (308 added or removed, 692 resized, 0 moved, 1,744 nets).

Top: from a functional ECO to a new layout
------------------------------------------

The top's patch was 4,985 cells (4,762 gates and 223 registers) with 839 rewired endpoints,
because synthesis restructured the builder's cones. Placed with every start cell locked, the
new cells filled the band between the event SRAMs and the partitions from 40-58% to 70-75%,
and the incremental global route stopped:

.. code-block:: text

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 290% near (1828.8, 1915.2) um.
   [ERROR GRT-0232] Routing congestion too high.

A lower placement density made it worse (3% of the die, 381%). The top is therefore laid out
again from the patched RTL by the released stages, with the ECO'd partition's views.

The first new layout missed setup by 0.593 ns (TNS -123.7 ns) at the final stage, on more
than 400 endpoints. Each engine muxed its lane's FIFO head and compared it with 16 windows,
and the result went through the engine's decisions into the FIFO pops and the event queue's
write data. Each FIFO compared its sampled first word with 16 windows on the way to the late
counter. The RTL now keeps a registered match of each FIFO head with every window, computed
as the head loads and updated as a window opens, compares the first word on the link word
and registers the result beside the sample, and reads the FIFO storage with a one-hot
select. These changes are exact: a per-cycle trace of the slot links, uplinks and register
port, and of the pops, discards and queue writes inside, was byte-identical before and after
in all 16 runs of release 1.2's list (about 205,000 changed-cycle lines), and a side-by-side
bench of the old and new FIFOs and builder found no mismatch in 8 million random cycles,
while it caught both faults planted in it. The bench's 21 runs pass. The layout then met setup by 0.048 ns, but its
strip had grown to 336.42 um and the die to 8,083,762 um2, over the ceiling of 8,070,000.
The floorplan now holds the die at the ceiling, which left a strip of 328.86 um and setup
at -0.272 ns, from an offer register of a record FIFO far from the engines. A placement
density of 0.66, against the released 0.60, met it again:

========================================= ========= ========== =========== ===========
Top layout (flow's final stage, slow)     Strip um  Die um2    Setup ns    TNS ns
========================================= ========= ========== =========== ===========
Release 1.1 RTL (release 1.2's top)       313.74    8,003,681  see run 031
ECO 2 RTL, first                          336.42    8,083,762  -0.593      -123.655
Window matches registered                 336.42    8,083,762  +0.048      0
Die held at the ceiling                   328.86    8,057,039  -0.272      -19.505
Placement density 0.66                    328.86    8,057,039  +0.058      0
========================================= ========= ========== =========== ===========

Hold, the fast corner and shift were met in every row.

Sign-off and CI
---------------

A full sign-off run of ``bxa_lane_eco2`` before the final testbench passed every check
outside the testbench (equivalence, frozen, placement, antenna, LVS, DRC, crossings, grid,
IR, power, timing, clocks, electrical and the constraint checks). The run with the final
testbench failed in one bench run:

.. code-block:: text

   FAIL  bench        16 of 17 items passed
           fail run/test=underflow: BENCH FAIL
   bench: rx reset -1 cycles from the stop: last word dropped, the one before delivered, 0 underflows, 1 restarts
   bench: rx reset 0 cycles from the stop: last word dropped, the one before dropped, 1 underflows, 1 restarts
   ERROR: a hold that meets an underflow loses it: no start cycle dropped the last word and counted the underflow

The check comes from ECO 1. It sweeps an rx soft reset over an underflow of lane 3 and needs
one start cycle at which the hold cuts off the last word, the word before it is delivered
and the underflow is counted. With the top's default seed that start exists (start 0). With
the seed of the partition's configuration, the start that counts the underflow now also
loses the word before. Release 1.2's top passes with release 1.2's or release 1.3's
partition, and release 1.3's top fails with either, at its window change alone as well as
with the timing changes, so the aligner's break is not the cause. With release 1.3's top
lane 3 wrote 4,144 hits and all 4,144 were delivered by the end of the run, against 2,532
with release 1.2's top, which discarded 403 of its records as late. The run's load is
above the block's event rate, and with nothing shed the event queues build a backlog, so
the check, which looks for the words 36 crossings after each trial, most likely looks
before they have left. Waiting longer in each trial let the backlog overflow the queues,
and a lower rate for lane 3 stopped the sweep on a frame without hits, so neither was
kept. The check itself was kept as it is.

The sweep's frame search was then made safe for frames without hits (it read a null frame
otherwise), and lane 3 sends at 0.5 instead of 1.5 during the sweep, which keeps the block
under its event rate (about 5.6 hits a crossing against 7.6). The run then passes with seeds
0 to 3 and with the top's default, all 21 runs pass with seed 0 and the partition's 12 with
seed 1, and a copy of the RTL that does not count an underflow found at a stop still fails
the check with seeds 0 and 1. Sign-off's bench check of ``bxa_lane_eco2``
(``--only lock,design,bench``) then passed all 17 items, and failed only on the pending row
that no longer had a failure under it, which was removed. Its coverage, mutant and
gate-simulation checks were not run again after this change. The run stops the coverage and mutant checks of
``bxa_lane_eco2``, and fails the same way in the gate simulation of both netlists with seeds 1
and 2 and the all-ones start. These are listed in ``signoff/pending``. The run's figures were
written to ``runs/signoff.csv`` (``--record``). The top's full sign-off
run was not made, because it reads the partition's verdict, and ECO 2's checks are kept out
of ``make ci`` until the run passes. The top's layout checks, early sign-off, floorplan check
and equivalence passed.

A CI dry run of commit 699be81, with ECO 2 in ``make ci``, found the same failure in
``ci-eco2-function-bxa_lane`` after 70 minutes under load. Its ``ci-eco2-function-bxa_top``
was stopped by hand before it ended, and its ``ci-eco1-function-bxa_top`` mutant check
stopped on a missing file of the sign-off command's own mutant step, after an earlier dry
run in the same folder had been stopped; that check passed in the dry runs before and
after. With ECO 2 out of ``make ci``, dry runs of
commit c5ddff5 and commit 85e8fd9 from a clean clone passed in 50 and 53 minutes, against
the requirements' aim of 30 minutes. The later commits change records, documents, the open
items of ``bxa_lane_eco2`` and ECO 2's testbench patch, and none of them changes what ``make ci`` runs. Release 1.1's top layout is unchanged by the floorplan's new ceiling rule (the
same final DEF, by checksum).

Open
----

* Run ``make signoff-eco2`` from a clean checkout with the repaired ``underflow`` sweep,
  take its rows out of ``signoff/pending`` where they pass, and put ECO 2's checks into
  ``make ci``.
* The lane rate holds for random hits only with at most one word a crossing that carries
  two hits for one bank: without that cap one of 28 random runs lost one hit in
  ``QUEUE_FULL``. A deeper write queue would remove the limit and costs partition area.
* The own scripts that read sign-off runs and the hand-off constraints on sign-off's
  parasitics were not run on release 1.3. The hand-off constraints were checked on ECO 1's
  layouts with the flow's own parasitics: port slacks agreed within 0.5 ps in all 12 cases,
  and both damaged files failed.
* The table size of sixteen is not pinned by a run, and the window-end check of
  ``link_follow`` has about two cycles of margin on either side.
