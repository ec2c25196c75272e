037 Release 1.4 from a clean clone
==================================

Release 1.4 (ECO 3) was rebuilt from a clean clone with an empty ``build/`` and signed off at
both levels by the steps of ``make signoff-eco3``. The run also put ECO 3's checks into
``make ci`` and examined the mutants that the draws of release 1.4 leave alive.

Build
-----

The clone started at commit 40b27cf, and its ``build/`` was a link to an empty folder. Its
first step, ``make -j 2 eco3-bxa_lane eco3-bxa_top``, built every level from synthesis in 16
minutes: release 1.1's partition and top, ECO 1, ECO 2 and ECO 3. The final DEF files equal
those of the development build by checksum:

================================ ==================
Layout                           DEF, SHA-256
================================ ==================
Release 1.1 partition            ``19dd72f12179ea25``
Release 1.4 partition            ``995c14e6d07bd5a8``
Release 1.4 top                  ``551db2bb5a07240d``
================================ ==================

Commit 42a9351, pulled into the clone while the first step ran, changes only ``make ci`` and
the sign-off runs' job count, so ``make signoff-eco3 SIGNOFF_JOBS=6`` found every layout up
to date and went on to the partition's two runs, side by side at six jobs each.

Partition
---------

.. code-block:: text

   SIGNOFF PASS bxa_lane_eco3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bxa_lane_eco3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The first line is the full run (103 minutes) and the second the ``--release`` run (92
minutes). Their figures equal those of run 036 on the development build: setup +0.071 ns,
hold +0.094 ns, 51.94 mW, static IR drop 0.026%, mutants 29 of 30 and 19 of 20, line and
branch coverage 99.41% and 98.51%, and a routed utilization of 64.201%. The record check
compared the figures with ``runs/signoff.csv`` and passed.

The lock check had nothing to compare in either run, because the clone's parent folder held
no copy of the locked limits. With that copy in place, a lock-only run of the same
configuration passed (``2 of 2 items passed``), and the project's limits files equal the
locked ones byte for byte.

Top
---

The top's two runs started next, and were stopped after three minutes. A partial run on the
development build had shown that their record check must fail, because ``runs/signoff.csv``
held no figures of ``bxa_top_eco3``:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bxa_top_eco3: run once with --record, and commit it

