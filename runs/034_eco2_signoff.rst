034 Release 1.3 sign-off
========================

Run 033 left release 1.3's sign-off incomplete. The partition's run stopped at the
``underflow`` bench run, and the top's run was not made. This run signs off the partition
and runs the top's sign-off on the layouts of run 033, which the stages found up to date by
content. It also adds the bench checks that the top's mutant draw and the builder's stated
limits needed. The partition passes and the top fails its slew limit at two pins. The RTL, the
layouts and the constraints are those of run 033.

Partition
---------

The full sign-off run of ``bxa_lane_eco2`` at commit e405a53 (``--record``) and its
``--release`` run passed:

.. code-block:: text

   SIGNOFF PASS bxa_lane_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS bxa_lane_eco2: 31 passed; not applicable: rebuilt, levels, faults

============================== ====================
Figure                         ``bxa_lane_eco2``
============================== ====================
Setup slack                    +0.059 ns
Hold slack                     +0.104 ns
Power                          48.30 mW
Static IR drop, VDD            0.027%
Mutants, all                   30 of 30 (100%)
Mutants, control               19 of 20 (95%)
Line and branch coverage       99.41%, 98.51%
============================== ====================

Both runs used the testbench before the checks below were added. The partition's function
checks (lock, design, bench, mutants, coverage, gate simulation) were run again with the
final testbench at commit 452fe64, and all six passed (bench 17 of 17 items, gate
simulation 24 of 24, mutants 30 of 30 and 19 of 20 in the control draw), which the command
reports as SIGNOFF PARTIAL because the other checks were left out.

Builder limits
--------------

The specification stated that a crossing of up to 39 hits loses no window however it falls
over lanes and banks, and up to 55 spread evenly, with no run behind either figure, and a
copy of the RTL with a table of 12 windows passed every bench run. A sweep on the
simulator, with each pattern sent every 24th crossing and also alone, gave:

=========================================== ================ ==========================
Pattern                                     Largest, no loss First loss
=========================================== ================ ==========================
One lane's 16-hit record, lanes in turn     16               none up to a record every
                                                             8th crossing
Lanes filled in turn (16 + 16 + 7 ...)      39               40 hits: a late record of
                                                             lane 3
Even over lanes and banks                   53               54 hits: a late record of
                                                             lane 3
=========================================== ================ ==========================

The limit is not the table. The engines read lanes 0 to 3 in turn, and while lane 3's
record FIFO holds a full record, the records behind it wait in the lane, so the second of
them can be offered after its window. At these loads the table held at most 14 windows,
so the specification now gives 53 for the even case, and the new bench run
``window_limit`` (inside ``overload`` on the top) sends the 16-hit records, five 39-hit
splits and a 53-hit crossing. It passes with the table of sixteen and with 15 or 14
entries, and fails with 13:

.. code-block:: text

   ERROR: window_limit, 53 hits as 14+13+13+13: no event for crossing 167
   bench: window_limit, 53 hits as 14+13+13+13, crossings 154 to 345: 424 hits delivered, 8 events missing, 0 late lanes, 0 records short

Top mutant survivors
--------------------

A CI dry run of commit e405a53, with ECO 2 in ``make ci``, failed after 85 minutes in the
top's mutant check:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 5099 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

Five mutants of the draw survived every run of the top's list. Four now have a check:

====== ============================================= =============== ======================
Mutant Change                                        Caught in       Check
====== ============================================= =============== ======================
5      lane 1's FIFO head taken to match window      ``reset_rx``    16 core soft resets of
       entry 11                                                      lane 1, each release a
                                                                     crossing later, so the
                                                                     windows before it fall
                                                                     on every table entry;
                                                                     late bits on both sides
8      lane 0, bank 1: a second record in flight in  ``late_lane``   five crossings of 2+4,
       the adjudicator is not counted                                1+8, 0+1, 4+0 and 4+2
                                                                     hits, lanes in turn,
                                                                     banks swapped
11     lane 0's aligner counts no loss at a header   ``reset_rx``    a header out of
       out of sequence                                               sequence to locked lane
                                                                     0: ``LOCK_LOSSES`` + 1,
                                                                     ``UNLOCKED_HITS`` and a
                                                                     new lock
14     lane 2's rx domain is never reset             ``reset_rx``    the buffer depth in
                                                                     ``STATE`` stands still
                                                                     while a lane's rx
                                                                     domain is held in
                                                                     reset, in every lane
====== ============================================= =============== ======================

Mutant 10 changes the no-pop branch of lane 0, bank 0's write queue at entry 2. The queue
pops whenever it holds two or more hits unless its bank is on hold, and a hold comes only
from the core soft-reset sequence, which ends in a reset that clears the queue. The changed
entry is therefore never read. This is argued from the netlist and not proved. A check
that fills each bank's write queue with three words of two hits for one bank in a row was
added to ``late_lane`` anyway, and it fails with the pop branch of the same line mutated.

