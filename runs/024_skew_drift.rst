024 Skew and drift, words traced through every elastic buffer
=============================================================

The ``drift`` run skews the lanes by up to 7.25 crossings and checks the buffer counters,
but it does not count the words that pass each buffer. The ``skew`` run adds that count.
Its lanes are skewed by 5.5, 8.0, 0.0 and 2.75 crossings (lanes 0 to 3), so lane 1 sends
every frame exactly eight crossings after its strobe and lanes 1 and 2 are eight crossings
apart. Over 800 crossings the rx clocks of lanes 0 and 2 drift a full period early and
those of lanes 1 and 3 a full period late. The clocks then hold their final phase while
the last events leave.

The words are counted at the ports, because the sign-off bench may not reach inside the
design. The word count in is taken at each lane's pins, where every word with
``rx_valid`` and ``rx_lock`` high is stored by the buffer's write side. The word count out
is taken from the uplinks. A hit word leaves when each of its hits is found once in the
event of the crossing that walk correction gives it, and a header leaves when the lane's
record of its crossing is on time and unflagged. A header that is lost or repeated makes
the aligner lose lock, so ``LOCK_LOSSES`` must also stay 0. The run sends no filler words,
because they carry nothing that can be traced. Frames of the crossings from the start of
the drift to nine crossings before its end are counted, which is 791 crossings, all of
them reaching the pins while the clocks drift.

The run fails on any word lost or repeated, on a delivered hit that no word carried, on a
lane with no buffer move, on ``RESTARTS``, ``OVERFLOWS``, ``UNDERFLOWS`` or
``LOCK_LOSSES`` above 0 after they were cleared at the start of the drift, and on
``UNLOCKED_HITS``, ``RANGE``, ``EARLY``, ``LATE``, ``SLOT_FULL``, ``QUEUE_FULL``,
``REUSED`` or the top's ``LATE0`` to ``LATE3`` above 0 since reset. The buffer depth must
be 1 to 3 before the drift, after it and once settled. The bench's own event checker runs
as in every other run.

Result
------

The run was made with seed 1, the default of its ``+seed`` plusarg, through
``BENCH_BUILD=build/bench bash tb/run_bench.sh`` (all thirteen runs pass, in about 2 s).
You can repeat it alone with ``build/bench/obj/bxa_tb +test=skew +seed=1 +period_ns=6.237``.

.. code-block:: text

   bench: skew run, seed 1, skews 5.50 8.00 0.00 2.75 crossings
   bench: lane 1 words in 1458 (791 headers, 667 hit words), out 1458, lost 0, repeated 0, moves 1
   bench: lane 1 settled: STATE 00000023, buffer depth 2, pin-to-bank latency 17 or 18 cycles
   BENCH PASS

==== ===== ===== ======== ========= ==== ======== =====
Lane Skew  Drift Words in Words out Lost Repeated Moves
==== ===== ===== ======== ========= ==== ======== =====
0    5.5   early 1467     1467      0    0        1
1    8.0   late  1458     1458      0    0        1
2    0.0   early 1482     1482      0    0        1
3    2.75  late  1470     1470      0    0        1
==== ===== ===== ======== ========= ==== ======== =====

Skew is in crossings and drift is one full period of ``clk_core``. Every counter listed
above read 0. Seeds 2, 3 and 4 also pass, with 1440 to 1485 words per lane and one move
in each lane. The run passes in the four-state simulator too
(``bash tools/sim_bench.sh skew drift``).

The sign-off bench check passes at both levels (``--only lock,design,bench -j 3``). The
partition's list now holds ``skew`` as its eighth run, so its figures appear there as
``bench_skew_lane0_words_in`` and so on. The top's list already holds the twelve runs that
the check allows, so ``skew`` runs at the top only through the testbench script.

Negative cases
--------------

The plusarg ``+skew_fault=lose`` leaves one delivered hit of lane 1 out of the count, and
``+skew_fault=repeat`` counts one delivered hit of lane 2 twice. Both fail as they must:

.. code-block:: text

   build/bench/obj/bxa_tb +test=skew +skew_fault=lose +period_ns=6.237
   ERROR: lane 1: 1 words lost
   BENCH FAIL

   build/bench/obj/bxa_tb +test=skew +skew_fault=repeat +period_ns=6.237
   ERROR: lane 2: 1 words repeated
   BENCH FAIL

Not checked
-----------

- The count was not run on the netlists. The partition's gate-level check will take the
  run at its next full sign-off.
- A header is traced through its record and the aligner, not as one word, so a lost
  header is counted against the record that carries the flag, which may belong to another
  crossing. The total and ``LOCK_LOSSES`` are exact.
- Filler words were not sent, and the drift is linear with no jitter on the rx clocks.
- No frame arrived later than eight crossings in this run. That case is the ``late_lane``
  run's.
