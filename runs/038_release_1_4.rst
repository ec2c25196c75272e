038 Release 1.4 signed off by one make signoff
==============================================

Commit 002f8bf makes ``make signoff`` the sign-off of release 1.4: every layout that release
1.4 is made from, the sign-off command under its release bars on the partition and then on
the top, the stricter antenna deck, and the project's own scripts with their negative cases.
Run 037 had reached the same verdicts only through runs at several commits, finished by hand,
with the partition's lock check not applicable. This run is one call of ``make signoff`` in a
clean clone of 002f8bf, placed where the locked limits are in reach, with ``build/`` a link to
an empty folder. Nothing was run by hand between its steps. It ran from 17:07 to 19:33 and
ended with exit status 0.

Build
-----

The layouts took 9 minutes, from release 1.1's partition through ECO 1's partition and ECO 2
and ECO 3 at both levels. Release 1.1's top and ECO 1's top are no longer built, because
release 1.4 is not made from them. The final DEF files equal those of run 037 by checksum:

================================ ==================
Layout                           DEF, SHA-256
================================ ==================
Release 1.1 partition            ``19dd72f12179ea25``
Release 1.4 partition            ``995c14e6d07bd5a8``
Release 1.4 top                  ``551db2bb5a07240d``
================================ ==================

Sign-off
--------

Each level had one ``--release`` run with 12 jobs, the partition's in 57 minutes and the
top's in 58, with the stricter antenna deck beside the top's:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS bxa_lane_eco3: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bxa_top_eco3: 31 passed; not applicable: frozen, rebuilt, faults

   antenna_strict: 0 violations in build/bxa_top_eco3/final/final.gds
   antenna_strict: 1838 violations in build/eco3/antenna_negative/unrepaired.gds

The partition's lock check now compares, and the top's levels check read the partition's
verdict of this run. Both record checks compared with the committed rows of
``runs/signoff.csv``. One line a check of each run is in
``runs/excerpts/bxa_lane_eco3_release_038.txt`` and ``bxa_top_eco3_release_038.txt``,
written by ``flow/common/excerpt.py``.

The testbench is the one of commit c7dfffe, with the checks of lane 3's relock and of the
``overload`` bit, which run 037's sign-off runs did not have. Its gate-level simulation
passed at both levels (24 of 24 items each). Against run 037 only the top's coverage and
control-logic draw move:

============================== =========================== ===========================
Figure                         Run 037                     Run 038
============================== =========================== ===========================
Partition setup, hold          +0.071 ns, +0.094 ns        +0.071 ns, +0.094 ns
Top setup, hold                +0.075 ns, +0.117 ns        +0.075 ns, +0.117 ns
Power, partition and top       51.94 mW, 286.52 mW         51.94 mW, 286.52 mW
Static IR drop, VDD            0.026%, 0.097%              0.026%, 0.097%
Partition mutants              29 of 30, 19 of 20          29 of 30, 19 of 20
Top mutants                    29 of 30, 18 of 20          29 of 30, 20 of 20
Top line and branch coverage   98.91%, 97.88%              99.05%, 98.05%
============================== =========================== ===========================

The survivors are the partition's mutants 29 and 94 and the top's mutant 12, as in run 037,
and the arguments for their being unreachable from the top's ports are those of runs 032
and 037, not proofs.

Own scripts
-----------

``make own-checks-eco3`` passed on the layouts and parasitics of the two release runs, with
the partition views of release 1.4 that commit d03e8cb gives the top's target script:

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

The scan shift passed every bit of the 10 and 48 chains, and the four-state reset and the
Gray table passed. ``make own-negative-eco3`` then failed every damaged input as it must.
The Gray table, ``runs/gray_buses_eco3.rst``, was written again with this commit in its
header and is otherwise unchanged.

In the view comparison the worst difference outside ``rst_n`` is 96 ps, at the hold of the
partition's input ``cfg_core_reset`` in the functional mode at the slow corner (0.655 ns in
the view against 0.560 ns flat, so the view is the stricter). The comparison's 100 ps
tolerance is set for the extraction's 2% at slow-corner outputs, which does not explain a
difference of that size at a hold, and its cause was not looked for in this run.

Not run
-------

``make signoff`` does not write release 1.4's full hand-off folder (``make handoff-eco3``),
so its GDS and LEF copies were not checked here. Metal fill and density, timing in a capture
mode and decap before detailed routing were not run, as before.

Two CI dry runs of 002f8bf from clean clones passed: in 89 minutes at the lowest priority
beside this run, and in 84 minutes with nothing beside it, of which the layouts and their
checks took 26 and the function runs of the two configurations the rest.
