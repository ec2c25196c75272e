036 ECO 3: the lane rate for random hits
========================================

Release 1.3 held the lane rate for random hits only with at most one word a crossing that
carries two hits for one bank, a cap that its testbench applied. ECO 3 removes the cap from
the testbench and changes the slot bank so that the rate holds without it. This run also
repeats the project's own scripts on release 1.3's sign-off layouts, for the figures of the
README's table.

Cause
-----

A word carries two hits, and both may go to one bank. The bank SRAM takes one access a
cycle, so each such word leaves one more hit in the bank's write queue. Release 1.3's queue
held four hits and the write won the SRAM from two waiting hits on. Without the cap, the
``random_rate`` run (16 stretches of 1000 crossings, one lane at two random hits a crossing
in turn) lost a hit in ``QUEUE_FULL`` in 12 of 40 seeds. A queue of six, built from a copy of
the RTL, lost none, but seed 16 still made lane 1's records late at both depths.

A trace of seed 16 showed the second cause. Over 18 cycles bank 1 of lane 1 took about 14
writes, so the queue held two to four hits and the write won nearly every cycle. The
read-outs of the records of crossings 3386 and 3387 took six and seven cycles for two reads
each, the six reads of crossing 3388 started five strobes into its window, and its record
was offered in the cycle of the strobe that ends the window:

.. code-block:: text

   TM 48589000 bxa_tb.dut.u_lane1.u_merge st=1 close=3396 ... sv=1 sr=1 data=20271c16d3c20000
   ERROR: event 3388: lane 1 flagged late
   ERROR: event 3388: lane 1 has 0 hits, expected 8

Repair
------

Reads have a deadline, the end of the window, and a waiting hit has until its slot closes 16
strobes later, so the read-out now goes ahead of the queue until a number of hits wait, and
the queue is deeper to hold them. Variants were judged on the simulator without the cap, by
failing seeds and by the largest queue count seen in a run:

=================== ============ ================= ================== =====================
Queue, write first  Mean 2.0,    Failing           Largest count,     Mean 2.6, others 1.0,
                    seeds                          runs               14 seeds failing
=================== ============ ================= ================== =====================
4, from 2 (1.3)     40           12 (QUEUE_FULL)
6, from 2           40           1 (seed 16 late)
8, from 2           28           1 (seed 16 late)  4 in 22, 5 in 6
8, from 3           28           0                 5 in 23, 6 in 5
8, from 4           100          0                 5 in 8, 6 in 20    1 (late)
                                                   of 28
8, from 6                                                             2 (QUEUE_FULL)
6, from 4           40           0                                    7 (6 QUEUE_FULL)
6, from 3           120          0                 5 in 109, 6 in 11
=================== ============ ================= ================== =====================

A queue of eight writing from four had the most margin, but a functional ECO of it on
release 1.3's partition added 50,992 um2 (66.31% utilization) and missed setup by 1.016 ns.
ECO 3 takes a queue of six that writes from three, the smallest that passed: 164 more
flops in the partition. In 11 of its 120 runs a queue was full for a cycle, and none lost
a hit. A second crossing of words with two hits for one bank straight after a full one
overflows it, so the specification states the rate for random arrivals.

Testbench
---------

The cap is gone from the random generator, ``random_rate_checks`` draws from a seed of its
own, and the listed runs check the new queue. Each change fails on release 1.3's RTL and
passes on ECO 3's:

============== ================================================ ==========================
Run            First failing lines on release 1.3               Time, before and after
============== ================================================ ==========================
workload       ``event 3949: lane 0 has 6 hits, expected 7``,   1.6 s, 6.8 s
               ``random_rate: lane 0 QUEUE_FULL rose by 1``
overload       ``event 1530: lane 0 has 5 hits, expected 6``,   10.4 s, 9.9 s
               ``random_rate: lane 0 QUEUE_FULL rose by 1``
late_lane      ``event 3036: lane 0 has 7 hits, expected 8``    12.7 s, 13.1 s
               (eight hits as four words, every twelfth
               crossing)