All runs of both lists pass on the simulator with the default seed and seeds 1 and 3, and
each check fails with its mutant on the sign-off command's mutant bench, built from the
top's draw of run 033 with the final testbench. There the unmutated netlist passes all 12
runs of the top's list, mutants 5, 11 and 14 fail ``reset_rx``, mutant 8 fails
``late_lane``, and mutant 10 passes ``late_lane``.

Top
---

The top's full sign-off run of ``bxa_top_eco2`` (``--record``) started at commit 452fe64
with the final testbench, after the partition's run had passed. It ended with one failed
check:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  rtl          6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  power        8 of 8 items passed
   PASS  bench        20 of 20 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          11 of 11 items passed
   PASS  coverage     4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   17 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          27 of 27 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
           fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer1470/A 2.7 ns (at most 2.507), rebuffer1469/A 2.556 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 2 pins over; worst rebuffer1470/A 2.7 ns (at most 2.507), rebuffer1469/A 2.556 ns (at most 2.507)
   SIGNOFF FAIL bxa_top_eco2 (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Setup slack is +0.066 ns and hold slack +0.124 ns over both modes and three corners, as in
run 033's layout checks. Power is 262.09 mW, and the mutant check caught 29 of 30 of the
draw (mutant 10 survives) and 18 of 20 of the control draw. The two slew misses sit at the
inputs of two buffers that timing repair inserted, and the flow's own reports did not show
them. Run 033
ran only the layout checks on the top (macros, grid, routing, constraints and slack), which
do not judge slew. The top is therefore not signed off. A repair is an ECO of the top's
routed layout that strengthens the two nets' drivers or splits them, followed by the top's
sign-off again. No row was added to ``signoff/pending`` for it.

The top's ``--release`` run was started beside the full run and stopped unfinished after 75
minutes, to leave the machine to the full run.

Own scripts
-----------

``make own-checks-eco2`` and ``make own-negative-eco2`` ran on the sign-off layouts and
parasitics of both levels (the top's from this run). Scan shift, four-state reset, latency,
the targets, the Gray table (``runs/gray_buses_eco2.rst``) and the view comparison passed,
and every negative case failed as it must. The hand-off constraints, timed alone on
sign-off's parasitics, agreed with the project's constraints within 0.5 ps in all 12 cases.
Flat timing missed one target:

.. code-block:: text

   flat-timing-func-slow: flat_setup.func_slow      0.058 ns  at least 0.0  PASS
   flat-timing-func-fast: flat_hold.func_fast       0.075 ns  at least 0.0  PASS
   flat-timing-shift-slow: flat_hold.shift_slow     0.181 ns  at least 0.0  PASS
   flat-timing-shift-fast: flat_hold.shift_fast    -0.219 ns  at least 0.0  MISS  (tns -4.298 ns)

The failing paths run from ``cfg_addr`` to its pin registers at the top. The ports' budgets
refer to the register clock pin at the mean ``scan_clk`` arrival, which flat timing finds
in a partition at 1.424 ns, and the top's new layout clocks those pin registers at 1.98 ns.
Over the block ``scan_clk`` reaches its registers from 1.283 to 1.995 ns. Release 1.1 met
this target with +0.055 ns (run 030) after its ``scan_clk`` distribution was fixed. The
top's new layout of run 033 was not checked against it before this run. The top alone
meets hold at sign-off. The miss is listed in ``signoff/pending``, and a repair needs a
change of the top's layout and its sign-off again.

CI
--

A CI dry run of commit 452fe64 from a clean clone with an empty ``HOME``, with ECO 2's
checks in ``make ci``, passed (exit status 0) in 96.6 minutes under the load of the sign-off
runs beside it, against the aim of 30 minutes. In it the top's ECO 2 draw caught 29 of 30
mutants, with mutant 10 the one survivor, and the partition's caught 30 of 30. The later
commits change records, documents and ``signoff/pending`` only.

Open and not run
----------------

* Flat hold in shift at the fast corner, -0.219 ns (above).
* The lane rate for random hits holds only with at most one word a crossing that carries
  two hits for one bank (run 033). Three such words in a row fill a write queue without a
  loss (``late_lane``), but the random case was not run again.
* Mutant 10 of the top's draw survives, argued unreachable and not proved.
* The top's slew misses at two repair buffers (above), so the top is not signed off, and its
  ``--release`` run was stopped unfinished.
* Metal fill and density, the kit's stricter antenna deck, timing in a capture mode and
  decap placed before detailed routing were not run, as in earlier releases.