Commit fe019f6 adds ``SIGNOFF_RECORD``, which passes ``--record`` to a plain run. The sign-off
command refuses it on a release run, which must compare its figures with committed ones, so
commit d8131d1 keeps it off the release rules. The rest of the recipe then ran by hand in
the clone: ``make signoff-bxa_top_eco3 SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` with the
stricter antenna deck beside it, then the own scripts and their negative cases, and
``make release-bxa_top_eco3 SIGNOFF_JOBS=8``.

The top's full run passed in 110 minutes at six jobs:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bxa_top_eco3: 30 passed; not applicable: frozen, rebuilt, faults, record

The levels check read the partition's verdict of this run (``report.json says PASS``). The
``--release`` run was started 18 minutes before the full run ended, so that its record
check, the last of its checks, compared with the rows that the full run had written to the
clone's ``runs/signoff.csv``. Commit 41bef92 commits those rows unchanged. It passed:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bxa_top_eco3: 31 passed; not applicable: frozen, rebuilt, faults

It took 90 minutes at eight jobs, and its figures equal the full run's.

============================== ================== ================== ==================
Figure                         Release 1.3 (035)  Run 036, partial   Run 037
============================== ================== ================== ==================
Setup slack                    +0.074 ns          +0.075 ns          +0.075 ns
Hold slack                     +0.119 ns          +0.117 ns          +0.117 ns
Power (workload)               262.09 mW          not run            286.52 mW
Static IR drop, VDD            0.081%             not run            0.097%
Mutants, all                   29 of 30           not run            29 of 30
Mutants, control               18 of 20           not run            18 of 20
Line and branch coverage       not recorded       not run            98.91%, 97.88%
Routed utilization             88.90%             not recorded       88.906%
============================== ================== ================== ==================

The power rises with the workload run's four random stretches and the partition's new
cells, as at the partition in run 036. One line a check of each run is in
``runs/excerpts/bxa_lane_eco3_signoff_037.txt``, ``bxa_lane_eco3_release_037.txt``,
``bxa_top_eco3_signoff_037.txt`` and ``bxa_top_eco3_release_037.txt``, written by
``flow/common/excerpt.py`` from each run's report.

Own scripts
-----------

``make own-checks-eco3`` stopped at the top's target script, which read the partition views
of release 1.1 from ``build/bxa_lane/abstract``. The development build had them from
earlier runs, and the clean build has only that level's LEF:

.. code-block:: text

   Error: level.tcl, 14 setup: partition view build/bxa_lane/abstract/bxa_lane_fast.lib is missing, build it with make abstract-bxa_lane

Commit d03e8cb passes release 1.4's views to the target script in ``own-checks-eco3`` (and
release 1.3's in ``own-checks-eco2``). In the clone the same views were given by
``PARTITION_VIEWS`` in the environment, which only that script reads, and ``make
own-checks-eco3`` then passed in 22 minutes:

.. code-block:: text

   targets-bxa_lane-func: clock_skew_partition.clk_core            0.455 ns  at most 0.5            PASS
   targets-bxa_lane-func: utilization_partition                   64.201 %   within 61.0 to 63.0    MISS, listed
   targets-bxa_lane-shift: clock_skew_partition.scan_clk            0.455 ns  at most 0.5            PASS
   targets-bxa_top-func: channel_width.u_lane0_u_lane1           49.920 um  at most 50.0           PASS
   flat-timing-func-slow: flat_setup.func_slow                     0.027 ns  at least 0.0           PASS
   flat-timing-func-slow: clock_skew_block                         0.584 ns  at most 0.8            PASS
   flat-timing-func-slow: clock_latency_core                       2.878 ns  at most 5.1            PASS
   flat-timing-func-slow: clock_latency_rx.rx0_clk                 1.232 ns  at most 2.7            PASS
   flat-timing-func-fast: flat_hold.func_fast                      0.101 ns  at least 0.0           PASS
   flat-timing-shift-slow: flat_hold.shift_slow                     0.275 ns  at least 0.0           PASS
   flat-timing-shift-fast: flat_hold.shift_fast                     0.075 ns  at least 0.0           PASS
   latency: measured lane 0 during drift: 547 hits, 16.00 to 17.00 cycles, ok
   compare: PASS, 12 cases within 100 ps
   compare: PASS, 12 cases within 0.5 ps

The scan shift of both levels (10 and 48 chains, no wrong bit), the four-state reset and the
Gray table also passed. ``make own-negative-eco3`` ran twice. In the first run, before the
views were given, the top's tightened channel limit failed for the missing views rather
than for the limit, so it ran again with them, and every negative case failed as it must,
the tightened channel limit on its figures:

.. code-block:: text

   targets-bxa_top-func: channel_width.u_lane0_u_lane1           49.920 um  at most 40             MISS
   targets: every tightened limit failed as it must

Against release 1.3 (run 036) the partition's ``clk_core`` and ``scan_clk`` skews rose from
0.347 ns to 0.455 ns, and the flat setup slack fell from +0.058 ns to +0.027 ns, because the
partition is a new layout. The block skew fell from 0.641 ns to 0.584 ns.

The kit's antenna deck, made stricter, ran beside the top's full run:

.. code-block:: text

   antenna_strict: 0 violations in build/bxa_top_eco3/final/final.gds
   antenna_strict: 1838 violations in build/eco3/antenna_negative/unrepaired.gds

Mutant survivors
----------------

The partition's draw leaves mutant 29 (all modules) and mutant 94 (control logic) alive.
Mutant 94 (``bxa_cal_access.sv:51``) was argued unreachable in run 032.

Mutant 29 takes the reset off ``u_regs.request``, the registered ``cfg_req`` of the
partition's register port. The register then samples ``cfg_req`` during a core reset, and
if ``cfg_req`` is high at the last core edge before the release, the port accepts a read of
address 0 that nobody requested and gives an acknowledge. The sign-off command's proof,
on the partition alone with free inputs, reaches that in two cycles. At the top it cannot
happen, because the top's decoder drives the partition's ``cfg_req`` low at every core edge
in the partition's core reset:

* ``rst_n`` clears the decoder's lane requests at once, as it starts the partition's reset.
* A core soft reset raises the partition's ``cfg_core_in_reset`` (its hold) several cycles
  before the reset. The decoder completes any access in flight to that lane by itself
  (``REFUSED``) in the first cycle of the hold and drops the lane request, and starts no
  lane access while the hold stands, which lasts until after the reset's release.

A probe confirmed it on the simulator: a copy of release 1.4's RTL, outside the project,
printed a line whenever a partition's ``cfg_req`` was high at a core edge with its core
reset asserted. Across the 18 runs of the testbench, both design files' lists and
``link_follow``, every run passed and none printed the line. The probe was not shown to fire
on a damaged input, and the argument is not a proof.

The top's draw leaves three mutants alive, in the full run above and in the CI dry run below:

====== ======= ==================================================== =========================
Mutant Draw    Change                                               State
====== ======= ==================================================== =========================
12     all     lane 0, bank 0's write queue: entry 2 takes the      argued unreachable
               out-of-range entry 6 when the queue does not shift
97     control lane 3's frame aligner: a break that arrives while   checked in ``reset_rx``
               a resume is pending and no header has come clears
               the resume
98     control event builder: the tail entry's after-loss mark is   checked in ``overload``
               written in every cycle, not only when a window
               opens
====== ======= ==================================================== =========================

Mutant 12 changes the same branch as mutant 10 of release 1.3's draw. Entry 2 holds a hit
only while the queue holds three or more, and from three waiting hits on the write wins the
SRAM in every cycle that the back-end hold allows, so the queue pops. It stays unpopped with
three or more hits only under the hold, and the core soft reset that follows every hold
clears the queue. Mutants 97 and 98 also survived release 1.3's top runs (run 035), whose
record did not name them.

Each of mutants 97 and 98 changes a rule of the documents that no run checked, and commit
c7dfffe adds a check of each to ECO 3's testbench patch, inside runs that both lists
already hold:

* ``reset_rx`` holds lane 3's ``rx_lock`` low three times, for 3, 4 and 8 words, each from
  the first hit word of a frame to its last word, so no header is lost. Each break must
  count once in ``LOCK_LOSSES`` and not in ``UNLOCKED_HITS``, the aligner must read locked,
  and the three crossings after each break must deliver every hit in their own records.
* ``overload`` sends crossings of 53 hits in every other crossing until windows are lost
  (seven on release 1.4, four in queue 0 and three in queue 1), and then walks each queue in
  crossing order: an event has ``overload`` exactly when an event of its queue is missing
  since the one before it.

Each check was run on copies of release 1.4's RTL with the mutant put in by hand, outside
the project (mutant 97 in lane 3 only). Each failed there, and only its own run failed:

.. code-block:: text

   ERROR: lane 3: UNLOCKED_HITS rose by 4 after a break of 3 words that lost no header, expected 0
   ERROR: event 2544: lane 3 has 0 hits, expected 3
   ERROR: lost windows: up0 event 1666 has overload 1, 0 events of its queue missing since the one before

On release 1.4's RTL the twelve runs of each level's list passed, in 13.3 s together for
the top's list. The new checks add 640 core cycles to ``reset_rx`` and 448 to
``overload``. The sign-off runs above used the testbench from before commit c7dfffe. With
the new checks, the function checks of both levels ran only in the CI dry run below; the
gate-level simulation and the full sign-off runs were not repeated. The interface's text of
the event header's ``overload`` bit now states the crossing order that the specification's
event builder gives. The relock check covers lane 3 only, and lanes 1 and 2 have no check
of a break of several words.

CI
--

A CI dry run of commit 42a9351, the first with ECO 3's checks in ``make ci`` in place of ECO
2's, passed from a clean clone with an empty ``HOME`` in 105.5 minutes, beside the
partition's sign-off runs. It rebuilt both ECO 3 layouts with the DEF checksums above. Its
function checks of ECO 3:

======================== ================== ==================
Figure                   Partition          Top
======================== ================== ==================
Bench runs               12 of 12           12 of 12
Mutants, all             29 of 30           29 of 30
Mutants, control         19 of 20           18 of 20
Line, branch coverage    99.41%, 98.51%     98.91%, 97.88%
======================== ================== ==================

A second dry run, of commit c7dfffe with the testbench checks for mutants 97 and 98, passed
in 99.6 minutes beside the top's sign-off runs, with the same DEF checksums. The top's draw
then caught 29 of 30 mutants and 20 of 20 in control logic, with mutant 12 the one survivor,
at 99.05% line and 98.05% branch coverage, and the partition's figures did not change. The
later commits change the own scripts' make rules, records and documents, which CI does not
run.

Open
----

* The partition's routed utilization is 64.201% against 62% within one point, listed in
  ``signoff/pending`` with the Gray pointer buses, the cell counts and the SRAMs.
* The partition's mutants 29 and 94 and the top's mutant 12 are argued unreachable from the
  top's ports, and not proved.
* The sign-off runs used the testbench from before the checks for mutants 97 and 98. With
  those checks, only CI's function checks ran (lock, design, bench, mutants and coverage),
  and the gate-level simulation was not repeated. The relock check covers lane 3 only.
* The partition's runs had no locked limits to compare in the clone. A lock-only run
  passed once they were there.
* CI takes well over the requirements' aim of 30 minutes.
* Not run, as before: metal fill and density, timing in a capture mode, and decap placed
  before detailed routing.