calibration    ``lane 0 QUEUE_FULL 6, expected 2``              9.2 s, 8.7 s
random_rate    14 of 40 seeds (2 to 41, 16 stretches) fail      about 21.5 s at 16
============== ================================================ ==========================

Times are the Verilator build, four runs side by side. The late half of ``link_follow``
needed a fourth frame (three frames of seven hits and one of four), because with the new
grant its record came exactly at the window's end. The sign-off command's bench check passed
at both levels (17 of 17 and 20 of 20 items). ``workload`` now runs 23,152 cycles against
5,520, so its activity for power includes the random stretches.

Partition layout
----------------

A functional ECO on release 1.3's routed partition came first, by ECO 2's scripts. It needed
start cells locked through repair and in-place upsizing to end at -0.042 ns on the stages'
extraction (+0.013 ns at sign-off), and a routed repair stage then gave +0.067 ns. Its
views carried the -0.042 ns path to the top as the minimum period of ``clk_core``, which
the top failed by 0.042 ns. The sign-off command's equivalence check then failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail registers: 256 of 5944 registers' next states differ from the synthesised netlist:
         g_bank[0].u_slot_bank.slot_count[0][0], ... and 251 more

The cone patch finds changed registers, and nets that the layout already has, by signatures
from random values. The new grant changes a slot's count or drop flag only when the queue
head's slot, an open tag of seven bits and a queue count meet, which random values rarely
give, so most of those registers, and inner nets with the old grant, matched by signature.
Taking every slot bank and queue endpoint as changed still reused such nets (the same 256
registers failed), 16.7 million patterns still left ten drop flags on their old nets, and allowing
only structural matches made the patch 10,194 gates (103,715 um2). The scripts of that
route stay in the tree and run at commit d9a6b2d.

The partition is therefore laid out again from the ECO 3 netlist by the released stages, as
the top was in ECO 2. Three changes to those stages let it do so without changing release
1.1's layout, which rebuilt to the same final DEF (sha256 19dd72f12179ea25):

* The floorplan takes the signal pins of release 1.1's views where ``PIN_LEF`` names them.
  The LEF then equals release 1.1's but for the pins' antenna figures.
* The shift clock balance finds the rx test clock mux behind a root buffer of the tree, and
  adds a delay cell ahead of it only while a whole cell fits in the gap. Here the gap was
  0.313 ns against a 0.58 ns cell, and the cell left the rx tree 0.484 ns late after routing,
  which the routed trim cannot mend.
* The routed trim leaves an rx tree later than the core tree by less than its smallest delay
  cell (0.121 ns here), since no trim brings the two closer.

========================= =========== =========== =========== ===========
Stages' timing (ns)       func slow   func fast   shift slow  shift fast
========================= =========== =========== =========== ===========
Setup                     +0.026      +1.760      +0.651      +3.265
Hold                      +0.278      +0.102      +0.278      +0.097
========================= =========== =========== =========== ===========

Top
---

The top keeps release 1.3's finished layout. With the new partition's views its record FIFOs
missed setup by 0.009 ns at sign-off from ``u_lane1/slot_data[28]``, whose clock to output
is 0.085 ns later in the new views. A repair stage on the extracted routes
(``flow/bxa_top/eco3_finish.tcl``) sizes cells on those paths, routes the changes and fills
the rows again. The routed repair with its own extraction was tried first and counted the
event SRAMs' read paths, which it cannot mend, as the worst. Three rounds ended at:

.. code-block:: text

   finish: round 1, func setup wns -0.283 ns, hold wns 0.126 ns
   finish: round 2, func setup wns -0.015 ns, hold wns 0.125 ns
   finish: round 3, func setup wns 0.065 ns, hold wns 0.125 ns

The sign-off command's layout checks of the top (placement, grid, antenna, parasitics,
electrical, corners, slack, routing and macros) passed on this layout.

Sign-off
--------

The full sign-off run of ``bxa_lane_eco3`` (``--record``, four jobs beside a CI dry run)
passed in 87 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=51.936 period_ns=6.237 setup_slack_ns=0.070846 hold_slack_ns=0.094303
   SIGNOFF PASS bxa_lane_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================== ================== ==================
