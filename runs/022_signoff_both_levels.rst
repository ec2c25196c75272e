022 Full sign-off of both levels
================================

Both levels were built from synthesis to GDS with the scripts of records 019 and 021, and
the full sign-off run was made on each, partition first, then the project's own scripts on
the same layouts. The RTL is that of commit 1a20cb3, whose only change was to arm the
assertions after reset, so that the gate-level runs from an all-ones start pass.

The partition's run is OPEN: 27 checks pass and only the mutant score stays open.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      14 of 14 items passed
   OPEN  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN bxa_lane (not signed off): 27 passed; open: mutants

The top's first run failed on antennas (216 nets, ``cfg_addr[12]`` at a ratio of 289
against 200), which global routing had left to bridges that the detailed router did not
make. The routed repair now checks the detailed routes and bridges or diodes them (225 nets
to 0). The second run failed on one SRAM data pin with 0.70 ns of slew against 0.595 ns,
behind a hold delay cell 320 um away, which ``repair_design`` after the routed hold repair
now mends, and on the 264 rx ports that run into the partitions without a buffer at the top,
which ``signoff/pending`` lists. The third run:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        39 of 39 items passed
   OPEN  electrical   18 of 19 items passed
     fail port_buffers: 264 ports meet logic with no buffer or pad between: rx0_data[0] ... [open]
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   OPEN  levels       0 of 1 items passed
     fail bxa_lane: build/signoff/bxa_lane/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN bxa_top (not signed off): 27 passed; open: mutants, electrical, levels

The project's own scripts on these layouts:

=============================================== ============= ===============
Check                                           Limit         Result
=============================================== ============= ===============
Scan shift, partition, 10 chains                every bit     PASS
Scan shift, top and partitions, 48 chains       every bit     PASS
Four-state reset, partition and top             none unknown  PASS
Pins to bank latency, drift run                 18 cycles     16.00 to 17.00
``clk_core`` skew in the partition              0.5 ns        0.332 ns
``rx_clk`` skew in the partition                0.5 ns        0.047 ns
``scan_clk`` skew in the partition, shift       0.5 ns        0.440 ns
``rx_clk`` insertion from the partition pin     2.7 ns        1.167 ns
Partition utilization, routed                   62% +-1       63.2% (listed)
Gray pointer spread and delay, each partition   1.0, 5.0 ns   0.228, 0.553 ns
Gray pointer buses                              8             4 (listed)
Channels 0-1 and 2-3                            50 um         49.92 um
``clk_core`` skew across the block, flat        0.8 ns        0.496 ns
``clk_core`` insertion to partition flops, flat 5.1 ns        2.591 ns
``rxN_clk`` insertion from the top's pins, flat 2.7 ns        1.169 ns
Flat setup WNS, func, slow and fast             0 ns          +0.024, +1.747
Flat hold WNS, func, slow and fast              0 ns          +0.303, +0.101
Flat hold WNS, shift, slow and fast             0 ns          +0.175, +0.063
=============================================== ============= ===============

Each script was also run on a damaged input or with a tightened limit (``make
own-negative``): a cut, a stuck and a shortened chain, an unknown reset and two unknown
synchronizer outputs, two latency logs, and tightened limits on the Gray spread, the channel
width and the block skew. Every one failed as it must.

Flat timing joins the top's netlist and the four partitions' with the sign-off command's
SPEF files, one session for each mode and corner. Before the top's shift balance it found
hold misses of up to -0.706 ns in shift between the top and the partitions, which the top's
own run cannot see, because its timing views of the partition are the functional ones.

The check lines of both runs are in ``runs/excerpts/``.

What was not run: the kit's stricter antenna deck on the top's GDS, metal density, and a
second full run of the partition after the testbench gained its later checks (the top's run
reads them).
