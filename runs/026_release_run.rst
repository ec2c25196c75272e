026 Release run
===============

The release run started as one ``make signoff`` of commit d16fc10 from a clean clone with
an empty ``build/``. It synthesized both levels, built them to GDS, and ran the partition's
full sign-off beside the top's flow. The layouts came out the same as the last runs of
record 025: the partition's sign-off slack and the top's final stage summary matched them to
the picosecond.

The partition's run failed only on its record check, because ``runs/signoff.csv`` still held
the figures of run 022 (20 figures new, among them the skew run's, and seven moved by more
than 2%), so ``make signoff`` stopped before the top's run:

.. code-block:: text

   FAIL  record       10 of 18 items passed, 0 s
     fail listed: 20 figures are not in runs/signoff.csv (--record writes them): ...
     fail synth_cells: 28659, recorded as 28003 (within 560)
     fail cell_area_um2: 6.303e+05, recorded as 6.1621e+05 (within 1.23e+04)
   SIGNOFF FAIL bxa_lane (not signed off): 29 passed; failed: record

Both full runs were then made on the same build with ``--record``, the partition's and the
top's side by side, and the figures committed. In those runs the record check writes the
figures rather than comparing them. The project's own scripts followed, on the same build.

Partition
---------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       36 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bxa_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack +0.025 ns, hold slack +0.103 ns, 26 of 30 mutants caught (86.7%), and the lane
throughput goals met (0.25 hits per bank cycle, none lost). The full list of check lines is
in ``runs/excerpts/bxa_lane_signoff.txt``.

Top
---

The top's full run, as far as it had come when this record was written (check lines only):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  crossings    4 of 4 items passed, 316 s
   PASS  routing      6 of 6 items passed, 355 s
   PASS  placement    3 of 3 items passed, 379 s
   PASS  grid         7 of 7 items passed, 386 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  parasitics   3 of 3 items passed, 450 s
   PASS  electrical   19 of 19 items passed, 451 s
   PASS  slack        39 of 39 items passed, 452 s
   PASS  corners      12 of 12 items passed, 452 s
   PASS  rtl          6 of 6 items passed, 924 s
   PASS  coverage     4 of 4 items passed, 969 s
   PASS  power        8 of 8 items passed, 1064 s
   FAIL  antenna      0 of 1 items passed, 1095 s
           fail nets: 1 nets break an antenna rule: net1265 on Metal4 at u_lane1/scan_in[8] (ratio 322.82, at most 200.00); see /var/cache/bxa-release/signoff/bxa_top/antenna/antenna.rpt
   PASS  bench        20 of 20 items passed, 1095 s
   PASS  clocks       10 of 10 items passed, 1220 s
   PASS  exceptions   3 of 3 items passed, 1220 s
   PASS  constrained  19 of 19 items passed, 1220 s
   PASS  sdc          27 of 27 items passed, 1220 s
   PASS  macros       11 of 11 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1336 s
   PASS  gatesim      24 of 24 items passed, 1504 s

Its DRC and mutant checks were still running. The slack figures of the same layout, from
run 025, are setup +0.044 ns and hold +0.109 ns.


The antenna check found one net above the ratio at a partition pin. The partition's LEF
gives its pins no antenna values, so the routed repair at the top does not count the gate
area behind them. Run 022 passed by chance. A diode beside each partition input ahead of
global routing is the fix, and it is not made yet. The net is listed.

Own scripts
-----------

=============================================== ============= ===========================
Check                                           Limit         Result
=============================================== ============= ===========================
Scan shift, partition, 10 chains                every bit     PASS
Scan shift, top and partitions, 48 chains       every bit     PASS
Four-state reset, partition and top             none unknown  PASS
Pins to bank latency, drift run                 18 cycles     16.00 to 17.00, PASS
``clk_core`` skew in the partition              0.5 ns        0.350 ns
``rx_clk`` skew in the partition                0.5 ns        0.036 ns
``scan_clk`` skew in the partition, shift       0.5 ns        0.677 ns, FAIL
``rx_clk`` insertion from the partition pin     2.7 ns        1.104 ns
Partition utilization, routed                   62% +-1       62.956%
Gray spread and delay, partition alone, slow    1.0, 5.0 ns   0.609, 1.736 ns
Gray buses                                      8             4 (listed)
Channels                                        50 um         49.92 um
Flat setup, func, slow and fast                 0 ns          +0.025, +1.876 ns
Flat hold, func, slow and fast                  0 ns          +0.235, +0.103 ns
Flat hold, shift, slow and fast                 0 ns          -0.125 (listed), +0.001 ns
``clk_core`` skew across the block              0.8 ns        0.537 ns
``clk_core`` insertion to a partition register  5.1 ns        2.618 ns
``rxN_clk`` insertion from the top's pin        2.7 ns        1.110 ns
Gray table, ten rows, worst                     1.0, 5.0 ns   0.610, 1.736 ns, PASS
Views against flat timing at the ports          100 ps        64 ps, see below
=============================================== ============= ===========================

The ``scan_clk`` skew in the partition failed the own target script. Chain 0 runs on the
partition's rx tree, whose ``scan_clk`` arrives about 0.74 ns before the core tree's, and the
taller partition raised the skew from 0.440 ns (run 022) to 0.677 ns. It is listed after this
run. The view comparison failed at the release commit on ``rst_n`` alone: the exclusion of
that port came after the comparison of its clocks, which differ between the view and the
layout. With the exclusion moved ahead of it, the same tables pass, with 64 ps at worst
(``cfg_rdata[2]``, partition, shift, slow). Each negative case of the own scripts failed as
it must (scan, four-state, latency, targets, Gray table and view comparison).


Not run
-------

``make signoff`` did not reach the top's run as one command, so the release figures rest on
the two recorded runs and the own scripts made after it on the same build. The release bars
(``signoff run --release``) were not run. The kit's stricter antenna deck and metal density
were not run.