Figure                         Release 1.3 (034)  Release 1.4
============================== ================== ==================
Setup slack                    +0.059 ns          +0.071 ns
Hold slack                     +0.104 ns          +0.094 ns
Power (workload)               48.30 mW           51.94 mW
Static IR drop, VDD            0.027%             0.026%
Mutants, all                   30 of 30           29 of 30
Mutants, control               19 of 20           19 of 20
Line and branch coverage       99.41%, 98.51%     99.41%, 98.51%
Routed utilization             62.957%            64.201%
============================== ================== ==================

The power rises with the workload run, which now ends with four random stretches, as well
as with the partition's cells. The survivors are a lost reset of ``u_regs.request`` in
``bxa_lane_regs`` (all draw) and cal_access 51 (control draw, argued unreachable in run
032); the first is not examined yet. The top's run was started beside the partition's and stopped,
because its DRC and LVS checks read the partition's verdict and found none:

.. code-block:: text

   ERROR drc          2 of 3 items passed
           error run: macro.report: there is no file build/signoff/bxa_lane_eco3/report.json

Its layout checks had passed in a partial run on this layout (placement, grid, antenna,
parasitics, electrical, corners, slack, clocks, routing and macros, setup +0.075 ns and hold
+0.117 ns), and the stopped run had passed lock, design, size, structure, crossings and
antenna. Once the partition's verdict was written, a partial run passed the rest that read
it:

.. code-block:: text

   PASS  macros       11 of 11 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed

A last partial run passed equivalence (6 of 6 items), rtl, sdc, constrained and exceptions.
The top's bench, coverage, mutants, gate simulation, power and IR checks were not run on
release 1.4. The kit's antenna deck, made stricter, found no violation in the top's GDS:

.. code-block:: text

   antenna_strict: 0 violations in build/bxa_top_eco3/final/final.gds

CI
--

A CI dry run of commit c122a53 from a clean clone with an empty ``HOME`` passed (exit status
0) in 89 minutes, beside the sign-off runs above, against the aim of 30 minutes. ECO 3's
checks are not in ``make ci``. The later commits change the partition's floorplan, which
takes pins from a LEF only where ``PIN_LEF`` names one, and the routed shift clock trim, and
release 1.1's partition rebuilt with both to the same final DEF. A second dry run, of
commit 30d9696 with those changes, passed in 89 minutes. The later commits change records
and documents only.

Own scripts on release 1.3
--------------------------

``make own-checks-eco2`` ran again on release 1.3's sign-off layouts and parasitics at commit
978ded3, for the README's table. Every script passed:

.. code-block:: text

   targets-bxa_lane-func: clock_skew_partition.clk_core   0.347 ns  at most 0.5   PASS
   targets-bxa_lane-func: utilization_partition           62.957 %  within 61.0 to 63.0  PASS
   targets-bxa_top-func: channel_width.u_lane0_u_lane1    49.920 um at most 50.0  PASS
   flat-timing-func-slow: clock_skew_block                0.641 ns  at most 0.8   PASS
   flat-timing-func-slow: clock_latency_core              2.624 ns  at most 5.1   PASS
   flat-timing-func-slow: clock_latency_rx.rx0_clk        1.150 ns  at most 2.7   PASS
   flat-timing-shift-fast: flat_hold.shift_fast           0.105 ns  at least 0.0  PASS
   latency: measured lane 0 during drift: 547 hits, 16.00 to 17.00 cycles, ok
   check_floorplan: port-strip   PASS  0 of 264 strip ports without a buffer beneath their pin

The negative cases were not run again.

Open
----

* Release 1.4 is not signed off. The top's full sign-off run was not completed, and no
  ``make signoff-eco3`` from a clean clone has been run.
* The partition's routed utilization is 64.201% against 62% within one point, listed in
  ``signoff/pending``.
* ECO 3's checks are not in ``make ci`` yet, and its hand-off views, pictures and the own
  scripts on its layouts were not run.
* The partition's draw leaves a lost reset of ``u_regs.request`` uncaught, not examined
  yet. Mutant 10 of release 1.3's top draw, in the queue's no-pop branch, was argued
  unreachable and not proved. The top's draw of release 1.4 was not run.
